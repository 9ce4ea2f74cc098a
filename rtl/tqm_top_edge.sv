// Lane edge registers
module tqm_top_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // pins
  input  logic        obs_valid_in,
  input  logic        obs_sof_in,
  input  logic [2:0]  obs_beam_in,
  input  logic [11:0] obs_i_in,
  input  logic [11:0] obs_q_in,
  input  logic        ref_valid_in,
  input  logic        ref_sof_in,
  input  logic [2:0]  ref_beam_in,
  input  logic [15:0] ref_i_in,
  input  logic [15:0] ref_q_in,

  // registered link
  output logic        obs_valid,
  output logic        obs_sof,
  output logic [2:0]  obs_beam,
  output logic [11:0] obs_i,
  output logic [11:0] obs_q,
  output logic        ref_valid,
  output logic        ref_sof,
  output logic [2:0]  ref_beam,
  output logic [15:0] ref_i,
  output logic [15:0] ref_q
);

  logic obs_clk;
  logic ref_clk;

  // open the data clocks only for a valid sample
  tqm_clock_gate u_obs_gate (
    .clk         (clk),
    .enable      (obs_valid_in),
    .test_enable (test_mode),
    .gclk        (obs_clk)
  );

  tqm_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_valid_in),
    .test_enable (test_mode),
    .gclk        (ref_clk)
  );

  // control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_valid <= 1'b0;
      obs_sof   <= 1'b0;
      obs_beam  <= '0;
      ref_valid <= 1'b0;
      ref_sof   <= 1'b0;
      ref_beam  <= '0;
    end else begin
      obs_valid <= obs_valid_in;
      obs_sof   <= obs_sof_in;
      obs_beam  <= obs_beam_in;
      ref_valid <= ref_valid_in;
      ref_sof   <= ref_sof_in;
      ref_beam  <= ref_beam_in;
    end
  end

  // data bits
  always_ff @(posedge obs_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_i <= '0;
      obs_q <= '0;
    end else begin
      obs_i <= obs_i_in;
      obs_q <= obs_q_in;
    end
  end

  always_ff @(posedge ref_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_i <= '0;
      ref_q <= '0;
    end else begin
      ref_i <= ref_i_in;
      ref_q <= ref_q_in;
    end
  end

endmodule
