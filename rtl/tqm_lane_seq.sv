// Lane context sequencer, stages S0 and S1
module tqm_lane_seq
  import tqm_pkg::*;
(
  input  logic                       clk,
  input  logic                       gclk,
  input  logic [CONTEXTS-1:0]        cclk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // observed link
  input  logic                       obs_valid,
  input  logic                       obs_sof,
  input  logic [2:0]                 obs_beam,
  input  logic [11:0]                obs_i,
  input  logic [11:0]                obs_q,

  input  logic [CONTEXTS-1:0]        enable,
  input  logic [CONTEXTS-1:0]        enable_next,
  input  logic                       wake,

  // programmed settings
  input  logic [CONTEXTS-1:0][4:0]   prog_k,
  input  logic [CONTEXTS-1:0][15:0]  prog_gain,
  input  logic [CONTEXTS-1:0][7:0]   prog_delay,
  input  logic [CONTEXTS-1:0][4:0]   prog_kpp,
  input  logic [CONTEXTS-1:0][4:0]   prog_kip,
  input  logic [CONTEXTS-1:0][4:0]   prog_kpt,
  input  logic [CONTEXTS-1:0][4:0]   prog_kit,
  input  logic [CONTEXTS-1:0][15:0]  prog_aid,
  input  logic [CONTEXTS-1:0][4:0]   next_k,
  input  logic [CONTEXTS-1:0][15:0]  next_gain,
  input  logic [CONTEXTS-1:0][7:0]   next_delay,
  input  logic [CONTEXTS-1:0][4:0]   next_kpp,
  input  logic [CONTEXTS-1:0][4:0]   next_kip,
  input  logic [CONTEXTS-1:0][4:0]   next_kpt,
  input  logic [CONTEXTS-1:0][4:0]   next_kit,
  input  logic [CONTEXTS-1:0][15:0]  next_aid,

  // reference window, and the marks seen by the time S0 reaches S1
  input  logic [CONTEXTS-1:0]        ref_marked,
  input  logic [CONTEXTS-1:0][15:0]  ridx,
  input  logic [CONTEXTS-1:0][7:0]   rofs,
  input  logic [CONTEXTS-1:0][8:0]   fill,

  // loop fields, and the timing offset that S13 writes this cycle
  input  logic [CONTEXTS-1:0][31:0]  freq,
  input  logic [CONTEXTS-1:0][23:0]  rate,
  input  logic [CONTEXTS-1:0][31:0]  pofs,
  input  logic [CONTEXTS-1:0][31:0]  tofs,
  input  logic                       tofs_write,
  input  logic [2:0]                 tofs_context,
  input  logic [31:0]                tofs_step,
  input  logic                       tofs_up,

  output logic                       obs_drop,
  output logic                       s1_busy,

  // input register and S1 outcome, for the latency check
  output logic                       s0_valid,
  output logic [2:0]                 s0_beam,
  output logic                       s1_live,

  // context fields written at S1
  output logic [CONTEXTS-1:0]        obs_started,
  output logic [CONTEXTS-1:0][39:0]  tdrift,

  // active settings after this cycle, for reads one stage early
  output logic [CONTEXTS-1:0][4:0]   act_next_k,
  output logic [CONTEXTS-1:0][15:0]  act_next_gain,
  output logic [CONTEXTS-1:0][7:0]   act_next_delay,
  output logic [CONTEXTS-1:0][4:0]   act_next_kpp,
  output logic [CONTEXTS-1:0][4:0]   act_next_kip,
  output logic [CONTEXTS-1:0][4:0]   act_next_kpt,
  output logic [CONTEXTS-1:0][4:0]   act_next_kit,
  output logic [CONTEXTS-1:0][15:0]  act_next_aid,

  // tap read for the SRAM port
  output logic                       tap_read,
  output logic [2:0]                 tap_context,
  output logic [7:0]                 tap_addr,

  // sample in S2
  output logic                       s2_valid,
  output logic [2:0]                 s2_context,
  output logic                       s2_good,
  output logic                       s2_first,
  output logic                       s2_last,
  output logic                       s2_read,
  output logic [11:0]                s2_mu,
  output logic [17:0]                s2_angle,
  output logic [11:0]                s2_i,
  output logic [11:0]                s2_q
);

  logic [CONTEXTS-1:0][16:0] ocnt;
  logic [CONTEXTS-1:0][31:0] nco;
  logic [CONTEXTS-1:0][20:0] wcnt;
  logic [CONTEXTS-1:0][15:0] ctop;
  logic [CONTEXTS-1:0][2:0] ccnt;
  logic [CONTEXTS-1:0][4:0] act_k;
  logic [CONTEXTS-1:0][7:0] act_delay;

  // S0 registers
  logic        in_valid;
  logic        in_sof;
  logic [2:0]  in_beam;
  logic [CONTEXTS-1:0] in_select;
  logic                select_clk;
  logic [CONTEXTS-1:0] count_select;
  logic [CONTEXTS-1:0] drift_unselect;
  logic [CONTEXTS-1:0] offset_unselect;
  logic                same_beam;
  logic [11:0] in_i;
  logic [11:0] in_q;

  // S0 reads and position
  logic        in_take;
  logic [16:0] pre_ocnt;
  logic [39:0] pre_tdrift;
  logic [20:0] pre_wcnt;
  logic [7:0]  pre_act_delay;
  logic [7:0]  pre_prog_delay;
  logic [7:0]  pre_next_delay;
  logic [23:0] pre_rate;
  logic [31:0] pre_tofs;
  logic        pre_obs_started;
  logic        pre_ref_marked;
  logic        live_next;
  logic        behind;
  logic        forward;
  logic        pre_first;
  logic [7:0]  pre_delay;
  logic [32:0] tofs_sum;
  logic [30:0] tofs_sum_unused;
  logic [7:0]  wrap_top;
  logic [6:0][39:0] terms;
  logic [1:0][39:0] level1a;
  logic [1:0][39:0] level1b;
  logic [1:0][39:0] level2;
  logic [1:0][39:0] level3;
  logic [1:0][39:0] level4;
  logic [39:0] position;
  logic [11:0] position_unused;

  // S1 registers
  logic        s1_valid;
  logic        s1_live_q;
  logic [CONTEXTS-1:0] s1_select;
  logic [CONTEXTS-1:0] tap_select;
  logic [CONTEXTS-1:0] angle_unselect;
  logic [2:0]  s1_context;
  logic [15:0] s1_k;
  logic [11:0] s1_mu;
  logic [11:0] s1_i;
  logic [11:0] s1_q;

  // S1 reads
  logic [16:0] rd_ocnt;
  logic [39:0] rd_tdrift;
  logic [31:0] rd_nco;
  logic [20:0] rd_wcnt;
  logic [15:0] rd_ctop;
  logic [2:0]  rd_ccnt;
  logic [15:0] rd_ridx;
  logic [7:0]  rd_rofs;
  logic [8:0]  rd_fill;
  logic [31:0] rd_freq;
  logic [23:0] rd_rate;
  logic [31:0] rd_pofs;
  logic [4:0]  rd_act_k;
  logic [4:0]  rd_prog_k;

  // S1 decision
  logic        s1_first;
  logic        s1_last;
  logic [4:0]  s1_wk;
  logic [15:0] offset;
  logic        cached;
  logic        keep;
  logic        grow;
  logic [15:0] tap;
  logic [15:0] span_grow;
  logic [15:0] span_restart;
  logic [8:0]  limit;
  logic        in_window;
  logic [CONTEXTS-1:0] obs_started_next;
  logic [15:0] new_ctop;
  logic [2:0]  new_ccnt;
  logic [39:0] new_tdrift;
  logic [31:0] new_nco;
  logic [20:0] new_wcnt;
  logic [31:0] theta;
  logic [13:0] theta_unused;

  // S0: register the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_sof    <= 1'b0;
      in_beam   <= '0;
      in_select <= '0;
    end else begin
      in_valid  <= obs_valid;
      in_sof    <= obs_sof;
      in_beam   <= obs_beam;
      in_select <= CONTEXTS'(1) << obs_beam;
    end
  end

  // S0: decode the beam once more for each wide field group. The single
  // select drove about 170 loads a bit through a chain of eleven buffers
  // (4.6 ns after placement). Only a sample that is taken uses what the
  // copies read, so they load only for one that can be, from a gate at the
  // clock pin because a sample may arrive while the root gate is shut. The
  // copies differ in polarity or in the valid bit so that synthesis does
  // not merge them.
  tqm_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (obs_valid & wake),
    .test_enable (test_mode),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_select    <= '0;
      drift_unselect  <= '0;
      offset_unselect <= '0;
      same_beam       <= 1'b0;
    end else begin
      count_select    <= (CONTEXTS'(1) << obs_beam) & {CONTEXTS{obs_valid}};
      drift_unselect  <= ~(CONTEXTS'(1) << obs_beam);
      offset_unselect <= ~((CONTEXTS'(1) << obs_beam) & {CONTEXTS{obs_valid}});
      same_beam       <= obs_beam == in_beam;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_i <= '0;
      in_q <= '0;
    end else begin
      in_i <= obs_i;
      in_q <= obs_q;
    end
  end

  // add three words with one row of full adders
  function automatic logic [1:0][39:0] compress(input logic [39:0] a, input logic [39:0] b,
                                                input logic [39:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // S0: read the context of the incoming sample through its decoded beam
  always_comb begin
    in_take         = 1'b0;
    pre_ocnt        = '0;
    pre_tdrift      = '0;
    pre_wcnt        = '0;
    pre_act_delay   = '0;
    pre_prog_delay  = '0;
    pre_next_delay  = '0;
    pre_rate        = '0;
    pre_tofs        = '0;
    pre_obs_started = 1'b0;
    pre_ref_marked  = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      in_take         |= in_valid & in_select[c] & enable_next[c];
      pre_ocnt        |= {17{count_select[c]}} & ocnt[c];
      pre_tdrift      |= {40{~drift_unselect[c]}} & tdrift[c];
      pre_wcnt        |= {21{count_select[c]}} & wcnt[c];
      pre_act_delay   |= {8{in_select[c]}} & act_delay[c];
      pre_prog_delay  |= {8{in_select[c]}} & prog_delay[c];
      pre_next_delay  |= {8{in_select[c]}} & next_delay[c];
      pre_rate        |= {24{~offset_unselect[c]}} & rate[c];
      pre_tofs        |= {32{~offset_unselect[c]}} & tofs[c];
      pre_obs_started |= in_select[c] & obs_started_next[c];
      pre_ref_marked  |= in_select[c] & ref_marked[c];
    end
  end

  // S0: decide now whether S1 takes the sample, from the started flags that
  // S1 will read and a reference mark that R1 writes alongside it, so that
  // S1 starts from a flop
  assign live_next = in_take & (pre_obs_started | (pre_ref_marked & in_sof));

  // S0: apply the writes that S1 and S13 make this cycle, so the
  // position equals what S1 would compute from its own reads next cycle.
  // A live S1 holds the sample registered a cycle before this one, so the
  // test for the same beam is made a cycle early, at the input.
  assign behind    = s1_live & same_beam;
  assign forward   = tofs_write & (tofs_context == in_beam);
  assign pre_first = behind ? s1_last : (pre_wcnt == '0);

  always_comb begin
    pre_delay = pre_act_delay;
    if (behind && s1_first) begin
      pre_delay = pre_prog_delay;
    end
    if (pre_first) begin
      pre_delay = pre_next_delay;
    end
  end

  // S0: sum the position in carry-save form, the late delay last. The
  // forwarded timing offset wraps at 32 bits before it is sign-extended, so
  // its overflow corrects the top byte instead of a second carry chain.
  assign tofs_sum = 33'(signed'(pre_tofs)) + 33'(signed'(forward ? tofs_step : 32'd0)) + 33'(forward & tofs_up);

  assign tofs_sum_unused = tofs_sum[30:0];

  always_comb begin
    wrap_top = 8'hFF;
    if (!tofs_sum[32] && tofs_sum[31]) begin
      wrap_top = 8'hFE;
    end else if (tofs_sum[32] && !tofs_sum[31]) begin
      wrap_top = 8'h00;
    end
  end

  assign terms[0] = {pre_ocnt, 23'd0};
  assign terms[1] = pre_tdrift;
  assign terms[2] = {{8{pre_tofs[31]}}, pre_tofs};
  assign terms[3] = behind ? {{16{pre_rate[23]}}, pre_rate} : '0;
  assign terms[4] = forward ? {{8{tofs_step[31]}}, tofs_step} : '0;
  assign terms[5] = {15'd0, 1'b1, behind, 22'd0, forward & tofs_up};
  assign terms[6] = {wrap_top, ~pre_delay, 24'd0};

  assign level1a  = compress(terms[0], terms[1], terms[2]);
  assign level1b  = compress(terms[3], terms[4], terms[5]);
  assign level2   = compress(level1a[0], level1a[1], level1b[0]);
  assign level3   = compress(level2[0], level2[1], level1b[1]);
  assign level4   = compress(level3[0], level3[1], terms[6]);
  assign position = level4[0] + level4[1];

  assign position_unused = position[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_drop <= 1'b0;
    end else begin
      obs_drop <= in_valid & ~in_take;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid       <= 1'b0;
      s1_live_q      <= 1'b0;
      s1_context     <= '0;
      s1_select      <= '0;
      tap_select     <= '0;
      angle_unselect <= '0;
      s1_k           <= '0;
      s1_mu          <= '0;
      s1_i           <= '0;
      s1_q           <= '0;
    end else begin
      s1_valid       <= in_take;
      s1_live_q      <= live_next;
      s1_k           <= position[39:24];
      s1_mu          <= position[23:12];
      s1_context     <= in_beam;
      s1_select      <= in_select;
      tap_select     <= count_select;
      angle_unselect <= drift_unselect;
      s1_i           <= in_i;
      s1_q           <= in_q;
    end
  end

  assign s1_busy  = s1_valid;
  assign s0_valid = in_valid;
  assign s0_beam  = in_beam;

  // S1: read the context state through the decoded context, with a copy
  // of the decode each for the tap and window fields and for the angle
  // fields
  always_comb begin
    rd_ocnt   = '0;
    rd_tdrift = '0;
    rd_nco    = '0;
    rd_wcnt   = '0;
    rd_ctop   = '0;
    rd_ccnt   = '0;
    rd_ridx   = '0;
    rd_rofs   = '0;
    rd_fill   = '0;
    rd_freq   = '0;
    rd_rate   = '0;
    rd_pofs   = '0;
    rd_act_k  = '0;
    rd_prog_k = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      rd_ocnt   |= {17{s1_select[c]}} & ocnt[c];
      rd_tdrift |= {40{s1_select[c]}} & tdrift[c];
      rd_nco    |= {32{~angle_unselect[c]}} & nco[c];
      rd_wcnt   |= {21{tap_select[c]}} & wcnt[c];
      rd_ctop   |= {16{tap_select[c]}} & ctop[c];
      rd_ccnt   |= {3{tap_select[c]}} & ccnt[c];
      rd_ridx   |= {16{tap_select[c]}} & ridx[c];
      rd_rofs   |= {8{tap_select[c]}} & rofs[c];
      rd_fill   |= {9{tap_select[c]}} & fill[c];
      rd_freq   |= {32{~angle_unselect[c]}} & freq[c];
      rd_rate   |= {24{s1_select[c]}} & rate[c];
      rd_pofs   |= {32{~angle_unselect[c]}} & pofs[c];
      rd_act_k  |= {5{tap_select[c]}} & act_k[c];
      rd_prog_k |= {5{tap_select[c]}} & prog_k[c];
    end
  end

  // S1: take the sample once both marks are seen, as S0 decided
  assign s1_live  = s1_live_q;
  assign s1_first = rd_wcnt == '0;
  assign s1_wk    = s1_first ? rd_prog_k : rd_act_k;
  assign s1_last  = rd_wcnt == 21'((21'd1 << s1_wk) - 21'd1);
  assign new_wcnt = s1_last ? '0 : rd_wcnt + 21'd1;
  assign new_tdrift = rd_tdrift + {{16{rd_rate[23]}}, rd_rate};
  assign new_nco  = rd_nco + rd_freq;
  assign theta    = rd_nco + rd_pofs;
  assign theta_unused = theta[13:0];

  // S1: choose at most one tap read. The distance from ctop to the newest
  // tap needed (k + 2) is offset + 2,
  // and the window test and address are formed for both outcomes at once,
  // so the comparison only selects between them.
  assign offset = s1_k - rd_ctop;
  assign cached = rd_ccnt != '0;
  assign keep   = cached & (offset == 16'hFFFE);
  assign grow   = cached & ((offset == 16'hFFFF) | (offset <= 16'd2));
  assign tap    = grow ? rd_ctop + 16'd1 : s1_k - 16'd1;
  assign limit  = (rd_fill > 9'd252) ? 9'd252 : rd_fill;

  assign span_grow    = rd_ridx - rd_ctop - 16'd2;
  assign span_restart = rd_ridx - s1_k;
  assign in_window    = grow ? (span_grow < 16'(limit)) : (span_restart < 16'(limit));

  always_comb begin
    new_ctop = tap;
    new_ccnt = 3'd1;
    if (keep) begin
      new_ctop = rd_ctop;
      new_ccnt = rd_ccnt;
    end else if (grow) begin
      new_ccnt = (rd_ccnt == 3'd4) ? 3'd4 : rd_ccnt + 3'd1;
    end
    if (!keep && !in_window) begin
      new_ccnt = '0;
    end
  end

  assign tap_read    = s1_live & ~keep & in_window;
  assign tap_context = s1_context;
  assign tap_addr    = grow ? rd_rofs + rd_ctop[7:0] + 8'd1 : rd_rofs + s1_k[7:0] - 8'd1;

  // S1: write the fields of the sample's context
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic [4:0]   act_k_q;
    logic [15:0]  act_gain_q;
    logic [7:0]   act_delay_q;
    logic [4:0]   act_kpp_q;
    logic [4:0]   act_kip_q;
    logic [4:0]   act_kpt_q;
    logic [4:0]   act_kit_q;
    logic [15:0]  act_aid_q;
    logic         obs_started_q;
    logic [16:0]  ocnt_q;
    logic [39:0]  tdrift_q;
    logic [31:0]  nco_q;
    logic [20:0]  wcnt_q;
    logic [15:0]  ctop_q;
    logic [2:0]   ccnt_q;
    logic hit;
    logic copy;
    logic state_clk;
    assign hit  = s1_live & (s1_context == 3'(c)) & enable[c];
    assign copy = hit & s1_first;

    assign obs_started_next[c] = enable_next[c] & (obs_started_q | hit);

    always_comb begin
      act_next_k[c]     = act_k_q;
      act_next_gain[c]  = act_gain_q;
      act_next_delay[c] = act_delay_q;
      act_next_kpp[c]   = act_kpp_q;
      act_next_kip[c]   = act_kip_q;
      act_next_kpt[c]   = act_kpt_q;
      act_next_kit[c]   = act_kit_q;
      act_next_aid[c]   = act_aid_q;
      if (!enable_next[c]) begin
        act_next_k[c]     = next_k[c];
        act_next_gain[c]  = next_gain[c];
        act_next_delay[c] = next_delay[c];
        act_next_kpp[c]   = next_kpp[c];
        act_next_kip[c]   = next_kip[c];
        act_next_kpt[c]   = next_kpt[c];
        act_next_kit[c]   = next_kit[c];
        act_next_aid[c]   = next_aid[c];
      end else if (copy) begin
        act_next_k[c]     = prog_k[c];
        act_next_gain[c]  = prog_gain[c];
        act_next_delay[c] = prog_delay[c];
        act_next_kpp[c]   = prog_kpp[c];
        act_next_kip[c]   = prog_kip[c];
        act_next_kpt[c]   = prog_kpt[c];
        act_next_kit[c]   = prog_kit[c];
        act_next_aid[c]   = prog_aid[c];
      end
    end

    always_ff @(posedge cclk[c] or negedge rst_n) begin
      if (!rst_n) begin
        act_k_q     <= 5'd8;
        act_gain_q  <= 16'h9B78;
        act_delay_q <= '0;
        act_kpp_q   <= 5'd12;
        act_kip_q   <= 5'd16;
        act_kpt_q   <= 5'd24;
        act_kit_q   <= 5'd24;
        act_aid_q   <= '0;
      end else begin
        act_k_q     <= act_next_k[c];
        act_gain_q  <= act_next_gain[c];
        act_delay_q <= act_next_delay[c];
        act_kpp_q   <= act_next_kpp[c];
        act_kip_q   <= act_next_kip[c];
        act_kpt_q   <= act_next_kpt[c];
        act_kit_q   <= act_next_kit[c];
        act_aid_q   <= act_next_aid[c];
      end
    end

    // clock the sample state only when it loads
    tqm_clock_gate u_gate (
      .clk         (cclk[c]),
      .enable      (hit | ~enable_next[c]),
      .test_enable (test_mode),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        obs_started_q <= 1'b0;
        ocnt_q        <= '0;
        tdrift_q      <= '0;
        nco_q         <= '0;
        wcnt_q        <= '0;
        ctop_q        <= '0;
        ccnt_q        <= '0;
      end else if (!enable_next[c]) begin
        obs_started_q <= 1'b0;
        ocnt_q        <= '0;
        tdrift_q      <= '0;
        nco_q         <= '0;
        wcnt_q        <= '0;
        ctop_q        <= '0;
        ccnt_q        <= '0;
      end else begin
        obs_started_q <= 1'b1;
        ocnt_q        <= rd_ocnt + 17'd1;
        tdrift_q      <= new_tdrift;
        nco_q         <= new_nco;
        wcnt_q        <= new_wcnt;
        ctop_q        <= new_ctop;
        ccnt_q        <= new_ccnt;
      end
    end

    assign act_k[c] = act_k_q;
    assign act_delay[c] = act_delay_q;
    assign obs_started[c] = obs_started_q;
    assign ocnt[c] = ocnt_q;
    assign tdrift[c] = tdrift_q;
    assign nco[c] = nco_q;
    assign wcnt[c] = wcnt_q;
    assign ctop[c] = ctop_q;
    assign ccnt[c] = ccnt_q;
  end

  // S1: pass the sample to S2
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_context <= '0;
      s2_good    <= 1'b0;
      s2_first   <= 1'b0;
      s2_last    <= 1'b0;
      s2_read    <= 1'b0;
      s2_mu      <= '0;
      s2_angle   <= '0;
      s2_i       <= '0;
      s2_q       <= '0;
    end else begin
      s2_valid   <= s1_live;
      s2_context <= s1_context;
      s2_good    <= (new_ccnt == 3'd4) & (keep | (grow & (offset == 16'hFFFF)));
      s2_first   <= s1_first;
      s2_last    <= s1_last;
      s2_read    <= ~keep & in_window;
      s2_mu      <= s1_mu;
      s2_angle   <= theta[31:14];
      s2_i       <= s1_i;
      s2_q       <= s1_q;
    end
  end

endmodule
