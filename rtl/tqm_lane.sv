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

  localparam int C = CONTEXTS;

  // clocks
  logic                gclk;
  logic [C-1:0]        cclk;
  logic                root_enable;
  logic [C-1:0]        context_enable;
  logic                busy_q;

  // configuration
  logic                access_pending;
  logic [C-1:0]        write_hit;
  logic [C-1:0]        enable;
  logic [C-1:0]        enable_next;
  logic                wake;
  logic                read_valid;
  logic [6:0]          read_tag;
  logic [31:0]         read_data;
  logic                read_take;
  logic [C-1:0][4:0]   prog_k;
  logic [C-1:0][15:0]  prog_gain;
  logic [C-1:0][7:0]   prog_delay;
  logic [C-1:0][4:0]   prog_kpp;
  logic [C-1:0][4:0]   prog_kip;
  logic [C-1:0][4:0]   prog_kpt;
  logic [C-1:0][4:0]   prog_kit;
  logic [C-1:0][15:0]  prog_aid;
  logic [C-1:0][4:0]   next_k;
  logic [C-1:0][15:0]  next_gain;
  logic [C-1:0][7:0]   next_delay;
  logic [C-1:0][4:0]   next_kpp;
  logic [C-1:0][4:0]   next_kip;
  logic [C-1:0][4:0]   next_kpt;
  logic [C-1:0][4:0]   next_kit;
  logic [C-1:0][15:0]  next_aid;
  logic [C-1:0][31:0]  next_freq0;
  logic [C-1:0][23:0]  next_rate0;

  // reference side
  logic                ref_drop;
  logic                r1_busy;
  logic [C-1:0]        ref_started;
  logic [C-1:0]        ref_marked;
  logic [C-1:0][15:0]  ridx;
  logic [C-1:0][7:0]   rofs;
  logic [C-1:0][8:0]   fill;
  logic [2:0][31:0]    tap_data;

  // sequencer
  logic                obs_drop;
  logic                s1_busy;
  logic                s0_valid;
  logic [2:0]          s0_beam;
  logic                s1_live;
  logic [C-1:0]        obs_started;
  logic [C-1:0][39:0]  tdrift;
  logic [C-1:0][4:0]   act_next_k;
  logic [C-1:0][15:0]  act_next_gain;
  logic [C-1:0][7:0]   act_next_delay;
  logic [C-1:0][4:0]   act_next_kpp;
  logic [C-1:0][4:0]   act_next_kip;
  logic [C-1:0][4:0]   act_next_kpt;
  logic [C-1:0][4:0]   act_next_kit;
  logic [C-1:0][15:0]  act_next_aid;
  logic                tap_read;
  logic [2:0]          tap_context;
  logic [7:0]          tap_addr;
  logic                s2_valid;
  logic [2:0]          s2_context;
  logic                s2_good;
  logic                s2_first;
  logic                s2_last;
  logic                s2_read;
  logic [11:0]         s2_mu;
  logic [17:0]         s2_angle;
  logic [11:0]         s2_i;
  logic [11:0]         s2_q;

  // sample tags
  logic                track_busy;
  logic                s4_valid;
  logic [2:0]          s4_context;
  logic [C-1:0]        s4_select;
  logic                s4_read;
  logic [2:0]          s10_context;
  logic [2:0]          s11_context;
  logic                s12_valid;
  logic [C-1:0]        s12_select;
  logic                s12_good;
  logic [11:0]         s12_i;
  logic [11:0]         s12_q;
  logic                s13_valid;
  logic [2:0]          s13_context;
  logic [C-1:0]        s13_select;
  logic                s13_good;
  logic                s12_first;
  logic                s13_last;

  // datapath
  logic [3:0][31:0]    taps;
  logic signed [17:0]  y_i;
  logic signed [17:0]  y_q;
  logic signed [19:0]  r_i;
  logic signed [19:0]  r_q;
  logic signed [15:0]  pred_i;
  logic signed [15:0]  pred_q;
  logic                pred_i_positive;
  logic                pred_q_positive;

  // loops and records
  logic [C-1:0][31:0]  freq;
  logic [C-1:0][23:0]  rate;
  logic [C-1:0][31:0]  pofs;
  logic [C-1:0][31:0]  tofs;
  logic                tofs_write;
  logic [2:0]          tofs_context;
  logic [31:0]         tofs_step;
  logic                tofs_up;
  logic [3:0][33:0]    s13_err;
  logic [1:0][31:0]    s13_ref;
  logic [31:0]         s13_tofs;
  logic [C-1:0]        pending;
  logic [C-1:0][5:0][63:0] hold;
  logic [C-1:0]        release_hold;
  logic                s14_busy;
  logic                sender_busy;

  // tie scan off until it is stitched after synthesis
  logic                scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out    = '0;

  // A sample registered at a link's input can be taken next cycle only if
  // its context is enabled now or an arriving access enables it then.
  assign wake = (|enable_next) | cfg_valid;

  // open the root gate while anything is enabled, in flight or waiting
  assign root_enable = (|enable) | access_pending | s1_busy | r1_busy | track_busy
                     | s14_busy | read_valid | sender_busy;
  assign context_enable = enable | write_hit;

  tqm_lane_clocks u_clocks (
    .clk            (clk),
    .test_mode      (test_mode),
    .root_enable    (root_enable),
    .context_enable (context_enable),
    .gclk           (gclk),
    .cclk           (cclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= root_enable;
    end
  end

  assign busy = busy_q;

  tqm_lane_config u_config (
    .clk            (clk),
    .gclk           (gclk),
    .cclk           (cclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .obs_drop       (obs_drop),
    .ref_drop       (ref_drop),
    .obs_started    (obs_started),
    .ref_started    (ref_started),
    .read_take      (read_take),
    .read_valid     (read_valid),
    .read_tag       (read_tag),
    .read_data      (read_data),
    .access_pending (access_pending),
    .write_hit      (write_hit),
    .enable         (enable),
    .enable_next    (enable_next),
    .prog_k         (prog_k),
    .prog_gain      (prog_gain),
    .prog_delay     (prog_delay),
    .prog_kpp       (prog_kpp),
    .prog_kip       (prog_kip),
    .prog_kpt       (prog_kpt),
    .prog_kit       (prog_kit),
    .prog_aid       (prog_aid),
    .next_k         (next_k),
    .next_gain      (next_gain),
    .next_delay     (next_delay),
    .next_kpp       (next_kpp),
    .next_kip       (next_kip),
    .next_kpt       (next_kpt),
    .next_kit       (next_kit),
    .next_aid       (next_aid),
    .next_freq0     (next_freq0),
    .next_rate0     (next_rate0)
  );

  tqm_lane_refbuf u_refbuf (
    .clk              (clk),
    .gclk             (gclk),
    .cclk             (cclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .ref_valid        (ref_valid),
    .ref_sof          (ref_sof),
    .ref_beam         (ref_beam),
    .ref_i            (ref_i),
    .ref_q            (ref_q),
    .enable           (enable),
    .enable_next      (enable_next),
    .wake             (wake),
    .tap_read         (tap_read),
    .tap_context      (tap_context),
    .tap_addr         (tap_addr),
    .ref_drop         (ref_drop),
    .r1_busy          (r1_busy),
    .ref_started      (ref_started),
    .ref_marked       (ref_marked),
    .ridx             (ridx),
    .rofs             (rofs),
    .fill             (fill),
    .tap_data         (tap_data)
  );

  tqm_lane_seq u_seq (
    .clk              (clk),
    .gclk             (gclk),
    .cclk             (cclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .obs_valid        (obs_valid),
    .obs_sof          (obs_sof),
    .obs_beam         (obs_beam),
    .obs_i            (obs_i),
    .obs_q            (obs_q),
    .enable           (enable),
    .enable_next      (enable_next),
    .wake             (wake),
    .prog_k           (prog_k),
    .prog_gain        (prog_gain),
    .prog_delay       (prog_delay),
    .prog_kpp         (prog_kpp),
    .prog_kip         (prog_kip),
    .prog_kpt         (prog_kpt),
    .prog_kit         (prog_kit),
    .prog_aid         (prog_aid),
    .next_k           (next_k),
    .next_gain        (next_gain),
    .next_delay       (next_delay),
    .next_kpp         (next_kpp),
    .next_kip         (next_kip),
    .next_kpt         (next_kpt),
    .next_kit         (next_kit),
    .next_aid         (next_aid),
    .ref_marked       (ref_marked),
    .ridx             (ridx),
    .rofs             (rofs),
    .fill             (fill),
    .freq             (freq),
    .rate             (rate),
    .pofs             (pofs),
    .tofs             (tofs),
    .tofs_write       (tofs_write),
    .tofs_context     (tofs_context),
    .tofs_step        (tofs_step),
    .tofs_up          (tofs_up),
    .obs_drop         (obs_drop),
    .s1_busy          (s1_busy),
    .s0_valid         (s0_valid),
    .s0_beam          (s0_beam),
    .s1_live          (s1_live),
    .obs_started      (obs_started),
    .tdrift           (tdrift),
    .act_next_k       (act_next_k),
    .act_next_gain    (act_next_gain),
    .act_next_delay   (act_next_delay),
    .act_next_kpp     (act_next_kpp),
    .act_next_kip     (act_next_kip),
    .act_next_kpt     (act_next_kpt),
    .act_next_kit     (act_next_kit),
    .act_next_aid     (act_next_aid),
    .tap_read         (tap_read),
    .tap_context      (tap_context),
    .tap_addr         (tap_addr),
    .s2_valid         (s2_valid),
    .s2_context       (s2_context),
    .s2_good          (s2_good),
    .s2_first         (s2_first),
    .s2_last          (s2_last),
    .s2_read          (s2_read),
    .s2_mu            (s2_mu),
    .s2_angle         (s2_angle),
    .s2_i             (s2_i),
    .s2_q             (s2_q)
  );

  tqm_lane_track u_track (
    .clk         (clk),
    .gclk        (gclk),
    .rst_n       (rst_n),
    .s0_valid    (s0_valid),
    .s0_beam     (s0_beam),
    .s1_live     (s1_live),
    .s2_valid    (s2_valid),
    .s2_context  (s2_context),
    .s2_good     (s2_good),
    .s2_first    (s2_first),
    .s2_last     (s2_last),
    .s2_read     (s2_read),
    .s2_i        (s2_i),
    .s2_q        (s2_q),
    .busy        (track_busy),
    .s4_valid    (s4_valid),
    .s4_context  (s4_context),
    .s4_select   (s4_select),
    .s4_read     (s4_read),
    .s10_context (s10_context),
    .s11_context (s11_context),
    .s12_valid   (s12_valid),
    .s12_select  (s12_select),
    .s12_good    (s12_good),
    .s12_i       (s12_i),
    .s12_q       (s12_q),
    .s13_valid   (s13_valid),
    .s13_context (s13_context),
    .s13_select  (s13_select),
    .s13_good    (s13_good),
    .s12_first   (s12_first),
    .s13_last    (s13_last)
  );

  tqm_lane_cache u_cache (
    .cclk        (cclk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .enable      (enable),
    .s4_valid    (s4_valid),
    .s4_context  (s4_context),
    .s4_select   (s4_select),
    .s4_read     (s4_read),
    .tap_data    (tap_data),
    .taps        (taps)
  );

  tqm_lane_farrow u_farrow (
    .gclk  (gclk),
    .rst_n (rst_n),
    .s2_mu (s2_mu),
    .taps  (taps),
    .y_i   (y_i),
    .y_q   (y_q)
  );

  tqm_lane_rotator u_rotator (
    .gclk     (gclk),
    .rst_n    (rst_n),
    .s2_angle (s2_angle),
    .y_i      (y_i),
    .y_q      (y_q),
    .r_i      (r_i),
    .r_q      (r_q)
  );

  tqm_lane_gain u_gain (
    .gclk            (gclk),
    .rst_n           (rst_n),
    .s10_context     (s10_context),
    .act_next_gain   (act_next_gain),
    .r_i             (r_i),
    .r_q             (r_q),
    .pred_i          (pred_i),
    .pred_q          (pred_q),
    .pred_i_positive (pred_i_positive),
    .pred_q_positive (pred_q_positive)
  );

  tqm_lane_loops u_loops (
    .gclk            (gclk),
    .cclk            (cclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .enable          (enable),
    .enable_next     (enable_next),
    .next_freq0      (next_freq0),
    .next_rate0      (next_rate0),
    .s11_context     (s11_context),
    .act_next_kpp    (act_next_kpp),
    .act_next_kip    (act_next_kip),
    .act_next_kpt    (act_next_kpt),
    .act_next_kit    (act_next_kit),
    .act_next_aid    (act_next_aid),
    .s12_valid       (s12_valid),
    .s12_select      (s12_select),
    .s12_good        (s12_good),
    .s12_i           (s12_i),
    .s12_q           (s12_q),
    .pred_i          (pred_i),
    .pred_q          (pred_q),
    .pred_i_positive (pred_i_positive),
    .pred_q_positive (pred_q_positive),
    .s13_valid       (s13_valid),
    .s13_context     (s13_context),
    .s13_select      (s13_select),
    .s13_good        (s13_good),
    .freq            (freq),
    .rate            (rate),
    .pofs            (pofs),
    .tofs            (tofs),
    .tofs_write      (tofs_write),
    .tofs_context    (tofs_context),
    .tofs_step       (tofs_step),
    .tofs_up         (tofs_up),
    .s13_err         (s13_err),
    .s13_ref         (s13_ref),
    .s13_tofs        (s13_tofs)
  );

  tqm_lane_accum u_accum (
    .gclk           (gclk),
    .cclk           (cclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .enable_next    (enable_next),
    .s12_select     (s12_select),
    .act_next_k     (act_next_k),
    .act_next_delay (act_next_delay),
    .s13_valid      (s13_valid),
    .s13_context    (s13_context),
    .s13_select     (s13_select),
    .s13_good       (s13_good),
    .s12_valid      (s12_valid),
    .s12_first      (s12_first),
    .s13_last       (s13_last),
    .s13_err        (s13_err),
    .s13_ref        (s13_ref),
    .s13_tofs       (s13_tofs),
    .tdrift         (tdrift),
    .freq           (freq),
    .rate           (rate),
    .pofs           (pofs),
    .release_hold   (release_hold),
    .pending        (pending),
    .hold           (hold),
    .s14_busy       (s14_busy)
  );

  tqm_lane_sender u_sender (
    .clk          (clk),
    .gclk         (gclk),
    .rst_n        (rst_n),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .read_data    (read_data),
    .read_take    (read_take),
    .pending      (pending),
    .hold         (hold),
    .release_hold (release_hold),
    .rsp_credit   (rsp_credit),
    .rsp_valid    (rsp_valid),
    .rsp_kind     (rsp_kind),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .busy         (sender_busy)
  );

endmodule
