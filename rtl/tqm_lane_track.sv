// Lane sample tags, stages S3 to S13
module tqm_lane_track
  import tqm_pkg::*;
(
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,

  // input register and S1 outcome, for the latency check
  input  logic        s0_valid,
  input  logic [2:0]  s0_beam,
  input  logic        s1_live,

  input  logic        s2_valid,
  input  logic [2:0]  s2_context,
  input  logic        s2_good,
  input  logic        s2_first,
  input  logic        s2_last,
  input  logic        s2_read,
  input  logic [11:0] s2_i,
  input  logic [11:0] s2_q,

  output logic        busy,
  output logic        s4_valid,
  output logic [2:0]  s4_context,
  output logic [CONTEXTS-1:0] s4_select,
  output logic        s4_read,
  output logic [2:0]  s10_context,
  output logic [2:0]  s11_context,
  output logic        s12_valid,
  output logic [CONTEXTS-1:0] s12_select,
  output logic        s12_good,
  output logic [11:0] s12_i,
  output logic [11:0] s12_q,
  output logic        s13_valid,
  output logic [2:0]  s13_context,
  output logic [CONTEXTS-1:0] s13_select,
  output logic        s13_good,
  output logic        s12_first,
  output logic        s13_last
);

  localparam int LAST = 13;

  logic [LAST:2]       valid;
  logic [LAST:2][2:0]  beam;
  logic [LAST:2]       good;
  logic [12:2]         first;
  logic [LAST:2]       last;
  logic [4:2]          read;
  logic [12:2][11:0]   obs_i;
  logic [12:2][11:0]   obs_q;
  logic [LAST:1]       check_valid;
  logic [LAST:1][2:0]  check_beam;

  assign valid[2]   = s2_valid;
  assign beam[2] = s2_context;
  assign good[2]    = s2_good;
  assign first[2]   = s2_first;
  assign last[2]    = s2_last;
  assign read[2]    = s2_read;
  assign obs_i[2]   = s2_i;
  assign obs_q[2]   = s2_q;

  // shift the tags
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid[LAST:3]   <= '0;
      beam[LAST:3] <= '0;
      good[LAST:3]    <= '0;
      first[12:3]     <= '0;
      last[LAST:3]    <= '0;
      read[4:3]       <= '0;
    end else begin
      valid[LAST:3]   <= valid[LAST-1:2];
      beam[LAST:3] <= beam[LAST-1:2];
      good[LAST:3]    <= good[LAST-1:2];
      first[12:3]     <= first[11:2];
      last[LAST:3]    <= last[LAST-1:2];
      read[4:3]       <= read[3:2];
    end
  end

  // decode the S4, S12 and S13 contexts a stage early for the context reads
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s4_select  <= '0;
      s12_select <= '0;
      s13_select <= '0;
    end else begin
      s4_select  <= CONTEXTS'(1) << beam[3];
      s12_select <= CONTEXTS'(1) << beam[11];
      s13_select <= CONTEXTS'(1) << beam[12];
    end
  end

  // carry the observed sample to S12
  for (genvar k = 3; k <= 12; k++) begin : g_obs
    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        obs_i[k] <= '0;
        obs_q[k] <= '0;
      end else begin
        obs_i[k] <= obs_i[k-1];
        obs_q[k] <= obs_q[k-1];
      end
    end
  end

  assign busy        = |valid[LAST:2];
  assign s4_valid    = valid[4];
  assign s4_context  = beam[4];
  assign s4_read     = read[4];
  assign s10_context = beam[10];
  assign s11_context = beam[11];
  assign s12_valid   = valid[12];
  assign s12_good    = good[12];
  assign s12_i       = obs_i[12];
  assign s12_q       = obs_q[12];
  assign s13_valid   = valid[LAST];
  assign s13_context = beam[LAST];
  assign s13_good    = good[LAST];
  assign s12_first   = first[12];
  assign s13_last    = last[LAST];

  // follow each input sample for the latency check; synthesis removes this
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_beam  <= '0;
    end else begin
      check_valid[1]      <= s0_valid;
      check_beam[1]       <= s0_beam;
      check_valid[2]      <= check_valid[1] & s1_live;
      check_beam[2]       <= check_beam[1];
      check_valid[LAST:3] <= check_valid[LAST-1:2];
      check_beam[LAST:3]  <= check_beam[LAST-1:2];
    end
  end

  // check that S13 holds the sample the input register held 13 cycles ago
  always @(posedge clk) begin
    assert (valid[LAST] == check_valid[LAST] && (!valid[LAST] || beam[LAST] == check_beam[LAST]))
      else $error("S13 does not hold the sample registered 13 cycles earlier");
  end

endmodule
