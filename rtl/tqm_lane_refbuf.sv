// Lane reference buffer
module tqm_lane_refbuf
  import tqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic [CONTEXTS-1:0]        cclk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // reference link
  input  logic                       ref_valid,
  input  logic                       ref_sof,
  input  logic [2:0]                 ref_beam,
  input  logic [15:0]                ref_i,
  input  logic [15:0]                ref_q,

  input  logic [CONTEXTS-1:0]        enable,
  input  logic [CONTEXTS-1:0]        enable_next,
  input  logic                       wake,

  // tap read from S1
  input  logic                       tap_read,
  input  logic [2:0]                 tap_context,
  input  logic [7:0]                 tap_addr,

  output logic                       ref_drop,
  output logic                       r1_busy,
  output logic [CONTEXTS-1:0]        ref_started,
  output logic [CONTEXTS-1:0]        ref_marked,
  output logic [CONTEXTS-1:0][15:0]  ridx,
  output logic [CONTEXTS-1:0][7:0]   rofs,
  output logic [CONTEXTS-1:0][8:0]   fill,

  // tap data at S4, one word per SRAM
  output logic [2:0][31:0]           tap_data
);

  logic [CONTEXTS-1:0][7:0] wa;

  logic        data_clk;
  logic        in_valid;
  logic        in_sof;
  logic [2:0]  in_beam;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic        in_take;
  logic [7:0]  in_wa;
  logic        r1_valid;
  logic        r1_sof;
  logic [2:0]  r1_context;
  logic [2:0]  wr_en;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [2:0]  rd_en;
  logic [8:0]  rd_addr;

  // R0: register the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      in_beam  <= '0;
    end else begin
      in_valid <= ref_valid;
      in_sof   <= ref_sof;
      in_beam  <= ref_beam;
    end
  end

  // R0: clock the sample data only for a sample that can be taken. The
  // gate sits at the clock pin, not behind the root gate, because a sample
  // may arrive in the cycle before an enabling write, while the root gate
  // is still shut.
  tqm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ref_valid & wake),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_i <= ref_i;
      in_q <= ref_q;
    end
  end

  // R0: take the sample if its context is enabled in R1
  always_comb begin
    in_take = 1'b0;
    in_wa   = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (in_beam == 3'(c)) begin
        in_take = in_valid & enable_next[c];
        in_wa   = wa[c];
        if (r1_valid && r1_context == in_beam && enable[c]) begin
          in_wa = wr_addr[7:0] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_drop <= 1'b0;
    end else begin
      ref_drop <= in_valid & ~in_take;
    end
  end

  // R1: drive the write port from flops
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid   <= 1'b0;
      r1_sof     <= 1'b0;
      r1_context <= '0;
      wr_en      <= '0;
      wr_addr    <= '0;
      wr_data    <= '0;
    end else begin
      r1_valid   <= in_take;
      r1_sof     <= in_sof;
      r1_context <= in_beam;
      wr_en[0]   <= in_take & (in_beam == 3'd0 || in_beam == 3'd3);
      wr_en[1]   <= in_take & (in_beam == 3'd1 || in_beam == 3'd4);
      wr_en[2]   <= in_take & (in_beam == 3'd2 || in_beam == 3'd5);
      wr_addr    <= {in_beam >= 3'd3, in_wa};
      wr_data    <= {in_i, in_q};
    end
  end

  assign r1_busy = r1_valid;

  // R1: update the window of the written context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic         ref_started_q;
    logic [7:0]   wa_q;
    logic [15:0]  ridx_q;
    logic [7:0]   rofs_q;
    logic [8:0]   fill_q;
    logic hit;
    logic window_clk;
    assign hit = r1_valid & (r1_context == 3'(c)) & enable[c];

    // clock the window state only when it loads
    tqm_clock_gate u_gate (
      .clk         (cclk[c]),
      .enable      (hit | ~enable_next[c]),
      .test_enable (test_mode),
      .gclk        (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_started_q <= 1'b0;
        wa_q          <= '0;
        ridx_q        <= '0;
        rofs_q        <= '0;
        fill_q        <= '0;
      end else if (!enable_next[c]) begin
        ref_started_q <= 1'b0;
        wa_q          <= '0;
        ridx_q        <= '0;
        rofs_q        <= '0;
        fill_q        <= '0;
      end else begin
        wa_q <= wr_addr[7:0] + 8'd1;
        if (!fill_q[8]) begin
          fill_q <= fill_q + 9'd1;
        end
        // Move rofs with the write address until the mark, which then holds
        // it, so that an observed mark that S1 takes while its reference
        // mark is at R1 reads the mark's address without a bypass.
        if (ref_started_q) begin
          ridx_q <= ridx_q + 16'd1;
        end else if (r1_sof) begin
          ref_started_q <= 1'b1;
          ridx_q        <= 16'd1;
        end else begin
          rofs_q <= wr_addr[7:0] + 8'd1;
        end
      end
    end

    // Flag each context whose reference mark is written by the time the
    // observed sample now in S0 reaches S1. A mark at R0 counts, because R1
    // writes it in that same cycle.
    assign ref_started[c] = ref_started_q;
    assign ref_marked[c]  = enable_next[c] & (ref_started_q | (hit & r1_sof)
                                              | (in_valid & in_sof & (in_beam == 3'(c))));
    assign wa[c] = wa_q;
    assign ridx[c] = ridx_q;
    assign rofs[c] = rofs_q;
    assign fill[c] = fill_q;
  end

  // S1: drive the read port from flops
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en   <= '0;
      rd_addr <= '0;
    end else begin
      rd_en[0] <= tap_read & (tap_context == 3'd0 || tap_context == 3'd3);
      rd_en[1] <= tap_read & (tap_context == 3'd1 || tap_context == 3'd4);
      rd_en[2] <= tap_read & (tap_context == 3'd2 || tap_context == 3'd5);
      if (tap_read) begin
        rd_addr <= {tap_context >= 3'd3, tap_addr};
      end
    end
  end

  // S2 to S4: map context c to SRAM c mod 3, half c div 3
  for (genvar s = 0; s < 3; s++) begin : g_sram
    tqm_ref_sram u_sram (
      .clk     (gclk),
      .rst_n   (rst_n),
      .wr_en   (wr_en[s]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_en   (rd_en[s]),
      .rd_addr (rd_addr),
      .rd_data (tap_data[s])
    );
  end

endmodule
