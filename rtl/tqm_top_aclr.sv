// ACLR engine
module tqm_top_aclr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // start when the capture is complete
  input  logic        start,

  // capture SRAM reads, {q, i} two edges after the read
  output logic        read,
  output logic [9:0]  read_index,
  input  logic [23:0] sample_data,

  // status and results
  output logic        running,
  output logic        valid,
  output logic        done,
  output logic [39:0] energy_in,
  output logic [39:0] energy_lower,
  output logic [39:0] energy_upper
);

  localparam int OUTPUTS = 138;
  localparam int STEP    = 7;
  localparam int SHIFT   = 9;

  logic        gate_enable;
  logic        aclr_clk;

  logic        issuing;
  logic [5:0]  tap;
  logic        pass;
  logic [7:0]  output_count;
  logic [9:0]  base;

  // tags of the read in flight, by stage
  logic [7:1]  tag_valid;
  logic [7:1]  tag_pass;
  logic [6:1]  tag_first;
  logic [7:1]  tag_last;
  logic [5:0]  tag_tap_1;
  logic [5:0]  tag_tap_2;
  logic [5:0]  tag_tap_3;

  logic [4:0]  rom_index;
  logic [11:0] rom_low_pass;
  logic [11:0] rom_upper_re;
  logic [11:0] rom_upper_im;

  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
  logic signed [11:0] coef_re;
  logic signed [11:0] coef_im;
  logic signed [5:0]  coef_re_high;
  logic signed [6:0]  coef_re_low;
  logic signed [5:0]  coef_im_high;
  logic signed [6:0]  coef_im_low;
  logic signed [17:0] part_rr_high;
  logic signed [17:0] part_rr_low;
  logic signed [17:0] part_ii_high;
  logic signed [17:0] part_ii_low;
  logic signed [17:0] part_ri_high;
  logic signed [17:0] part_ri_low;
  logic signed [17:0] part_ir_high;
  logic signed [17:0] part_ir_low;
  logic signed [23:0] prod_rr;
  logic signed [23:0] prod_ii;
  logic signed [23:0] prod_ri;
  logic signed [23:0] prod_ir;
  logic signed [25:0] term_a_re;
  logic signed [25:0] term_a_im;
  logic signed [25:0] term_b_re;
  logic signed [25:0] term_b_im;
  logic signed [25:0] acc_a_re;
  logic signed [25:0] acc_a_im;
  logic signed [25:0] acc_b_re;
  logic signed [25:0] acc_b_im;

  logic signed [15:0] hold [6];
  logic [2:0]  square_index;
  logic [2:0]  square_count;
  logic signed [15:0] operand;
  logic [1:0]  operand_band;
  logic        operand_valid;
  logic signed [7:0]  operand_high;
  logic [7:0]  operand_low;
  logic [14:0] part_hh;
  logic signed [16:0] part_hl;
  logic [15:0] part_ll;
  logic [1:0]  part_band;
  logic        part_valid;
  logic [31:0] square;
  logic [1:0]  square_band;
  logic        square_valid;

  // run the clock only during a measurement
  assign gate_enable = start || running || done;

  tqm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (aclr_clk)
  );

  // Read sample base + tap for every tap of both passes of every output.
  assign read       = issuing;
  assign read_index = base + {4'd0, tap};

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing      <= 1'b0;
      tap          <= '0;
      pass         <= 1'b0;
      output_count <= '0;
      base         <= '0;
    end else if (start && !running) begin
      issuing      <= 1'b1;
      tap          <= '0;
      pass         <= 1'b0;
      output_count <= '0;
      base         <= '0;
    end else if (issuing) begin
      tap <= tap + 6'd1;
      if (tap == 6'd63) begin
        pass <= !pass;
        if (pass) begin
          output_count <= output_count + 8'd1;
          base         <= base + 10'(STEP);
          if (output_count == 8'(OUTPUTS - 1)) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // follow each read down the pipeline
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_pass  <= '0;
      tag_first <= '0;
      tag_last  <= '0;
      tag_tap_1 <= '0;
      tag_tap_2 <= '0;
      tag_tap_3 <= '0;
    end else begin
      tag_valid <= {tag_valid[6:1], issuing};
      tag_pass  <= {tag_pass[6:1], pass};
      tag_first <= {tag_first[5:1], tap == 6'd0};
      tag_last  <= {tag_last[6:1], tap == 6'd63};
      tag_tap_1 <= tap;
      tag_tap_2 <= tag_tap_1;
      tag_tap_3 <= tag_tap_2;
    end
  end

  // Look up taps 32 to 63 as the mirror of 31 to 0; the imaginary part
  // changes sign there.
  assign rom_index = tag_tap_3[5] ? ~tag_tap_3[4:0] : tag_tap_3[4:0];

  tqm_top_aclr_coeffs u_coeffs (
    .index    (rom_index),
    .low_pass (rom_low_pass),
    .upper_re (rom_upper_re),
    .upper_im (rom_upper_im)
  );

  // stage 3: register the sample and its coefficient next to the multipliers
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_re    <= '0;
      x_im    <= '0;
      coef_re <= '0;
      coef_im <= '0;
    end else begin
      x_re <= $signed(sample_data[11:0]);
      x_im <= $signed(sample_data[23:12]);
      if (!tag_pass[3]) begin
        coef_re <= $signed(rom_low_pass);
        coef_im <= '0;
      end else if (tag_tap_3[5]) begin
        coef_re <= $signed(rom_upper_re);
        coef_im <= -$signed(rom_upper_im);
      end else begin
        coef_re <= $signed(rom_upper_re);
        coef_im <= $signed(rom_upper_im);
      end
    end
  end

  // Stage 4: multiply by the coefficient's signed upper six bits and its
  // unsigned lower six bits apart, so each multiplier is 12 x 6.
  assign coef_re_high = coef_re[11:6];
  assign coef_re_low  = $signed({1'b0, coef_re[5:0]});
  assign coef_im_high = coef_im[11:6];
  assign coef_im_low  = $signed({1'b0, coef_im[5:0]});

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_rr_high <= '0;
      part_rr_low  <= '0;
      part_ii_high <= '0;
      part_ii_low  <= '0;
      part_ri_high <= '0;
      part_ri_low  <= '0;
      part_ir_high <= '0;
      part_ir_low  <= '0;
    end else begin
      part_rr_high <= x_re * coef_re_high;
      part_rr_low  <= x_re * coef_re_low;
      part_ii_high <= x_im * coef_im_high;
      part_ii_low  <= x_im * coef_im_low;
      part_ri_high <= x_re * coef_im_high;
      part_ri_low  <= x_re * coef_im_low;
      part_ir_high <= x_im * coef_re_high;
      part_ir_low  <= x_im * coef_re_low;
    end
  end

  // stage 5: the four products of one complex multiply
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rr <= '0;
      prod_ii <= '0;
      prod_ri <= '0;
      prod_ir <= '0;
    end else begin
      prod_rr <= (24'(part_rr_high) <<< 6) + 24'(part_rr_low);
      prod_ii <= (24'(part_ii_high) <<< 6) + 24'(part_ii_low);
      prod_ri <= (24'(part_ri_high) <<< 6) + 24'(part_ri_low);
      prod_ir <= (24'(part_ir_high) <<< 6) + 24'(part_ir_low);
    end
  end

  // Stage 6: accumulate x * c and x * conj(c) from the same products. In
  // the in-channel pass c is real, so both hold the low-pass output.
  assign term_a_re = 26'(prod_rr) - 26'(prod_ii);
  assign term_a_im = 26'(prod_ri) + 26'(prod_ir);
  assign term_b_re = 26'(prod_rr) + 26'(prod_ii);
  assign term_b_im = 26'(prod_ir) - 26'(prod_ri);

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_re <= '0;
      acc_a_im <= '0;
      acc_b_re <= '0;
      acc_b_im <= '0;
    end else if (tag_valid[6] && tag_first[6]) begin
      acc_a_re <= term_a_re;
      acc_a_im <= term_a_im;
      acc_b_re <= term_b_re;
      acc_b_im <= term_b_im;
    end else if (tag_valid[6]) begin
      acc_a_re <= acc_a_re + term_a_re;
      acc_a_im <= acc_a_im + term_a_im;
      acc_b_re <= acc_b_re + term_b_re;
      acc_b_im <= acc_b_im + term_b_im;
    end
  end

  // stage 7: round the finished outputs to 16 bits and queue their squares
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 6; n++) begin
        hold[n] <= '0;
      end
      square_index <= '0;
      square_count <= '0;
    end else if (tag_valid[7] && tag_last[7] && !tag_pass[7]) begin
      hold[0]      <= scale(acc_a_re);
      hold[1]      <= scale(acc_a_im);
      square_index <= 3'd0;
      square_count <= 3'd2;
    end else if (tag_valid[7] && tag_last[7]) begin
      hold[2]      <= scale(acc_b_re);
      hold[3]      <= scale(acc_b_im);
      hold[4]      <= scale(acc_a_re);
      hold[5]      <= scale(acc_a_im);
      square_index <= 3'd2;
      square_count <= 3'd4;
    end else if (square_count != 3'd0) begin
      square_index <= square_index + 3'd1;
      square_count <= square_count - 3'd1;
    end
  end

  // Square one held value per cycle: pick it, form the partial products of
  // its signed upper and unsigned lower bytes, add them, then accumulate.
  assign operand_high = operand[15:8];
  assign operand_low  = operand[7:0];

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand       <= '0;
      operand_band  <= '0;
      operand_valid <= 1'b0;
      part_hh       <= '0;
      part_hl       <= '0;
      part_ll       <= '0;
      part_band     <= '0;
      part_valid    <= 1'b0;
      square        <= '0;
      square_band   <= '0;
      square_valid  <= 1'b0;
    end else begin
      operand       <= hold[square_index];
      operand_band  <= square_index[2:1];
      operand_valid <= square_count != 3'd0;
      part_hh       <= 15'(operand_high * operand_high);
      part_hl       <= operand_high * $signed({1'b0, operand_low});
      part_ll       <= operand_low * operand_low;
      part_band     <= operand_band;
      part_valid    <= operand_valid;
      square        <= ({17'd0, part_hh} << 16) + 32'(part_hl <<< 9) + {16'd0, part_ll};
      square_band   <= part_band;
      square_valid  <= part_valid;
    end
  end

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_in    <= '0;
      energy_lower <= '0;
      energy_upper <= '0;
    end else if (start && !running) begin
      energy_in    <= '0;
      energy_lower <= '0;
      energy_upper <= '0;
    end else if (square_valid) begin
      case (square_band)
        2'd0:    energy_in    <= energy_in + 40'(square);
        2'd1:    energy_lower <= energy_lower + 40'(square);
        default: energy_upper <= energy_upper + 40'(square);
      endcase
    end
  end

  // measurement state
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      valid   <= 1'b0;
      done    <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        valid   <= 1'b0;
      end else if (running && !issuing && (tag_valid == '0) && (square_count == 3'd0)
                   && !operand_valid && !part_valid && !square_valid) begin
        running <= 1'b0;
        valid   <= 1'b1;
        done    <= 1'b1;
      end
    end
  end

  // round to nearest and saturate to 16 bits
  function automatic logic signed [15:0] scale(input logic signed [25:0] value);
    logic signed [26:0] biased;
    logic signed [17:0] shifted;
    biased  = 27'(value) + 27'sd256;
    shifted = 18'(biased >>> SHIFT);
    if (shifted > 18'sd32767) begin
      scale = 16'sd32767;
    end else if (shifted < -18'sd32768) begin
      scale = -16'sd32768;
    end else begin
      scale = shifted[15:0];
    end
  endfunction

endmodule
