// Lane accumulators and record hold, stages S13 and S14
module tqm_lane_accum
  import tqm_pkg::*;
(
  input  logic                           gclk,
  input  logic [CONTEXTS-1:0]            cclk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  input  logic [CONTEXTS-1:0]            enable,
  input  logic [CONTEXTS-1:0]            enable_next,

  // window exponent and delay as they will read in S13
  input  logic [CONTEXTS-1:0]            s12_select,
  input  logic [CONTEXTS-1:0][4:0]       act_next_k,
  input  logic [CONTEXTS-1:0][7:0]       act_next_delay,

  input  logic                           s13_valid,
  input  logic [2:0]                     s13_context,
  input  logic [CONTEXTS-1:0]            s13_select,
  input  logic                           s13_good,
  input  logic                           s12_valid,
  input  logic                           s12_first,
  input  logic                           s13_last,
  input  logic [3:0][33:0]               s13_err,
  input  logic [1:0][31:0]               s13_ref,
  input  logic [31:0]                    s13_tofs,
  input  logic [CONTEXTS-1:0][39:0]      tdrift,

  // loop fields, which hold the record's values in the cycle after S13
  input  logic [CONTEXTS-1:0][31:0]      freq,
  input  logic [CONTEXTS-1:0][23:0]      rate,
  input  logic [CONTEXTS-1:0][31:0]      pofs,

  // sender has taken the last word of a record
  input  logic [CONTEXTS-1:0]            release_hold,

  // context fields
  output logic [CONTEXTS-1:0]            pending,
  output logic [CONTEXTS-1:0][5:0][63:0] hold,

  output logic                           s14_busy
);

  // The record holds 56-bit energies, but a window of at most 2^20 samples
  // keeps the error energy below 2^53 (each error square is below 2^32) and
  // the reference energy at or below 2^51, so the upper bits stay zero and
  // are not stored.
  localparam int ERR_BITS = 53;
  localparam int REF_BITS = 52;

  logic [CONTEXTS-1:0][ERR_BITS-1:0] err_e;
  logic [CONTEXTS-1:0][REF_BITS-1:0] ref_e;
  logic [CONTEXTS-1:0][20:0] werr;
  logic [CONTEXTS-1:0][15:0] seq;
  logic [CONTEXTS-1:0] overrun;

  logic [4:0]  k_12;
  logic [7:0]  delay_12;
  logic [4:0]  k_13;
  logic [7:0]  delay_13;

  logic [CONTEXTS-1:0] err_select;
  logic [CONTEXTS-1:0] err_high_unselect;
  logic [CONTEXTS-1:0] err_middle_select;
  logic [CONTEXTS-1:0] err_top_unselect;
  logic [CONTEXTS-1:0] ref_select;
  logic [CONTEXTS-1:0] ref_unselect;
  logic [CONTEXTS-1:0] werr_select;
  logic [ERR_BITS-1:0] old_err;
  logic [REF_BITS-1:0] old_ref;
  logic [20:0] old_werr;
  logic [15:0] old_seq;
  logic        old_overrun;
  logic        old_pending;
  logic [39:0] old_tdrift;
  logic [ERR_BITS-1:0] new_err;
  logic [ERR_BITS-1:0] err_base;
  logic [1:0][ERR_BITS-1:0] err_words;
  logic [1:0][ERR_BITS-1:0] err_pair;
  logic [ERR_BITS-1:0] err_sum;
  logic [ERR_BITS-1:0] err_carry;
  logic [REF_BITS-1:0] ref_sum;
  logic [REF_BITS-1:0] ref_carry;
  logic [REF_BITS-1:0] new_ref;
  logic [20:0] new_werr;
  logic        live;
  logic        keep_record;

  logic        s14_valid;
  logic [2:0]  s14_context;
  logic [7:0]  s14_delay;
  logic [39:0] s14_tdrift;
  logic [31:0] s14_tofs;
  logic [39:0] tracked;

  // add three words with one row of full adders
  function automatic logic [1:0][ERR_BITS-1:0] add3(input logic [ERR_BITS-1:0] a,
                                                   input logic [ERR_BITS-1:0] b,
                                                   input logic [ERR_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // S12: read the exponent and delay, so S13 carries no extra mux
  always_comb begin
    k_12     = '0;
    delay_12 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      k_12     |= {5{s12_select[c]}} & act_next_k[c];
      delay_12 |= {8{s12_select[c]}} & act_next_delay[c];
    end
  end

  // S12: decode the S13 context for each sum, four times for the error
  // energy and twice for the reference energy, so that no copy drives more
  // than 14 bits, with the window's first sample selecting none, so that it
  // starts afresh. The copies differ in polarity, in the valid bit or in
  // the context's enable so that synthesis does not merge them. None of
  // these changes what S13 writes: a sample that is not valid writes
  // nothing, a context disabled now is not written at S13, and the sums of
  // a context that is not enabled now are already zero.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      k_13              <= '0;
      delay_13          <= '0;
      err_select        <= '0;
      err_high_unselect <= '0;
      err_middle_select <= '0;
      err_top_unselect  <= '0;
      ref_select        <= '0;
      ref_unselect      <= '0;
      werr_select       <= '0;
    end else begin
      k_13              <= k_12;
      delay_13          <= delay_12;
      err_select        <= s12_select & {CONTEXTS{~s12_first}};
      err_high_unselect <= ~(s12_select & {CONTEXTS{s12_valid & ~s12_first}});
      err_middle_select <= s12_select & enable & {CONTEXTS{~s12_first}};
      err_top_unselect  <= ~(s12_select & enable & {CONTEXTS{~s12_first}});
      ref_select        <= s12_select & enable & {CONTEXTS{s12_valid & ~s12_first}};
      ref_unselect      <= ~(s12_select & {CONTEXTS{~s12_first}});
      werr_select       <= s12_select & {CONTEXTS{s12_valid & ~s12_first}};
    end
  end

  // S13: read the sums through their decodes
  always_comb begin
    old_err  = '0;
    old_ref  = '0;
    old_werr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      old_err  |= {{(ERR_BITS - 40){~err_top_unselect[c]}}, {13{err_middle_select[c]}},
                   {14{~err_high_unselect[c]}}, {13{err_select[c]}}} & err_e[c];
      old_ref  |= {{(REF_BITS - 26){~ref_unselect[c]}}, {26{ref_select[c]}}} & ref_e[c];
      old_werr |= {21{werr_select[c]}} & werr[c];
    end
  end

  // S13: read the rest of the context through the decoded context
  always_comb begin
    old_seq     = '0;
    old_overrun = 1'b0;
    old_pending = 1'b0;
    old_tdrift  = '0;
    live        = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      old_seq     |= {16{s13_select[c]}} & seq[c];
      old_overrun |= s13_select[c] & overrun[c];
      old_pending |= s13_select[c] & pending[c];
      old_tdrift  |= {40{s13_select[c]}} & tdrift[c];
      live        |= s13_valid & s13_select[c] & enable[c];
    end
  end

  // S13: reduce the four error words to two while the accumulator is read,
  // then add them to it in one 3:2 step. Words 0 and 1 carry the error
  // energy less the reference energy plus 2^33, and words 2 and 3 the
  // reference pair inverted, so word 2 enters with ones from bit 33 up,
  // which subtract 2^33 modulo 2^53.
  assign err_base  = old_err;
  assign err_words = add3(ERR_BITS'(s13_err[0]), ERR_BITS'(s13_err[1]),
                          {{(ERR_BITS - 33){1'b1}}, 1'b0, ~s13_err[2][31:0]});
  assign err_pair  = add3(err_words[0], err_words[1], {{(ERR_BITS - 32){1'b0}}, ~s13_err[3][31:0]});
  assign err_sum   = err_base ^ err_pair[0] ^ err_pair[1];
  assign err_carry = ((err_base & err_pair[0]) | (err_base & err_pair[1]) | (err_pair[0] & err_pair[1])) << 1;

  // S13: add the reference pair to the sum in one 3:2 step
  assign ref_sum   = old_ref ^ REF_BITS'(s13_ref[0]) ^ REF_BITS'(s13_ref[1]);
  assign ref_carry = ((old_ref & REF_BITS'(s13_ref[0])) | (old_ref & REF_BITS'(s13_ref[1]))
                     | (REF_BITS'(s13_ref[0]) & REF_BITS'(s13_ref[1]))) << 1;

  // S13: add this sample
  always_comb begin
    new_err  = err_base;
    new_ref  = old_ref;
    new_werr = old_werr;
    if (s13_good) begin
      new_err = err_sum + err_carry;
      new_ref = ref_sum + ref_carry;
    end else begin
      new_werr = new_werr + 21'd1;
    end
  end

  assign keep_record = live & s13_last & ~old_pending;

  // S13: stage the tracked delay for S14
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s14_valid   <= 1'b0;
      s14_context <= '0;
      s14_delay   <= '0;
      s14_tdrift  <= '0;
      s14_tofs    <= '0;
    end else begin
      s14_valid   <= keep_record;
      s14_context <= s13_context;
      s14_delay   <= delay_13;
      s14_tdrift  <= old_tdrift;
      s14_tofs    <= s13_tofs;
    end
  end

  assign s14_busy = s14_valid;
  assign tracked  = {8'd0, s14_delay, 24'd0} - s14_tdrift - {{8{s14_tofs[31]}}, s14_tofs};

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [ERR_BITS-1:0]  err_e_q;
    logic [REF_BITS-1:0]  ref_e_q;
    logic [20:0]  werr_q;
    logic [15:0]  seq_q;
    logic         overrun_q;
    logic         pending_q;
    logic [31:0]  head_q;
    logic [20:0]  werr_word_q;
    logic [ERR_BITS-1:0] err_word_q;
    logic [REF_BITS-1:0] ref_word_q;
    logic [31:0]  freq_word_q;
    logic [23:0]  rate_word_q;
    logic [31:0]  pofs_word_q;
    logic [39:0]  tracked_q;
    logic hit;
    logic record;
    logic late;
    logic clear;
    logic sum_clk;
    logic window_clk;
    logic hold_clk;
    logic late_clk;
    assign hit    = s13_valid & s13_select[c] & enable[c];
    assign record = hit & s13_last & ~pending_q;
    assign late   = s14_valid & (s14_context == 3'(c)) & enable[c];
    assign clear  = ~enable_next[c];

    // Clock each register group only when it loads, since an enable mux on
    // every flop costs a cell and puts the context decode on a wide fanout.
    tqm_clock_gate u_sum_gate (
      .clk         (cclk[c]),
      .enable      (hit | clear),
      .test_enable (test_mode),
      .gclk        (sum_clk)
    );

    tqm_clock_gate u_window_gate (
      .clk         (cclk[c]),
      .enable      ((hit & s13_last) | clear),
      .test_enable (test_mode),
      .gclk        (window_clk)
    );

    tqm_clock_gate u_hold_gate (
      .clk         (cclk[c]),
      .enable      (record),
      .test_enable (test_mode),
      .gclk        (hold_clk)
    );

    tqm_clock_gate u_late_gate (
      .clk         (cclk[c]),
      .enable      (late),
      .test_enable (test_mode),
      .gclk        (late_clk)
    );

    // S13: accumulate
    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        err_e_q <= '0;
        ref_e_q <= '0;
        werr_q  <= '0;
      end else begin
        err_e_q <= clear ? '0 : new_err;
        ref_e_q <= clear ? '0 : new_ref;
        werr_q  <= clear ? '0 : new_werr;
      end
    end

    // S13: close the window and count records
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        seq_q     <= '0;
        overrun_q <= 1'b0;
      end else begin
        seq_q     <= clear ? '0 : seq_q + 16'd1;
        overrun_q <= ~clear & pending_q;
      end
    end

    // S13: set on a kept record; clear when the sender is done
    always_ff @(posedge cclk[c] or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
      end else if (clear) begin
        pending_q <= 1'b0;
      end else if (record) begin
        pending_q <= 1'b1;
      end else if (release_hold[c]) begin
        pending_q <= 1'b0;
      end
    end

    // S13: load the record's count, exponent and flag. S14: load its sums
    // and loop fields from the context's own registers, which hold the
    // record sample's values for that cycle. The record thus leaves the
    // S13 adders, and the sender reads no word before the cycle after S14.
    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else begin
        head_q <= {old_seq, 3'd0, k_13, 7'd0, old_overrun};
      end
    end

    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) begin
        werr_word_q <= '0;
        err_word_q  <= '0;
        ref_word_q  <= '0;
        freq_word_q <= '0;
        rate_word_q <= '0;
        pofs_word_q <= '0;
        tracked_q   <= '0;
      end else begin
        werr_word_q <= werr_q;
        err_word_q  <= err_e_q;
        ref_word_q  <= ref_e_q;
        freq_word_q <= freq[c];
        rate_word_q <= rate[c];
        pofs_word_q <= pofs[c];
        tracked_q   <= tracked;
      end
    end

    assign err_e[c] = err_e_q;
    assign ref_e[c] = ref_e_q;
    assign werr[c] = werr_q;
    assign seq[c] = seq_q;
    assign overrun[c] = overrun_q;
    assign pending[c] = pending_q;
    assign hold[c] = {head_q[31:16], 16'd0, pofs_word_q, 24'd0, tracked_q,
                      freq_word_q, {8{rate_word_q[23]}}, rate_word_q, 64'(ref_word_q), 64'(err_word_q),
                      head_q, 11'd0, werr_word_q};
  end

  // Check that the sum decodes select no context but the one at S13. A
  // context's sums then load from their own old value only, which is the
  // ground for the false paths between contexts in the function-mode
  // constraints. Synthesis removes this.
  always @(posedge gclk) begin
    if (rst_n && s13_valid) begin
      assert (s13_select != '0 && (s13_select & (s13_select - CONTEXTS'(1))) == '0)
        else $error("S13 does not select exactly one context");
      assert (((err_select | err_middle_select | ~err_high_unselect | ~err_top_unselect
                | ref_select | ~ref_unselect | werr_select) & ~s13_select) == '0)
        else $error("a sum decode selects a context other than the one at S13");
    end
  end

endmodule
