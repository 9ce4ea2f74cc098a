// Lane tracking loops, stages S12 and S13
module tqm_lane_loops
  import tqm_pkg::*;
(
  input  logic                       gclk,
  input  logic [CONTEXTS-1:0]        cclk,
  input  logic                       rst_n,

  input  logic [CONTEXTS-1:0]        enable,
  input  logic [CONTEXTS-1:0]        enable_next,
  input  logic [CONTEXTS-1:0][31:0]  next_freq0,
  input  logic [CONTEXTS-1:0][23:0]  next_rate0,

  // loop settings as they will read in S12
  input  logic [2:0]                 s11_context,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kpp,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kip,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kpt,
  input  logic [CONTEXTS-1:0][4:0]   act_next_kit,
  input  logic [CONTEXTS-1:0][15:0]  act_next_aid,

  input  logic                       s12_valid,
  input  logic [2:0]                 s12_context,
  input  logic                       s12_good,
  input  logic [11:0]                s12_i,
  input  logic [11:0]                s12_q,
  input  logic signed [15:0]         pred_i,
  input  logic signed [15:0]         pred_q,

  input  logic                       s13_valid,
  input  logic [2:0]                 s13_context,
  input  logic                       s13_good,

  // context fields
  output logic [CONTEXTS-1:0][31:0]  freq,
  output logic [CONTEXTS-1:0][23:0]  rate,
  output logic [CONTEXTS-1:0][31:0]  pofs,
  output logic [CONTEXTS-1:0][31:0]  tofs,

  // timing offset written this cycle, for the position at S0
  output logic                       tofs_write,
  output logic [2:0]                 tofs_context,
  output logic [31:0]                tofs_step,

  // S13 results: energies and the loop fields after the update
  output logic [33:0]                s13_err,
  output logic [31:0]                s13_ref,
  output logic [31:0]                s13_freq,
  output logic [23:0]                s13_rate,
  output logic [31:0]                s13_pofs,
  output logic [31:0]                s13_tofs
);

  logic [CONTEXTS-1:0][31:0] prev_pred;

  logic [4:0]         kpp_11;
  logic [4:0]         kip_11;
  logic [4:0]         kpt_11;
  logic [4:0]         kit_11;
  logic [15:0]        aid_11;
  logic [4:0]         kpp;
  logic [4:0]         kip;
  logic [4:0]         kpt;
  logic [4:0]         kit;
  logic signed [15:0] aid;

  logic signed [15:0] prev_i;
  logic signed [15:0] prev_q;
  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic signed [16:0] err_i;
  logic signed [16:0] err_q;
  logic signed [17:0] phase_det;
  logic signed [17:0] timing_det;
  logic signed [31:0] phase_wide;
  logic signed [31:0] timing_wide;
  logic signed [31:0] pinc;
  logic signed [31:0] finc;
  logic signed [31:0] oinc;
  logic [23:0]        tinc;
  logic signed [47:0] aided;
  logic [23:0]        aided_step;
  logic [23:0]        rinc;
  logic [33:0]        err;
  logic [31:0]        ref_energy;

  logic [31:0]        pinc_13;
  logic [31:0]        finc_13;
  logic [31:0]        oinc_13;
  logic [23:0]        rinc_13;
  logic [31:0]        old_freq;
  logic [23:0]        old_rate;
  logic [31:0]        old_pofs;
  logic [31:0]        old_tofs;
  logic [31:0]        new_freq;
  logic [23:0]        new_rate;
  logic [31:0]        new_pofs;
  logic [31:0]        new_tofs;
  logic               commit;

  // shift right by n, rounding half up; 33 bits hold the offset at n = 31
  function automatic logic signed [31:0] round_shift(input logic signed [31:0] value,
                                                     input logic [4:0] n);
    logic signed [32:0] offset;
    offset = 33'((33'd1 << n) >> 1);
    return 32'((33'(value) + offset) >>> n);
  endfunction

  // S11: read the loop settings, so S12 carries no context mux
  always_comb begin
    kpp_11 = '0;
    kip_11 = '0;
    kpt_11 = '0;
    kit_11 = '0;
    aid_11 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s11_context == 3'(c)) begin
        kpp_11 = act_next_kpp[c];
        kip_11 = act_next_kip[c];
        kpt_11 = act_next_kpt[c];
        kit_11 = act_next_kit[c];
        aid_11 = act_next_aid[c];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      kpp <= '0;
      kip <= '0;
      kpt <= '0;
      kit <= '0;
      aid <= '0;
    end else begin
      kpp <= kpp_11;
      kip <= kip_11;
      kpt <= kpt_11;
      kit <= kit_11;
      aid <= aid_11;
    end
  end

  // S12: read the previous prediction
  always_comb begin
    prev_i = '0;
    prev_q = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s12_context == 3'(c)) begin
        prev_i = prev_pred[c][31:16];
        prev_q = prev_pred[c][15:0];
      end
    end
  end

  // S12: error on the 16-bit scale
  assign obs_i = {s12_i, 4'd0};
  assign obs_q = {s12_q, 4'd0};
  assign err_i = 17'(obs_i) - 17'(pred_i);
  assign err_q = 17'(obs_q) - 17'(pred_q);

  // S12: phase and timing detectors
  assign phase_det  = (pred_i[15] ? -18'(err_q) : 18'(err_q)) - (pred_q[15] ? -18'(err_i) : 18'(err_i));
  assign timing_det = ((pred_i >= prev_i) ? 18'(err_i) : -18'(err_i)) + ((pred_q >= prev_q) ? 18'(err_q) : -18'(err_q));

  // S12: loop increments
  assign phase_wide  = 32'(phase_det) <<< 12;
  assign timing_wide = 32'(timing_det) <<< 12;
  assign pinc        = round_shift(phase_wide, kpp);
  assign finc        = round_shift(phase_wide, kip);
  assign oinc        = round_shift(timing_wide, kpt);
  assign tinc        = 24'(round_shift(timing_wide, kit));
  assign aided       = 48'(finc) * 48'(aid);
  assign aided_step  = 24'(aided >>> 16);
  assign rinc        = tinc + aided_step;

  // S12: energies
  assign err        = 34'(34'(err_i) * 34'(err_i)) + 34'(34'(err_q) * 34'(err_q));
  assign ref_energy = 32'(32'(pred_i) * 32'(pred_i)) + 32'(32'(pred_q) * 32'(pred_q));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pinc_13 <= '0;
      finc_13 <= '0;
      oinc_13 <= '0;
      rinc_13 <= '0;
      s13_err <= '0;
      s13_ref <= '0;
    end else begin
      pinc_13 <= pinc;
      finc_13 <= finc;
      oinc_13 <= oinc;
      rinc_13 <= rinc;
      s13_err <= err;
      s13_ref <= ref_energy;
    end
  end

  // S13: read and advance the loop fields
  always_comb begin
    old_freq = '0;
    old_rate = '0;
    old_pofs = '0;
    old_tofs = '0;
    commit   = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s13_context == 3'(c)) begin
        old_freq = freq[c];
        old_rate = rate[c];
        old_pofs = pofs[c];
        old_tofs = tofs[c];
        commit   = s13_valid & s13_good & enable[c];
      end
    end
  end

  assign new_freq = old_freq + finc_13;
  assign new_rate = old_rate + rinc_13;
  assign new_pofs = old_pofs + pinc_13;
  assign new_tofs = old_tofs + oinc_13;

  assign s13_freq = s13_good ? new_freq : old_freq;
  assign s13_rate = s13_good ? new_rate : old_rate;
  assign s13_pofs = s13_good ? new_pofs : old_pofs;
  assign s13_tofs = s13_good ? new_tofs : old_tofs;

  assign tofs_write   = commit;
  assign tofs_context = s13_context;
  assign tofs_step    = oinc_13;

  // S12 and S13: write the fields of the sample's context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [31:0]  prev_pred_q;
    logic [31:0]  freq_q;
    logic [23:0]  rate_q;
    logic [31:0]  pofs_q;
    logic [31:0]  tofs_q;
    logic hit_12;
    logic hit_13;
    assign hit_12 = s12_valid & s12_good & (s12_context == 3'(c)) & enable[c];
    assign hit_13 = s13_valid & s13_good & (s13_context == 3'(c)) & enable[c];

    always_ff @(posedge cclk[c] or negedge rst_n) begin
      if (!rst_n) begin
        prev_pred_q <= '0;
      end else if (!enable_next[c]) begin
        prev_pred_q <= '0;
      end else if (hit_12) begin
        prev_pred_q <= {pred_i, pred_q};
      end
    end

    always_ff @(posedge cclk[c] or negedge rst_n) begin
      if (!rst_n) begin
        freq_q <= '0;
        rate_q <= '0;
        pofs_q <= '0;
        tofs_q <= '0;
      end else if (!enable_next[c]) begin
        freq_q <= next_freq0[c];
        rate_q <= next_rate0[c];
        pofs_q <= '0;
        tofs_q <= '0;
      end else if (hit_13) begin
        freq_q <= new_freq;
        rate_q <= new_rate;
        pofs_q <= new_pofs;
        tofs_q <= new_tofs;
      end
    end

    assign prev_pred[c] = prev_pred_q;
    assign freq[c] = freq_q;
    assign rate[c] = rate_q;
    assign pofs[c] = pofs_q;
    assign tofs[c] = tofs_q;
  end

endmodule
