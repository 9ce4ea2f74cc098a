// Transmit quality lane
module tqm_lane
  import tqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // observed link, west
  input  logic        obs_valid,
  input  logic        obs_sof,
  input  logic [2:0]  obs_beam,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,

  // reference link, east
  input  logic        ref_valid,
  input  logic        ref_sof,
  input  logic [2:0]  ref_beam,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  // configuration and responses, south
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        rsp_valid,
  output logic        rsp_kind,
  output logic [6:0]  rsp_tag,
  output logic [31:0] rsp_data,
  input  logic        rsp_credit,
  output logic        busy,

  // scan, stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
