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

  logic [5:1]  tag_valid;
  logic [5:1]  tag_pass;
  logic [4:1]  tag_first;
  logic [5:1]  tag_last;
  logic [5:0]  tag_tap_1;
  logic [5:0]  tag_tap_2;

  logic [4:0]  rom_index;
  logic [11:0] rom_low_pass;
  logic [11:0] rom_upper_re;
  logic [11:0] rom_upper_im;

  logic signed [11:0] coef_re;
  logic signed [11:0] coef_im;
  logic signed [11:0] x_re;
  logic signed [11:0] x_im;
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
  logic signed [15:0] square_in;
  logic signed [31:0] square_product;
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
      tag_tap_2   <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], issuing};
      tag_pass  <= {tag_pass[4:1], pass};
      tag_first <= {tag_first[3:1], tap == 6'd0};
      tag_last  <= {tag_last[4:1], tap == 6'd63};
      tag_tap_1 <= tap;
      tag_tap_2   <= tag_tap_1;
    end
  end

  // Look up taps 32 to 63 as the mirror of 31 to 0; the imaginary part
  // changes sign there.
  assign rom_index = tag_tap_2[5] ? ~tag_tap_2[4:0] : tag_tap_2[4:0];

  tqm_top_aclr_coeffs u_coeffs (
    .index    (rom_index),
    .low_pass (rom_low_pass),
    .upper_re (rom_upper_re),
    .upper_im (rom_upper_im)
  );

  // stage 2: coefficient of the tap in flight
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re <= '0;
      coef_im <= '0;
    end else if (!tag_pass[2]) begin
      coef_re <= $signed(rom_low_pass);
      coef_im <= '0;
    end else if (tag_tap_2[5]) begin
      coef_re <= $signed(rom_upper_re);
      coef_im <= -$signed(rom_upper_im);
    end else begin
      coef_re <= $signed(rom_upper_re);
      coef_im <= $signed(rom_upper_im);
    end
  end

  // stage 3: the four partial products of one complex multiply
  assign x_re = $signed(sample_data[11:0]);
  assign x_im = $signed(sample_data[23:12]);

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_rr <= '0;
      prod_ii <= '0;
      prod_ri <= '0;
      prod_ir <= '0;
    end else begin
      prod_rr <= x_re * coef_re;
      prod_ii <= x_im * coef_im;
      prod_ri <= x_re * coef_im;
      prod_ir <= x_im * coef_re;
    end
  end

  // Stage 4: accumulate x * c and x * conj(c) from the same products. In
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
    end else if (tag_valid[4] && tag_first[4]) begin
      acc_a_re <= term_a_re;
      acc_a_im <= term_a_im;
      acc_b_re <= term_b_re;
      acc_b_im <= term_b_im;
    end else if (tag_valid[4]) begin
      acc_a_re <= acc_a_re + term_a_re;
      acc_a_im <= acc_a_im + term_a_im;
      acc_b_re <= acc_b_re + term_b_re;
      acc_b_im <= acc_b_im + term_b_im;
    end
  end

  // stage 5: round the finished outputs to 16 bits and queue their squares
  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 6; n++) begin
        hold[n] <= '0;
      end
      square_index <= '0;
      square_count <= '0;
    end else if (tag_valid[5] && tag_last[5] && !tag_pass[5]) begin
      hold[0]      <= scale(acc_a_re);
      hold[1]      <= scale(acc_a_im);
      square_index <= 3'd0;
      square_count <= 3'd2;
    end else if (tag_valid[5] && tag_last[5]) begin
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

  // square one held value per cycle and add it to its band
  assign square_in      = hold[square_index];
  assign square_product = square_in * square_in;

  always_ff @(posedge aclr_clk or negedge rst_n) begin
    if (!rst_n) begin
      square       <= '0;
      square_band  <= '0;
      square_valid <= 1'b0;
    end else begin
      square       <= square_product;
      square_band  <= square_index[2:1];
      square_valid <= square_count != 3'd0;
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
      end else if (running && !issuing && (tag_valid == '0) && (square_count == 3'd0) && !square_valid) begin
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
