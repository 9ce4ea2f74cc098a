// Reset synchronizer with test bypass
module tqm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // in test mode the raw pin drives the reset, so scan shift never clears a chain
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
