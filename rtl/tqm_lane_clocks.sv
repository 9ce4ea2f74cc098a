// Lane clock gates
module tqm_lane_clocks
  import tqm_pkg::*;
(
  input  logic                clk,
  input  logic                test_mode,
  input  logic                root_enable,
  input  logic [CONTEXTS-1:0] context_enable,
  output logic                gclk,
  output logic [CONTEXTS-1:0] cclk
);

  // gate the lane at its clock pin
  tqm_clock_gate u_root (
    .clk         (clk),
    .enable      (root_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // gate each context behind the root
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    tqm_clock_gate u_gate (
      .clk         (gclk),
      .enable      (context_enable[c]),
      .test_enable (test_mode),
      .gclk        (cclk[c])
    );
  end

endmodule
