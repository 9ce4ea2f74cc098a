// Lane gain, stage S11
module tqm_lane_gain
  import tqm_pkg::*;
(
  input  logic                       gclk,
  input  logic                       rst_n,

  // active gain as it will read in S11
  input  logic [2:0]                 s10_context,
  input  logic [CONTEXTS-1:0][15:0]  act_next_gain,

  input  logic signed [19:0]         r_i,
  input  logic signed [19:0]         r_q,

  // predicted sample leaving S11
  output logic signed [15:0]         pred_i,
  output logic signed [15:0]         pred_q
);

  logic [15:0]        gain_10;
  logic [15:0]        gain_11;
  logic signed [36:0] prod_i;
  logic signed [36:0] prod_q;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;

  // S10: read the gain, so S11 carries no context mux
  always_comb begin
    gain_10 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (s10_context == 3'(c)) begin
        gain_10 = act_next_gain[c];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      gain_11 <= '0;
    end else begin
      gain_11 <= gain_10;
    end
  end

  // S11: scale and saturate to 16 bits
  assign prod_i   = 37'(r_i) * $signed({21'd0, gain_11});
  assign prod_q   = 37'(r_q) * $signed({21'd0, gain_11});
  assign scaled_i = 21'(prod_i >>> 16);
  assign scaled_q = 21'(prod_q >>> 16);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pred_i <= '0;
      pred_q <= '0;
    end else begin
      pred_i <= (scaled_i > 21'sd32767) ? 16'sd32767 : (scaled_i < -21'sd32768) ? -16'sd32768 : 16'(scaled_i);
      pred_q <= (scaled_q > 21'sd32767) ? 16'sd32767 : (scaled_q < -21'sd32768) ? -16'sd32768 : 16'(scaled_q);
    end
  end

endmodule
