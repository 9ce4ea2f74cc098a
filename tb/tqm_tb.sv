// Transmit quality monitor testbench

`timescale 1ns/1ps
module tqm_tb;

  // case file limits
  localparam int PROG_MAX  = 16384;
  localparam int SCHED_MAX = 262144;
  localparam int EVENT_MAX = 4096;
  localparam int OBS_MAX   = 524288;
  localparam int REF_MAX   = 131072;
  localparam int REC_MAX   = 1024;
  localparam int SLOTS     = 32;

  localparam logic [15:0] CASE_MAGIC = 16'h7A4D;

  // program operations
  localparam logic [7:0] OP_END     = 8'h00;
  localparam logic [7:0] OP_HEAD    = 8'h01;
  localparam logic [7:0] OP_WRITE   = 8'h02;
  localparam logic [7:0] OP_READ    = 8'h03;
  localparam logic [7:0] OP_READ2   = 8'h04;
  localparam logic [7:0] OP_RESET   = 8'h05;
  localparam logic [7:0] OP_RDREC   = 8'h06;
  localparam logic [7:0] OP_WAITREC = 8'h07;
  localparam logic [7:0] OP_IRQ     = 8'h08;
  localparam logic [7:0] OP_NREC    = 8'h09;
  localparam logic [7:0] OP_FIGURE  = 8'h0A;
  localparam logic [7:0] OP_INFO    = 8'h0B;
  localparam logic [7:0] OP_SEQCHK  = 8'h0C;
  localparam logic [7:0] OP_SWEEP   = 8'h0D;
  localparam logic [7:0] OP_STEP    = 8'h0E;
  localparam logic [7:0] OP_POLL    = 8'h0F;
  localparam logic [7:0] OP_FILL    = 8'h10;
  localparam logic [7:0] OP_CUT     = 8'h11;
  localparam logic [7:0] OP_PENDING = 8'h12;
  localparam logic [7:0] OP_RELEASE = 8'h13;
  localparam logic [7:0] OP_REVREC  = 8'h14;
  localparam logic [7:0] OP_REVSUM  = 8'h15;

  localparam int APB_TIMEOUT = 400;
  localparam int MAX_FAILS   = 40;
  localparam int MAX_WORDS   = 12;

  // quiet window at the end of the idle run
  localparam int QUIET_SETTLE = 64;
  localparam int QUIET_CYCLES = 4000;

  // design under test
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic        obs_valid [4];
  logic        obs_sof   [4];
  logic [2:0]  obs_beam  [4];
  logic [11:0] obs_i     [4];
  logic [11:0] obs_q     [4];
  logic        ref_valid [4];
  logic        ref_sof   [4];
  logic [2:0]  ref_beam  [4];
  logic [15:0] ref_i     [4];
  logic [15:0] ref_q     [4];

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        res_valid;
  logic [4:0]  res_beam;
  logic [2:0]  res_word;
  logic [63:0] res_data;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  tqm_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .obs0_valid  (obs_valid[0]), .obs0_sof (obs_sof[0]), .obs0_beam (obs_beam[0]), .obs0_i (obs_i[0]), .obs0_q (obs_q[0]),
    .obs1_valid  (obs_valid[1]), .obs1_sof (obs_sof[1]), .obs1_beam (obs_beam[1]), .obs1_i (obs_i[1]), .obs1_q (obs_q[1]),
    .obs2_valid  (obs_valid[2]), .obs2_sof (obs_sof[2]), .obs2_beam (obs_beam[2]), .obs2_i (obs_i[2]), .obs2_q (obs_q[2]),
    .obs3_valid  (obs_valid[3]), .obs3_sof (obs_sof[3]), .obs3_beam (obs_beam[3]), .obs3_i (obs_i[3]), .obs3_q (obs_q[3]),
    .ref0_valid  (ref_valid[0]), .ref0_sof (ref_sof[0]), .ref0_beam (ref_beam[0]), .ref0_i (ref_i[0]), .ref0_q (ref_q[0]),
    .ref1_valid  (ref_valid[1]), .ref1_sof (ref_sof[1]), .ref1_beam (ref_beam[1]), .ref1_i (ref_i[1]), .ref1_q (ref_q[1]),
    .ref2_valid  (ref_valid[2]), .ref2_sof (ref_sof[2]), .ref2_beam (ref_beam[2]), .ref2_i (ref_i[2]), .ref2_q (ref_q[2]),
    .ref3_valid  (ref_valid[3]), .ref3_sof (ref_sof[3]), .ref3_beam (ref_beam[3]), .ref3_i (ref_i[3]), .ref3_q (ref_q[3]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .res_valid   (res_valid),
    .res_beam    (res_beam),
    .res_word    (res_word),
    .res_data    (res_data),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // case contents
  logic [159:0] prog      [PROG_MAX];
  logic [47:0]  sched     [SCHED_MAX];
  logic [63:0]  events    [EVENT_MAX];
  logic [23:0]  obs_table [OBS_MAX];
  logic [31:0]  ref_table [REF_MAX];
  logic [63:0]  rec_table [REC_MAX * 7];

  string       test_name;
  string       case_dir;
  int          seed;
  real         period_ns;
  int unsigned sched_base;
  int unsigned sched_len;
  int          rec_count;
  int unsigned end_cycle;
  bit          loaded = 1'b0;
  bit          finished = 1'b0;
  bit          quiet = 1'b0;

  // run state
  int unsigned cycle = 0;
  int          fails = 0;
  int          printed = 0;
  bit          judging;
  bit          irq_low_required;
  int unsigned rst_assert_cycle;
  int unsigned rst_release_cycle;
  bit          core_reset_pin;

  // expected records by slot
  int          slot_expected [SLOTS];
  int          slot_list     [SLOTS][REC_MAX];
  int          slot_next     [SLOTS];
  int          slot_word     [SLOTS];
  int          slot_last     [SLOTS];
  int unsigned slot_done     [SLOTS];
  int          words_checked;
  int          word_fails = 0;

  // stream pointers, one per lane and beam tag
  int          obs_ptr [SLOTS];
  int          ref_ptr [SLOTS];
  int          event_next;

  // filler samples for drop counting
  bit          fill_on   [4];
  int unsigned fill_count [4];
  int unsigned fill_at_reset [4];

  // APB master state
  bit          apb_abort;
  bit          apb_hung;
  int          apb_last_edges;
  bit          apb_last_write_err;
  logic [31:0] apb_latch;
  logic [31:0] seq_word0_high;
  logic [31:0] seq_word5_high;

  // records read last word first
  int          reversed_accepted;
  int          reversed_rejected;
  int unsigned reversed_length;

  task automatic fail(input string message);
    if (finished) return;
    fails++;
    printed++;
    if (printed <= MAX_FAILS) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [15:0] lane_addr(input int lane, input int reg_addr);
    return 16'h1000 + 16'(lane * 16'h200) + 16'(reg_addr * 4);
  endfunction

  // clocks
  initial begin
    realtime high_ns;
    realtime low_ns;
    clk = 1'b0;
    period_ns = 8.695;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // pclk runs at 20 ns with an odd phase so that the crossings see every alignment
  initial begin
    pclk = 1'b0;
    #(7.0711);
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  // watchdog
  initial begin
    wait (loaded);
    while (cycle < end_cycle + 60000) @(posedge clk);
    fail($sformatf("watchdog expired, program at cycle limit %0d", end_cycle + 60000));
    finish_run();
  end

  // drive lane samples from the schedule
  initial begin
    logic [11:0] code;
    int slot;
    logic [23:0] obs_word;
    logic [31:0] ref_word;
    for (int lane = 0; lane < 4; lane++) begin
      obs_valid[lane] = 1'b0; obs_sof[lane] = 1'b0; obs_beam[lane] = '0; obs_i[lane] = '0; obs_q[lane] = '0;
      ref_valid[lane] = 1'b0; ref_sof[lane] = 1'b0; ref_beam[lane] = '0; ref_i[lane] = '0; ref_q[lane] = '0;
    end
    wait (loaded);
    forever begin
      @(posedge clk);
      #1.0;

      // apply pointer events due at this cycle
      while (event_next < EVENT_MAX && events[event_next][63:32] != 32'hFFFF_FFFF
             && events[event_next][63:32] <= cycle) begin
        if (events[event_next][63:32] != cycle)
          fail($sformatf("stream event %0d for cycle %0d was missed", event_next, events[event_next][63:32]));
        slot = int'(events[event_next][28:24]);
        if (events[event_next][31]) ref_ptr[slot] = int'(events[event_next][23:0]);
        else                        obs_ptr[slot] = int'(events[event_next][23:0]);
        event_next++;
      end

      for (int lane = 0; lane < 4; lane++) begin
        code = (cycle >= sched_base && cycle < sched_len) ? sched[cycle - sched_base][12 * lane +: 12] : 12'h0;

        if (code[3]) begin
          slot = lane * 8 + code[2:0];
          obs_word = obs_table[obs_ptr[slot] % OBS_MAX];
          obs_ptr[slot]++;
          obs_valid[lane] = 1'b1;
          obs_beam[lane]  = code[2:0];
          obs_sof[lane]   = code[8];
          obs_i[lane]     = obs_word[11:0];
          obs_q[lane]     = obs_word[23:12];
        end else if (fill_on[lane]) begin
          obs_valid[lane] = 1'b1;
          obs_beam[lane]  = 3'd7;
          obs_sof[lane]   = 1'b0;
          obs_i[lane]     = 12'(cycle);
          obs_q[lane]     = ~12'(cycle);
          fill_count[lane]++;
        end else begin
          obs_valid[lane] = 1'b0;
          obs_sof[lane]   = 1'b0;
        end

        if (code[7]) begin
          slot = lane * 8 + code[6:4];
          ref_word = ref_table[ref_ptr[slot] % REF_MAX];
          ref_ptr[slot]++;
          ref_valid[lane] = 1'b1;
          ref_beam[lane]  = code[6:4];
          ref_sof[lane]   = code[9];
          ref_i[lane]     = ref_word[15:0];
          ref_q[lane]     = ref_word[31:16];
        end else begin
          ref_valid[lane] = 1'b0;
          ref_sof[lane]   = 1'b0;
        end
      end
    end
  end

  // check every record word on the results stream
  task automatic take_word(input int slot, input int word, input logic [63:0] data);
    int record;
    logic [63:0] expected;
    if (slot_next[slot] >= slot_expected[slot]) begin
      fail($sformatf("extra record word: slot %0d word %0d data %016h", slot, word, data));
      return;
    end
    record = slot_list[slot][slot_next[slot]];
    if (word != slot_word[slot]) begin
      fail($sformatf("slot %0d record %0d: word %0d arrived, word %0d expected", slot, slot_next[slot], word, slot_word[slot]));
      return;
    end
    expected = rec_table[record * 7 + 1 + word];
    words_checked++;
    if (data !== expected) word_fails++;
    if (data !== expected && word_fails > MAX_WORDS) fails++;
    else if (data !== expected)
      fail($sformatf("slot %0d seq %0d word %0d: expected %016h got %016h", slot,
                     rec_table[record * 7 + 1][63:48], word, expected, data));
    if (word == 5) begin
      slot_done[slot] = cycle;
      slot_word[slot] = 0;
      slot_last[slot] = record;
      slot_next[slot]++;
    end else begin
      slot_word[slot] = word + 1;
    end
  endtask

  always @(negedge clk) begin
    if (judging) begin
      if (!rst_n && (res_valid !== 1'b0 || irq !== 1'b0))
        fail($sformatf("res_valid %b irq %b while rst_n is low", res_valid, irq));
      if (res_valid === 1'b1) take_word(int'(res_beam), int'(res_word), res_data);
      else if (res_valid !== 1'b0) fail("res_valid is unknown");
      if (irq_low_required && irq !== 1'b0) fail("irq asserted");
      if (scan_out !== '0) fail($sformatf("scan_out is %018h in function mode", scan_out));
    end
  end

  // APB master
  task automatic apb_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output bit done);
    int waited;
    int edges;
    done  = 1'b0;
    rdata = '0;
    err   = 1'b0;
    @(posedge pclk);
    #1.0;
    if (apb_abort) return;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = write ? wdata : 32'h0;
    @(posedge pclk);
    #1.0;
    if (apb_abort) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    edges  = 1;
    forever begin
      @(negedge pclk);
      if (apb_abort) break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err   = apb_pslverr;
        done  = 1'b1;
        break;
      end
      if (apb_pready !== 1'b0) fail("apb_pready is unknown");
      waited++;
      if (waited > APB_TIMEOUT) begin
        // later deadlines follow from this failure, so they are not reported
        apb_hung = 1'b1;
        if (write) fail($sformatf("APB write of %04h never completed", addr));
        else fail($sformatf("APB read of %04h never completed", addr));
        break;
      end
      @(posedge pclk);
      edges++;
    end
    if (done) begin
      @(posedge pclk);
      #1.0;
      edges++;
      apb_last_edges = edges;
    end
    if (!apb_abort) apb_idle();
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, output logic err);
    logic [31:0] unused;
    bit done;
    apb_access(1'b1, addr, data, unused, err, done);
    if (!done && !apb_abort) err = 1'b1;
    apb_last_write_err = err;
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data, output logic err);
    bit done;
    apb_access(1'b0, addr, 32'h0, data, err, done);
    if (!done && !apb_abort) err = 1'b1;
    if (done && !err && addr >= 16'h4000 && addr < 16'h8000 && !addr[2]) apb_latch = data;
  endtask

  // reset pins
  task automatic reset_assert(input logic [7:0] which);
    for (int lane = 0; lane < 4; lane++) fill_at_reset[lane] = fill_count[lane];
    if (which[0]) begin
      rst_n = 1'b0;
      core_reset_pin = 1'b1;
      rst_assert_cycle = cycle;
    end
    if (which[1]) begin
      presetn   = 1'b0;
      apb_abort = 1'b1;
      apb_idle();
    end
  endtask

  task automatic reset_release(input logic [7:0] which);
    if (which[0]) begin
      rst_n = 1'b1;
      core_reset_pin = 1'b0;
      rst_release_cycle = cycle;
      for (int slot = 0; slot < SLOTS; slot++)
        if (slot_word[slot] != 0)
          fail($sformatf("slot %0d record cut by the core reset after word %0d", slot, slot_word[slot] - 1));
    end
    if (which[1]) begin
      presetn   = 1'b1;
      apb_abort = 1'b0;
    end
  endtask

  // load the case and count expected records per slot
  task automatic load_case();
    int slot;
    for (int n = 0; n < PROG_MAX; n++) prog[n] = '0;
    for (int n = 0; n < EVENT_MAX; n++) events[n] = '1;
    for (int n = 0; n < SCHED_MAX; n++) sched[n] = '0;
    for (int n = 0; n < OBS_MAX; n++) obs_table[n] = '0;
    for (int n = 0; n < REF_MAX; n++) ref_table[n] = '0;
    for (int n = 0; n < REC_MAX * 7; n++) rec_table[n] = '0;

    $readmemh({case_dir, "/prog.hex"}, prog);
    $readmemh({case_dir, "/sched.hex"}, sched);
    $readmemh({case_dir, "/events.hex"}, events);
    $readmemh({case_dir, "/obs.hex"}, obs_table);
    $readmemh({case_dir, "/ref.hex"}, ref_table);
    $readmemh({case_dir, "/records.hex"}, rec_table);

    if (prog[0][95:88] != OP_HEAD || prog[0][79:64] != CASE_MAGIC) begin
      fail($sformatf("%s/prog.hex has no valid header", case_dir));
      finish_run();
    end
    sched_base = prog[0][127:96];
    sched_len = prog[0][63:32];
    rec_count = int'(prog[0][31:0]);
    if (sched_len - sched_base > SCHED_MAX || rec_count > REC_MAX) begin
      fail("case exceeds the testbench limits");
      finish_run();
    end

    end_cycle = sched_len;
    for (int n = 1; n < PROG_MAX; n++) begin
      if (prog[n][127:96] > end_cycle) end_cycle = prog[n][127:96];
      if (prog[n][95:88] == OP_END) break;
    end

    for (int s = 0; s < SLOTS; s++) begin
      slot_expected[s] = 0;
      slot_next[s]     = 0;
      slot_word[s]     = 0;
      slot_last[s]     = -1;
      slot_done[s]     = 0;
      obs_ptr[s]       = 0;
      ref_ptr[s]       = 0;
    end
    for (int r = 0; r < rec_count; r++) begin
      if (rec_table[r * 7][63:48] != 16'h5EC0) begin
        fail($sformatf("record %0d has no valid header", r));
        finish_run();
      end
      slot = int'(rec_table[r * 7][36:32]);
      slot_list[slot][slot_expected[slot]] = r;
      slot_expected[slot]++;
    end
    $display("case %s: %0d schedule cycles, %0d records, end at cycle %0d", case_dir, sched_len, rec_count, end_cycle);
  endtask

  // print the verdict last and stop every other process from printing
  task automatic finish_run();
    if (finished) wait (1'b0);
    finished = 1'b1;
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", fails);
    $finish;
    wait (1'b0);
  endtask

  // final checks once the program has ended
  task automatic final_checks();
    int missing;
    missing = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_next[s] != slot_expected[s] || slot_word[s] != 0) begin
        fail($sformatf("slot %0d: %0d of %0d records arrived, next word %0d", s, slot_next[s], slot_expected[s], slot_word[s]));
        missing++;
      end
    end
    $display("records: %0d expected, %0d words compared, %0d words wrong, %0d slots incomplete",
             rec_count, words_checked, word_fails, missing);
  endtask

  // Disable every context of every lane and leave the lanes alone until the
  // run ends, with no sample, access or record. The idle power is measured
  // over this window, so it is marked by two FIGURE lines and by quiet.
  task automatic quiet_window();
    logic [31:0] rdata;
    logic        err;
    int          contexts;

    // disable every context
    apb_read(lane_addr(0, 7 * 16 + 1), rdata, err);
    contexts = int'(rdata[3:0]);
    if (err || contexts < 1 || contexts > 7) begin
      fail($sformatf("lane 0 INFO reads %08h err %b before the quiet window", rdata, err));
      contexts = 7;
    end
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < contexts; c++) begin
        apb_write(lane_addr(lane, c * 16), 32'h0, err);
        if (err) fail($sformatf("disable of lane %0d context %0d failed", lane, c));
      end

    // check that every context is disabled
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < contexts; c++) begin
        apb_read(lane_addr(lane, c * 16), rdata, err);
        if (err || rdata[2:0] !== 3'd0)
          fail($sformatf("lane %0d context %0d CTRL reads %08h err %b before the quiet window", lane, c, rdata, err));
      end

    // settle, then hold every input still
    irq_low_required = 1'b1;
    repeat (QUIET_SETTLE) @(posedge clk);
    quiet = 1'b1;
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    repeat (QUIET_CYCLES) @(posedge clk);
    $display("quiet window of %0d cycles with %0d contexts of every lane disabled", QUIET_CYCLES, contexts);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
  endtask

  // a write with a reset asserted at one of its pclk edges
  task automatic cut_write(input logic [7:0] which, input logic [15:0] addr, input logic [31:0] data,
                           input int edge_index, input realtime length_ns, output int unsigned assert_cycle);
    logic [31:0] unused;
    logic err;
    bit done;
    fork
      apb_access(1'b1, addr, data, unused, err, done);
      begin
        @(posedge pclk);
        for (int e = 0; e < edge_index; e++) @(posedge pclk);
        #3.0;
        reset_assert(which);
        assert_cycle = cycle;
        #(length_ns);
        reset_release(which);
      end
    join
  endtask

  // Release the core reset with one dropped sample per cycle on a lane. The two-flop
  // synchronizer holds the core through the first two clk edges after the release, so
  // exactly the samples of the later edges are counted.
  task automatic release_count(input int lane, input int hold_cycles, input int sample_cycles);
    logic [31:0] rdata;
    logic err;
    int unsigned at_release;
    int unsigned driven;

    fill_on[lane] = 1'b1;
    @(posedge clk);
    #2.0;
    reset_assert(8'h01);
    repeat (hold_cycles) @(posedge clk);
    #2.0;
    reset_release(8'h01);
    at_release = fill_count[lane];
    repeat (sample_cycles) @(posedge clk);
    #2.0;
    fill_on[lane] = 1'b0;
    driven = fill_count[lane] - at_release;
    repeat (40) @(posedge clk);

    apb_read(lane_addr(lane, 7 * 16), rdata, err);
    if (err || rdata !== 32'(driven - 1))
      fail($sformatf("lane %0d DROPS reads %0d err %b after the core reset, %0d of %0d samples expected",
                     lane, rdata, err, driven - 1, driven));
    else $display("lane %0d counted %0d of the %0d samples after the core reset", lane, rdata, driven);
  endtask

  // loop a reset over every pclk cycle of one write
  task automatic sweep(input logic [7:0] mode, input logic [15:0] addr, input logic [31:0] reset_value,
                       input realtime length_ns);
    logic [31:0] rdata;
    logic [31:0] previous;
    logic [31:0] cut_value;
    logic [31:0] after_value;
    logic err;
    int transfer_edges;
    int unsigned assert_cycle;
    int unsigned read_start;
    int unsigned fill_at_assert;
    int unsigned fill_at_read;
    int unsigned fill_at_clear;
    int unsigned fill_at_read_end;
    logic [7:0] which;

    which = mode & 8'h03;

    // measure one write
    apb_read(addr, previous, err);
    if (err) fail($sformatf("sweep: read of %04h failed", addr));
    apb_write(addr, mode[4] ? 32'h0 : previous, err);
    if (err) fail($sformatf("sweep: write of %04h failed", addr));
    transfer_edges = apb_last_edges;
    $display("sweep mode %0h on %04h: a transfer takes %0d pclk edges", mode, addr, transfer_edges);

    for (int e = 0; e <= transfer_edges; e++) begin
      cut_value   = mode[4] ? 32'h0 : ((reset_value ^ 32'h0000_5A00) + 32'(e));
      after_value = (reset_value ^ 32'h0000_A500) + 32'(e);

      if (mode[4]) begin
        // clear once normally so the count has a known start
        fill_at_clear = fill_count[addr[10:9]];
        apb_write(addr, 32'h0, err);
        if (err) fail("sweep: DROPS clear failed");
      end

      cut_write(which, addr, cut_value, e, length_ns, assert_cycle);
      fill_at_assert = fill_at_reset[addr[10:9]];

      // first access right after the release
      read_start = cycle;
      fill_at_read = fill_count[addr[10:9]];
      apb_read(addr, rdata, err);
      fill_at_read_end = fill_count[addr[10:9]];

      if (mode[4]) begin
        if (err) fail($sformatf("sweep edge %0d: DROPS read after presetn failed", e));
        // the cut clear may be lost or done once before the release, never after it
        else if (rdata + 32'd48 < fill_at_read - fill_at_assert)
          fail($sformatf("sweep edge %0d: DROPS %0d is below the %0d drops since the reset, so the cut clear came late",
                         e, rdata, fill_at_read - fill_at_assert));
        else if (rdata > fill_at_read_end - fill_at_clear + 32'd48)
          fail($sformatf("sweep edge %0d: DROPS %0d exceeds the %0d drops since the last clear", e, rdata,
                         fill_at_read_end - fill_at_clear));
      end else if (which[0]) begin
        if (!err && rdata !== reset_value)
          fail($sformatf("sweep edge %0d: register %04h reads %08h after the core reset, reset value %08h",
                         e, addr, rdata, reset_value));
        apb_read(addr, rdata, err);
        if (err || rdata !== reset_value)
          fail($sformatf("sweep edge %0d: register %04h reads %08h err %b, reset value %08h", e, addr, rdata, err, reset_value));
        previous = reset_value;
      end else begin
        if (err) fail($sformatf("sweep edge %0d: first read after presetn failed", e));
        else if (rdata !== previous && rdata !== cut_value)
          fail($sformatf("sweep edge %0d: register %04h reads %08h, neither %08h nor %08h", e, addr, rdata, previous, cut_value));
      end

      if (!mode[4]) begin
        // a late copy of the cut write would overwrite this one
        apb_write(addr, after_value, err);
        if (err) fail($sformatf("sweep edge %0d: write after the reset failed", e));
        repeat (40) @(posedge clk);
        apb_read(addr, rdata, err);
        if (err || rdata !== after_value)
          fail($sformatf("sweep edge %0d: register %04h reads %08h, %08h written after the reset", e, addr, rdata, after_value));
        previous = after_value;
      end
    end
  endtask

  // Read a record last word first and word 0 last, and accept it only when the
  // sequence counts of both words agree. An accepted record must equal one record
  // of the model, and every word read must be that word of some model record.
  task automatic read_reversed(input int slot);
    logic [63:0] words [6];
    logic [31:0] low;
    logic [31:0] high;
    logic        err;
    int          matched;
    bit          found;
    bit          same;
    int unsigned first_cycle;

    first_cycle = cycle;
    for (int word = 5; word >= 0; word--) begin
      apb_read(16'h4000 + 16'(slot * 64 + word * 8), low, err);
      if (word == 0) reversed_length = cycle - first_cycle;
      if (err) fail($sformatf("reversed read of slot %0d word %0d low half failed", slot, word));
      apb_read(16'h4000 + 16'(slot * 64 + word * 8 + 4), high, err);
      if (err) fail($sformatf("reversed read of slot %0d word %0d high half failed", slot, word));
      words[word] = {high, low};
    end

    // every word comes whole from one record
    for (int word = 0; word < 6; word++) begin
      found = 1'b0;
      for (int n = 0; n < slot_expected[slot]; n++)
        if (rec_table[slot_list[slot][n] * 7 + 1 + word] === words[word]) found = 1'b1;
      if (!found)
        fail($sformatf("reversed read of slot %0d: word %0d reads %016h, which no record of the slot holds",
                       slot, word, words[word]));
    end

    matched = -1;
    for (int n = 0; n < slot_expected[slot]; n++) begin
      same = 1'b1;
      for (int word = 0; word < 6; word++)
        if (rec_table[slot_list[slot][n] * 7 + 1 + word] !== words[word]) same = 1'b0;
      if (same) matched = n;
    end

    if (words[0][63:48] == words[5][63:48]) begin
      reversed_accepted++;
      if (matched < 0)
        fail($sformatf("reversed read of slot %0d from cycle %0d accepted a torn record, sequence %0d",
                       slot, first_cycle, words[0][63:48]));
      else $display("reversed read of slot %0d from cycle %0d: sequence %0d accepted", slot, first_cycle,
                    words[0][63:48]);
    end else begin
      reversed_rejected++;
      if (matched >= 0) fail($sformatf("reversed read of slot %0d: a whole record with two sequence counts", slot));
      $display("reversed read of slot %0d from cycle %0d: sequence %0d in word 5 and %0d in word 0, rejected",
               slot, first_cycle, words[5][63:48], words[0][63:48]);
    end
  endtask

  // program interpreter
  initial begin
    logic [159:0] line;
    int unsigned  deadline;
    int unsigned  cut_cycle;
    logic [7:0]   op;
    logic [7:0]   arg;
    logic [15:0]  addr;
    logic [31:0]  data;
    logic [31:0]  aux;
    int unsigned  at;
    logic [31:0]  rdata;
    logic         err;
    int           pc;
    int           record;
    int           count;
    int           waited;
    int           slot;
    int           word;
    logic [63:0]  expected;
    real          rate;
    real          lowest;
    int           lane_samples [4];

    rst_n = 1'b1;
    presetn = 1'b1;
    core_reset_pin = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_idle();
    apb_abort = 1'b0;
    apb_hung = 1'b0;
    apb_last_edges = 0;
    apb_last_write_err = 1'b0;
    apb_latch = '0;
    seq_word0_high = '0;
    seq_word5_high = '0;
    reversed_accepted = 0;
    reversed_rejected = 0;
    reversed_length = 300;
    fails = 0;
    judging = 1'b0;
    irq_low_required = 1'b0;
    words_checked = 0;
    event_next = 0;
    rst_assert_cycle = 0;
    rst_release_cycle = 0;
    for (int lane = 0; lane < 4; lane++) begin
      fill_on[lane] = 1'b0;
      fill_count[lane] = 0;
      fill_at_reset[lane] = 0;
    end
    loaded = 1'b0;
    finished = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) case_dir = $sformatf("tests/cases/%s_%0d", test_name, seed);
    else case_dir = $sformatf("tests/cases/%s", test_name);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    load_case();
    loaded = 1'b1;

    // Power-on reset of both domains. The pins start high so that the
    // synchronizers rise first: a reset pin low from time zero gives no edge,
    // and the flops behind the synchronizers would never be reset.
    // The design's assertions judge a state that a reset has set up, so they
    // stay off until this first reset is released: from a random start, as in
    // gate-level simulation, the cycles before it hold arbitrary state.
    $assertoff(0, dut);
    #(100.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_pin = 1'b1;
    judging = 1'b1;
    #(400.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    core_reset_pin = 1'b0;
    rst_release_cycle = cycle;
    $asserton(0, dut);

    // the resets runs cover an access right after the release; the others start later
    #(200.0);

    for (pc = 1; pc < PROG_MAX; pc++) begin
      line = prog[pc];
      deadline = line[159:128];
      at   = line[127:96];
      op   = line[95:88];
      arg  = line[87:80];
      addr = line[79:64];
      data = line[63:32];
      aux  = line[31:0];
      while (cycle < at) @(posedge clk);

      case (op)
        OP_END: begin
          final_checks();
          if (test_name == "idle") quiet_window();
          finish_run();
        end

        OP_WRITE: begin
          apb_write(addr, data, err);
          if (!arg[1] && err !== arg[0])
            fail($sformatf("write %08h to %04h: pslverr %b, expected %b", data, addr, err, arg[0]));
        end

        OP_READ: begin
          apb_read(addr, rdata, err);
          if (!arg[1] && err !== arg[0])
            fail($sformatf("read of %04h: pslverr %b, expected %b", addr, err, arg[0]));
          else if (!err && ((rdata ^ data) & aux) != 0)
            fail($sformatf("read of %04h: expected %08h got %08h (mask %08h)", addr, data, rdata, aux));
        end

        OP_READ2: begin
          apb_read(addr, rdata, err);
          if (!arg[1] && err !== arg[0])
            fail($sformatf("read of %04h: pslverr %b, expected %b", addr, err, arg[0]));
          else if (!err) begin
            if (arg[4]) begin
              expected = apb_last_write_err ? 64'(aux) : 64'(data);
              if (rdata !== expected[31:0])
                fail($sformatf("read of %04h: expected %08h after a write with pslverr %b, got %08h",
                               addr, expected[31:0], apb_last_write_err, rdata));
            end else if (rdata !== data && rdata !== aux) begin
              fail($sformatf("read of %04h: expected %08h or %08h, got %08h", addr, data, aux, rdata));
            end
          end
        end

        OP_RESET: begin
          if (!arg[3]) reset_assert(arg);
          if (!arg[2] && !arg[3]) #(real'(data) / 1000.0);
          if (!arg[2]) reset_release(arg);
        end

        OP_RDREC: begin
          slot = int'(arg[4:0]);
          word = int'(addr[2:0]);
          apb_read(16'h4000 + 16'(slot * 64 + word * 8 + (addr[3] ? 4 : 0)), rdata, err);
          if (err) fail($sformatf("results read of slot %0d word %0d failed", slot, word));
          else if (addr[3]) begin
            if (slot_last[slot] >= 0 && rdata !== apb_latch)
              fail($sformatf("high half of slot %0d word %0d: expected latched %08h got %08h", slot, word, apb_latch, rdata));
            if (word == 0) seq_word0_high = rdata;
            if (word == 5) seq_word5_high = rdata;
          end else if (slot_last[slot] < 0) begin
            fail($sformatf("results read of slot %0d before any record", slot));
          end else begin
            expected = rec_table[slot_last[slot] * 7 + 1 + word];
            if (rdata !== expected[31:0])
              fail($sformatf("low half of slot %0d word %0d: expected %08h got %08h", slot, word, expected[31:0], rdata));
            apb_latch = expected[63:32];
          end
        end

        OP_WAITREC: begin
          // aux is the last cycle at which the record may arrive
          slot = int'(arg[4:0]);
          while (slot_next[slot] < int'(data) && cycle < aux) @(posedge clk);
          if (slot_next[slot] < int'(data))
            fail($sformatf("slot %0d: %0d records by cycle %0d, %0d expected", slot, slot_next[slot], aux, data));
        end

        OP_IRQ: begin
          if (arg[1]) irq_low_required = arg[2];
          else if (irq !== arg[0]) fail($sformatf("irq is %b, expected %b", irq, arg[0]));
        end

        OP_NREC: begin
          count = 0;
          for (int s = 0; s < SLOTS; s++)
            if (arg == 8'hFF || s == int'(arg)) count += slot_next[s];
          if (count != int'(data))
            fail($sformatf("%0d records received, %0d expected", count, data));
        end

        OP_FIGURE: begin
          lowest = 1.0e9;
          for (int lane = 0; lane < 4; lane++) begin
            lane_samples[lane] = 0;
            for (int n = int'(data); n < int'(aux); n++)
              if (sched[n - int'(sched_base)][12 * lane + 3]) lane_samples[lane]++;
            rate = real'(lane_samples[lane]) / real'(aux - data) * 1000.0 / period_ns;
            $display("lane %0d: %0d samples in %0d cycles, %0.2f Msps", lane, lane_samples[lane], aux - data, rate);
            if (rate < lowest) lowest = rate;
          end
          $display("FIGURE lane_msps %0.2f", lowest);
        end

        OP_INFO: begin
          apb_read(lane_addr(int'(arg), 7 * 16 + 1), rdata, err);
          if (err || rdata[3:0] != data[3:0])
            fail($sformatf("lane %0d INFO reads %08h err %b, %0d contexts expected", arg, rdata, err, data));
          else $display("FIGURE contexts %0d", rdata[3:0]);
        end

        OP_SEQCHK: begin
          if (32'(seq_word5_high[31:16] - seq_word0_high[31:16]) != data)
            fail($sformatf("sequence in word 0 is %0d and in word 5 is %0d, difference %0d expected",
                           seq_word0_high[31:16], seq_word5_high[31:16], data));
          else $display("sequence %0d in word 0 and %0d in word 5 show the rewrite", seq_word0_high[31:16], seq_word5_high[31:16]);
        end

        OP_SWEEP: sweep(arg, addr, data, real'(aux) / 1000.0);

        OP_STEP: begin
          if (data != 0) $display("step %0d at cycle %0d", data, cycle);
          repeat (aux) @(posedge clk);
        end

        OP_POLL: begin
          waited = 0;
          do begin
            apb_read(addr, rdata, err);
            waited++;
          end while ((err || ((rdata ^ data) & aux) != 0) && waited < 2000);
          if (err || ((rdata ^ data) & aux) != 0)
            fail($sformatf("register %04h never read %08h (mask %08h), last %08h", addr, data, aux, rdata));
        end

        OP_FILL: fill_on[arg[1:0]] = data[0];

        // the previous access must have ended before this record's last word
        OP_PENDING: begin
          if (slot_next[arg[4:0]] >= int'(data))
            fail($sformatf("slot %0d record %0d was complete at cycle %0d, before the access ended",
                           arg[4:0], data, slot_done[arg[4:0]]));
          else $display("slot %0d record %0d still pending after the access", arg[4:0], data);
        end

        OP_RELEASE: release_count(int'(arg[1:0]), int'(data), int'(aux));

        // An offset for the first read holds at 8.695 ns and scales with the clock, because
        // the reads take a fixed time on pclk. An offset for the last read is placed by the
        // length of the reversed read before.
        OP_REVREC: begin
          if (arg[7]) at = data + aux - reversed_length;
          else at = data + int'($rtoi($floor(real'($signed(aux)) * 8.695 / period_ns + 0.5)));
          while (cycle < at) @(posedge clk);
          read_reversed(int'(arg[4:0]));
        end

        // a sweep that never met an update shows nothing
        OP_REVSUM: begin
          $display("reversed reads: %0d accepted, %0d rejected", reversed_accepted, reversed_rejected);
          if (reversed_accepted < int'(data) || reversed_rejected < int'(aux))
            fail($sformatf("reversed reads: %0d accepted and %0d rejected, at least %0d and %0d expected",
                           reversed_accepted, reversed_rejected, data, aux));
          reversed_accepted = 0;
          reversed_rejected = 0;
        end

        OP_CUT: begin
          cut_write(arg & 8'h03, addr, data, int'(arg[7:4]), real'(aux) / 1000.0, cut_cycle);
          $display("write to %04h cut at cycle %0d by reset %0d", addr, cut_cycle, arg[1:0]);
        end

        default: begin
          fail($sformatf("unknown operation %02h at line %0d", op, pc));
          finish_run();
        end
      endcase

      // the reference model assumed that the access was over by this cycle
      if (deadline != 0 && cycle > deadline && !apb_hung)
        fail($sformatf("operation %0d (%02h at %04h) ended at cycle %0d, after its deadline %0d", pc, op, addr, cycle, deadline));
    end
    fail("program has no end");
    finish_run();
  end

endmodule
