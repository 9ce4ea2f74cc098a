// Transmit quality monitor top
module tqm_top
  import tqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // observed lanes, west
  input  logic        obs0_valid,
  input  logic        obs0_sof,
  input  logic [2:0]  obs0_beam,
  input  logic [11:0] obs0_i,
  input  logic [11:0] obs0_q,
  input  logic        obs1_valid,
  input  logic        obs1_sof,
  input  logic [2:0]  obs1_beam,
  input  logic [11:0] obs1_i,
  input  logic [11:0] obs1_q,
  input  logic        obs2_valid,
  input  logic        obs2_sof,
  input  logic [2:0]  obs2_beam,
  input  logic [11:0] obs2_i,
  input  logic [11:0] obs2_q,
  input  logic        obs3_valid,
  input  logic        obs3_sof,
  input  logic [2:0]  obs3_beam,
  input  logic [11:0] obs3_i,
  input  logic [11:0] obs3_q,

  // reference lanes, east
  input  logic        ref0_valid,
  input  logic        ref0_sof,
  input  logic [2:0]  ref0_beam,
  input  logic [15:0] ref0_i,
  input  logic [15:0] ref0_q,
  input  logic        ref1_valid,
  input  logic        ref1_sof,
  input  logic [2:0]  ref1_beam,
  input  logic [15:0] ref1_i,
  input  logic [15:0] ref1_q,
  input  logic        ref2_valid,
  input  logic        ref2_sof,
  input  logic [2:0]  ref2_beam,
  input  logic [15:0] ref2_i,
  input  logic [15:0] ref2_q,
  input  logic        ref3_valid,
  input  logic        ref3_sof,
  input  logic [2:0]  ref3_beam,
  input  logic [15:0] ref3_i,
  input  logic [15:0] ref3_q,

  // APB3 slave, south
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // results stream, south
  output logic        res_valid,
  output logic [4:0]  res_beam,
  output logic [2:0]  res_word,
  output logic [63:0] res_data,
  output logic        irq,

  // scan, south
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

endmodule
