// Lane Farrow resampler, stages S4 to S6
module tqm_lane_farrow (
  input  logic                 gclk,
  input  logic                 rst_n,

  input  logic [11:0]          s2_mu,
  input  logic [3:0][31:0]     taps,

  // resampled {i, q} leaving S6
  output logic signed [17:0]   y_i,
  output logic signed [17:0]   y_q
);

  logic [11:0] mu3;
  logic [11:0] mu4;
  logic [11:0] mu5;
  logic [11:0] mu6;

  // carry the fraction along
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mu3 <= '0;
      mu4 <= '0;
      mu5 <= '0;
      mu6 <= '0;
    end else begin
      mu3 <= s2_mu;
      mu4 <= mu3;
      mu5 <= mu4;
      mu6 <= mu5;
    end
  end

  // resample I and Q alike, I in the upper half of each tap
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] xm;
    logic signed [15:0] x0;
    logic signed [15:0] x1;
    logic signed [15:0] x2;
    logic signed [17:0] sum;
    logic signed [19:0] triple;
    logic signed [16:0] c2_4;
    logic signed [16:0] dx_4;
    logic signed [16:0] c2_5;
    logic signed [16:0] dx_5;
    logic signed [15:0] x0_5;
    logic signed [15:0] x0_6;
    logic signed [17:0] c1;
    logic signed [29:0] c2_mu;
    logic signed [18:0] t_5;
    logic signed [18:0] t_6;
    logic signed [31:0] t_mu;
    logic signed [19:0] y_wide;
    logic signed [17:0] y_sat;
    logic signed [17:0] y_out;

    // S4: form curvature and slope
    assign xm     = taps[0][16*part +: 16];
    assign x0     = taps[1][16*part +: 16];
    assign x1     = taps[2][16*part +: 16];
    assign x2     = taps[3][16*part +: 16];
    assign sum    = 18'(x2) - 18'(x1) - 18'(x0) + 18'(xm);
    assign triple = 20'(sum) + 20'(sum) + 20'(sum);
    assign c2_4   = 17'(triple >>> 3);
    assign dx_4   = 17'(x1) - 17'(x0);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        c2_5 <= '0;
        dx_5 <= '0;
        x0_5 <= '0;
      end else begin
        c2_5 <= c2_4;
        dx_5 <= dx_4;
        x0_5 <= x0;
      end
    end

    // S5: take the inner Horner step
    assign c1    = 18'(dx_5) - 18'(c2_5);
    assign c2_mu = 30'(c2_5) * $signed({18'd0, mu5});
    assign t_5   = 19'(c2_mu >>> 12) + 19'(c1);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        t_6  <= '0;
        x0_6 <= '0;
      end else begin
        t_6  <= t_5;
        x0_6 <= x0_5;
      end
    end

    // S6: take the outer Horner step and saturate
    assign t_mu   = 32'(t_6) * $signed({20'd0, mu6});
    assign y_wide = 20'(t_mu >>> 12) + 20'(x0_6);
    assign y_sat  = (y_wide > 20'sd131071) ? 18'sd131071 :
                    (y_wide < -20'sd131072) ? -18'sd131072 : 18'(y_wide);

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        y_out <= '0;
      end else begin
        y_out <= y_sat;
      end
    end
  end

  assign y_i = g_part[1].y_out;
  assign y_q = g_part[0].y_out;

endmodule
