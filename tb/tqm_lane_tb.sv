// Partition root gate and response link testbench

`timescale 1ns/1ps
module tqm_lane_tb;

  localparam int QUIET        = 24;   // cycles of nothing pending after which the root gate must be shut
  localparam int CREDIT_DELAY = 9;    // the credit of a word returns this many cycles after it
  localparam int ROUNDS       = 6;
  localparam int READS        = 10;
  localparam int TIMEOUT      = 200000;

  localparam logic [6:0] INFO_ADDR  = 7'h71;
  localparam logic [6:0] DROPS_ADDR = 7'h70;

  logic        clk;
  logic        rst_n;
  logic        obs_valid;
  logic        obs_sof;
  logic [2:0]  obs_beam;
  logic [11:0] obs_i;
  logic [11:0] obs_q;
  logic        ref_valid;
  logic        ref_sof;
  logic [2:0]  ref_beam;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        cfg_valid;
  logic        cfg_write;
  logic [6:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        rsp_valid;
  logic        rsp_kind;
  logic [6:0]  rsp_tag;
  logic [31:0] rsp_data;
  logic        rsp_credit;
  logic        busy;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tqm_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .obs_valid  (obs_valid),
    .obs_sof    (obs_sof),
    .obs_beam   (obs_beam),
    .obs_i      (obs_i),
    .obs_q      (obs_q),
    .ref_valid  (ref_valid),
    .ref_sof    (ref_sof),
    .ref_beam   (ref_beam),
    .ref_i      (ref_i),
    .ref_q      (ref_q),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_kind   (rsp_kind),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit),
    .busy       (busy),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real         period_ns;
  int unsigned cycle = 0;
  int          fails = 0;
  bit          finished = 1'b0;
  bit          judging = 1'b0;

  // what the bench knows is pending in the lane
  logic [7:0]  enabled;
  int unsigned enabled_at;
  int unsigned last_activity;
  int          contexts;

  // response link
  logic [63:0] credit_line;
  int unsigned words_sent;
  int unsigned credits_given;
  bit          read_seen;
  logic [6:0]  read_tag;
  logic [31:0] read_data;
  int          record_context;
  int          record_half;
  int          records;
  int          pattern_record [8];
  logic [31:0] record_head [128];
  logic [31:0] record_words [128][12];
  bit          credit_hold;
  int          credits_owed;
  int          credit_limit;
  int unsigned busy_cycles;
  int unsigned idle_cycles;

  task automatic fail(input string message);
    if (finished) return;
    fails++;
    if (fails <= 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", fails);
    $finish;
  endtask

  // clock
  initial begin
    realtime high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    #1;
    wait (cycle == TIMEOUT);
    fail("watchdog expired");
    finish_run();
  end

  // return each credit a fixed time after its word, as a slow top would
  initial begin
    credit_line  = '0;
    rsp_credit   = 1'b0;
    credit_hold  = 1'b0;
    credits_owed = 0;
    credit_limit = -1;
    forever begin
      @(posedge clk);
      #1.0;
      rsp_credit = 1'b0;
      if (credit_line[CREDIT_DELAY - 1]) credits_owed++;
      if (!credit_hold && credits_owed > 0 && (credit_limit < 0 || credits_given < credit_limit)) begin
        rsp_credit = 1'b1;
        credits_owed--;
        credits_given++;
      end
    end
  end

  // take every word off the response link
  always @(negedge clk) begin
    credit_line = {credit_line[62:0], rst_n && rsp_valid === 1'b1};
    if (judging) begin
      if (scan_out !== '0) fail($sformatf("scan_out is %04h in function mode", scan_out));
      if (busy !== 1'b0 && busy !== 1'b1) fail("busy is unknown");
      if (rsp_valid !== 1'b0 && rsp_valid !== 1'b1) fail("rsp_valid is unknown");
      if (busy === 1'b1) busy_cycles++;
      else idle_cycles++;

      if (rsp_valid === 1'b1) begin
        words_sent++;
        last_activity = cycle;
        if (words_sent > credits_given + 4)
          fail($sformatf("word %0d sent with %0d credits returned, beyond the four held after reset",
                         words_sent, credits_given));
        // the gate must be open while a word is driven, or the link flop would hold it
        if (busy !== 1'b1) fail("a response word is driven while busy is low");
        if (rsp_kind) begin
          if (read_seen) fail("a second read response without a read");
          read_seen = 1'b1;
          read_tag  = rsp_tag;
          read_data = rsp_data;
        end else begin
          if (record_half == 0) record_context = int'(rsp_tag[6:4]);
          if (int'(rsp_tag[6:4]) != record_context || int'(rsp_tag[3:0]) != record_half)
            fail($sformatf("record half %0d of context %0d arrived, half %0d of context %0d expected",
                           rsp_tag[3:0], rsp_tag[6:4], record_half, record_context));
          if (records < 128) record_words[records][record_half] = rsp_data;
          if (record_half == 1 && records < 128) record_head[records] = rsp_data;
          // words 0 and 5 of one record carry one sequence count
          if (record_half == 11 && records < 128 && rsp_data[31:16] !== record_head[records][31:16])
            fail($sformatf("record with sequence %0d in word 0 and %0d in word 5", record_head[records][31:16],
                           rsp_data[31:16]));
          record_half++;
          if (record_half == 12) begin
            record_half = 0;
            records++;
          end
        end
      end

      // a record in flight keeps the gate open between its words
      if (record_half != 0 && busy !== 1'b1)
        fail($sformatf("busy is low after half %0d of a record", record_half - 1));

      // nothing enabled, accessed, accepted or waiting: the root gate must be shut
      if (enabled == '0 && record_half == 0 && cycle > last_activity + QUIET && busy !== 1'b0)
        fail($sformatf("busy is high %0d cycles after the last activity with every context disabled",
                       cycle - last_activity));
      if (enabled != '0 && cycle > enabled_at + 3 && busy !== 1'b1)
        fail($sformatf("busy is low with contexts %02b enabled", enabled));
    end
  end

  // one configuration access; a read waits for its response
  task automatic access(input bit write, input logic [6:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    #1.0;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    read_seen = 1'b0;
    last_activity = cycle;
    @(posedge clk);
    #1.0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    if (write) begin
      if (addr[3:0] == 4'd0 && addr[6:4] < 3'(contexts)) begin
        if (data[0] && !enabled[addr[6:4]]) enabled_at = cycle;
        enabled[addr[6:4]] = data[0];
      end
      last_activity = cycle;
      return;
    end
    waited = 0;
    while (!read_seen && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!read_seen) fail($sformatf("read of %02h never answered", addr));
    else if (read_tag !== addr) fail($sformatf("read of %02h answered with tag %02h", addr, read_tag));
    rdata = read_data;
    last_activity = cycle;
  endtask

  // settings before and after a change in the middle of a window
  function automatic logic [31:0] old_setting(input int reg_offset);
    case (reg_offset)
      1:       return 32'd8;
      2:       return 32'h9B78;
      3:       return 32'd2;
      4:       return 32'h1110_0C08;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] new_setting(input int reg_offset);
    case (reg_offset)
      1:       return 32'd9;
      2:       return 32'h7A00;
      3:       return 32'd5;
      4:       return 32'h0E0A_0E06;
      default: return 32'h0000_0533;
    endcase
  endfunction

  task automatic idle_links();
    obs_valid = 1'b0;
    obs_sof   = 1'b0;
    ref_valid = 1'b0;
    ref_sof   = 1'b0;
  endtask

  // one cycle of link samples; tags name the context, marks start its counts
  task automatic drive(input bit obs, input int obs_tag, input bit obs_mark,
                       input bit ref_on, input int ref_tag, input bit ref_mark, input int pattern = -1);
    @(posedge clk);
    #1.0;
    obs_valid = obs;
    obs_sof   = obs_mark;
    obs_beam  = 3'(obs_tag);
    obs_i     = pattern < 0 ? 12'($urandom) : 12'(pattern * 37 + 11);
    obs_q     = pattern < 0 ? 12'($urandom) : 12'(pattern * 91 + 5);
    ref_valid = ref_on;
    ref_sof   = ref_mark;
    ref_beam  = 3'(ref_tag);
    ref_i     = pattern < 0 ? 16'($urandom) : 16'(pattern * 1234 + 7);
    ref_q     = pattern < 0 ? 16'($urandom) : 16'(pattern * 777 + 3);
    if ((obs && obs_tag < contexts && enabled[obs_tag]) || (ref_on && ref_tag < contexts && enabled[ref_tag]))
      last_activity = cycle;
  endtask

  initial begin
    logic [31:0] rdata;
    int unsigned drops;
    int          beam;
    int          waited;
    int          first;
    int          flowing;
    logic [31:0] expected;

    rst_n     = 1'b1;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr  = '0;
    cfg_wdata = '0;
    obs_beam  = '0;
    obs_i     = '0;
    obs_q     = '0;
    ref_beam  = '0;
    ref_i     = '0;
    ref_q     = '0;
    idle_links();
    enabled = '0;
    enabled_at = 0;
    contexts = 8;
    last_activity = 0;
    words_sent = 0;
    credits_given = 0;
    read_seen = 1'b0;
    record_context = 0;
    record_half = 0;
    records = 0;
    busy_cycles = 0;
    idle_cycles = 0;
    $display("run busy, clk period %0.3f ns", period_ns);

    // reset, with an edge on the pin so that every flop sees it; the design's
    // assertions judge a state that a reset has set up, so they stay off
    // until the release (before it, a random start holds arbitrary state)
    $assertoff(0, dut);
    #(50.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    $asserton(0, dut);
    repeat (4) @(posedge clk);
    last_activity = cycle;
    judging = 1'b1;

    access(1'b0, INFO_ADDR, '0, rdata);
    contexts = int'(rdata[3:0]);
    if (contexts < 1 || contexts > 6) fail($sformatf("INFO reads %08h", rdata));
    $display("lane with %0d contexts", contexts);

    // samples of every tag with every context disabled are counted and never open the gate
    drops = 0;
    for (int n = 0; n < 600; n++) begin
      drive(n % 3 != 2, $urandom_range(7), n % 17 == 0, n % 2 == 0, $urandom_range(7), n % 23 == 0);
      drops += (n % 3 != 2) + (n % 2 == 0);
    end
    drive(0, 0, 0, 0, 0, 0);
    idle_links();
    repeat (QUIET + 8) @(posedge clk);
    access(1'b0, DROPS_ADDR, '0, rdata);
    if (rdata !== drops) fail($sformatf("DROPS reads %0d, %0d samples dropped", rdata, drops));
    else $display("%0d dropped samples counted with the root gate shut", rdata);

    // reads with the gate closing between them, while credits return late
    for (int n = 0; n < READS; n++) begin
      repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
      access(1'b0, n % 2 ? DROPS_ADDR : INFO_ADDR, '0, rdata);
    end
    $display("%0d reads answered across closed gates", READS);

    // Enable, one window of 256 samples, and a disable once the last sample has formed
    // the record at S13, while its words still wait for credits.
    for (int round = 0; round < ROUNDS; round++) begin
      beam = round % contexts;
      access(1'b1, 7'(beam * 16), 32'd1, rdata);
      repeat (20) @(posedge clk);
      for (int n = 0; n < 264; n++) drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0);
      drive(0, 0, 0, 0, 0, 0);
      repeat (16) @(posedge clk);
      access(1'b1, 7'(beam * 16), 32'd0, rdata);
      if (records != round) fail($sformatf("round %0d: %0d records before the disable", round, records));
      waited = 0;
      while (records < round + 1 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (records < round + 1) fail($sformatf("round %0d: the record never left after the disable", round));
      repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
    end
    $display("%0d records left after their context was disabled", records);

    // Four windows of one context, first with the credits flowing and then with them held
    // through a window end while a record waits. The held run loses its second record, sets
    // overrun in the next, and otherwise sends the same records.
    // The credits stop after four halves of a record and, in a third run, before its
    // last half, on every context.
    for (beam = 0; beam < contexts; beam++)
    for (int held = 0; held < 3; held++) begin
      first = records;
      access(1'b1, 7'(beam * 16), 32'd1, rdata);
      repeat (20) @(posedge clk);
      for (int n = 0; n < 8 + 4 * 256; n++) begin
        if (held == 1 && n == 8 + 200) credit_hold = 1'b1;
        if (held == 2 && n == 8 + 200) credit_limit = credits_given + 7;
        if (n == 8 + 2 * 256 + 100) begin
          credit_hold  = 1'b0;
          credit_limit = -1;
        end
        drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
      end
      drive(0, 0, 0, 0, 0, 0);
      repeat (16) @(posedge clk);
      access(1'b1, 7'(beam * 16), 32'd0, rdata);
      waited = 0;
      while (records < first + (held ? 3 : 4) && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
      if (records != first + (held ? 3 : 4))
        fail($sformatf("%0d records from four windows, %0d expected", records - first, held ? 3 : 4));
      else if (!held) begin
        flowing = first;
        pattern_record[beam] = first;
      end else begin
        for (int n = 0; n < 3; n++) begin
          for (int half = 0; half < 12; half++) begin
            expected = record_words[flowing + (n == 0 ? 0 : n + 1)][half];
            if (n == 1 && half == 1) expected[0] = 1'b1;
            if (record_words[first + n][half] !== expected)
              fail($sformatf("record %0d with the credits held, half %0d: %08h, %08h expected", n, half,
                             record_words[first + n][half], expected));
          end
        end
        $display("context %0d with the credits held after %0d halves: one record lost, overrun set in the next",
                 beam, held == 1 ? 4 : 11);
      end
    end

    // A record that has started on the link keeps its own words when its context is disabled
    // and enabled again and new samples pass S13 before the credits return. Only the last
    // sample of a window loads the hold register.
    beam  = 0;
    first = records;
    access(1'b1, 7'(beam * 16), 32'd1, rdata);
    repeat (20) @(posedge clk);
    credit_limit = credits_given;
    for (int n = 0; n < 8 + 256 + 32; n++) drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
    drive(0, 0, 0, 0, 0, 0);
    waited = 0;
    while (record_half != 4 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (record_half != 4) fail($sformatf("the record stopped at half %0d, 4 expected", record_half));
    access(1'b1, 7'(beam * 16), 32'd0, rdata);
    repeat (20) @(posedge clk);
    access(1'b1, 7'(beam * 16), 32'd1, rdata);
    repeat (20) @(posedge clk);
    for (int n = 0; n < 8 + 64; n++) drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
    drive(0, 0, 0, 0, 0, 0);
    repeat (16) @(posedge clk);
    access(1'b1, 7'(beam * 16), 32'd0, rdata);
    credit_limit = -1;
    waited = 0;
    while (records < first + 1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
    if (records != first + 1) fail($sformatf("%0d records after the restart, 1 expected", records - first));
    else begin
      for (int half = 0; half < 12; half++)
        if (record_words[first][half] !== record_words[pattern_record[beam]][half])
          fail($sformatf("half %0d of a record held across a restart: %08h, %08h expected", half,
                         record_words[first][half], record_words[pattern_record[beam]][half]));
      $display("a record stalled after 4 halves kept its words across a restart of context %0d", beam);
    end

    // The state in CTRL: an observed mark before the reference mark is not taken.
    beam = 2 % contexts;
    access(1'b1, 7'(beam * 16), 32'd1, rdata);
    access(1'b0, 7'(beam * 16), '0, rdata);
    if (rdata !== 32'd3) fail($sformatf("CTRL reads %08h after the enable, 3 expected", rdata));
    for (int n = 0; n < 8; n++) drive(1, beam, n == 2, 0, beam, 0);
    drive(0, 0, 0, 0, 0, 0);
    access(1'b0, 7'(beam * 16), '0, rdata);
    if (rdata !== 32'd3) fail($sformatf("CTRL reads %08h after an early observed mark, 3 expected", rdata));
    for (int n = 0; n < 8; n++) drive(0, beam, 0, 1, beam, n == 2);
    drive(0, 0, 0, 0, 0, 0);
    access(1'b0, 7'(beam * 16), '0, rdata);
    if (rdata !== 32'd5) fail($sformatf("CTRL reads %08h after the reference mark, 5 expected", rdata));
    for (int n = 0; n < 8; n++) drive(1, beam, n == 2, n % 2 == 0, beam, 0);
    drive(0, 0, 0, 0, 0, 0);
    access(1'b0, 7'(beam * 16), '0, rdata);
    if (rdata !== 32'd7) fail($sformatf("CTRL reads %08h after both marks, 7 expected", rdata));
    access(1'b1, 7'(beam * 16), 32'd0, rdata);
    access(1'b0, 7'(beam * 16), '0, rdata);
    if (rdata !== 32'd0) fail($sformatf("CTRL reads %08h after the disable, 0 expected", rdata));
    $display("CTRL state 1, 1, 2, 3 and 0 across an early observed mark, both marks and the disable");
    repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);

    // Settings written in the middle of a window act from the next window, as if written
    // between the two: every context runs both ways on the same samples.
    for (beam = 0; beam < contexts; beam++) begin
      for (int late = 0; late < 2; late++) begin
        for (int reg_offset = 1; reg_offset <= 5; reg_offset++)
          access(1'b1, 7'(beam * 16 + reg_offset), old_setting(reg_offset), rdata);
        first = records;
        access(1'b1, 7'(beam * 16), 32'd1, rdata);
        repeat (20) @(posedge clk);
        for (int n = 0; n < 8 + 256 + 512; n++) begin
          // Both runs pause at the same samples, since the loops lag by the samples in
          // flight, and between the windows, so that no sample is in flight at the copy.
          if (n == 8 + 128 || n == 8 + 256) begin
            drive(0, 0, 0, 0, 0, 0);
            repeat (30) @(posedge clk);
            if ((late == 0) == (n == 8 + 128))
              for (int reg_offset = 1; reg_offset <= 5; reg_offset++)
                access(1'b1, 7'(beam * 16 + reg_offset), new_setting(reg_offset), rdata);
            repeat (30) @(posedge clk);
          end
          drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
        end
        drive(0, 0, 0, 0, 0, 0);
        repeat (16) @(posedge clk);
        access(1'b1, 7'(beam * 16), 32'd0, rdata);
        waited = 0;
        while (records < first + 2 && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
        if (records != first + 2) fail($sformatf("context %0d: %0d records from a window of 256 and one of 512",
                                                 beam, records - first));
        else if (record_head[first][15:8] !== 8'd8 || record_head[first + 1][15:8] !== 8'd9)
          fail($sformatf("context %0d: windows of k = %0d and %0d, 8 and 9 expected", beam,
                         record_head[first][15:8], record_head[first + 1][15:8]));
        else if (late == 0) flowing = first;
        else begin
          for (int n = 0; n < 2; n++)
            for (int half = 0; half < 12; half++)
              if (record_words[first + n][half] !== record_words[flowing + n][half])
                fail($sformatf("context %0d record %0d half %0d: %08h with the settings written between windows, %08h in the window",
                               beam, n, half, record_words[first + n][half], record_words[flowing + n][half]));
        end
      end
    end
    $display("settings written in a window act from the next one on all %0d contexts", contexts);

    access(1'b0, INFO_ADDR, '0, rdata);
    repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
    if (credits_given != words_sent)
      fail($sformatf("%0d words sent, %0d credits returned", words_sent, credits_given));
    if (busy !== 1'b0) fail("busy is high at the end");
    $display("busy high in %0d of %0d cycles", busy_cycles, busy_cycles + idle_cycles);

    // run context 2 so that its loop fields move away from their start values
    beam = 2 % contexts;
    access(1'b1, 7'(beam * 16), 32'd1, rdata);
    repeat (20) @(posedge clk);
    for (int n = 0; n < 8 + 128; n++) drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
    drive(0, 0, 0, 0, 0, 0);
    repeat (16) @(posedge clk);

    // the reset acts at once on every output, between two clock edges
    access(1'b1, 7'(0), 32'd1, rdata);
    repeat (8) @(posedge clk);
    if (busy !== 1'b1) fail("busy is low with a context enabled before the reset");
    judging = 1'b0;
    #3.0;
    rst_n = 1'b0;
    #1.0;
    if (busy !== 1'b0 || rsp_valid !== 1'b0 || rsp_kind !== 1'b0 || rsp_tag !== '0 || rsp_data !== '0)
      fail($sformatf("outputs busy %b rsp %b %b %02h %08h right after rst_n fell", busy, rsp_valid, rsp_kind,
                     rsp_tag, rsp_data));
    #(200.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (busy !== 1'b0) fail("busy is high after the reset");

    // Enable context 2 with no other write after the reset: its first record must equal the
    // one that the same samples gave from reset values, so the reset cleared its loop fields.
    enabled       = '0;
    last_activity = cycle;
    judging       = 1'b1;
    first         = records;
    access(1'b1, 7'(beam * 16), 32'd1, rdata);
    repeat (20) @(posedge clk);
    for (int n = 0; n < 8 + 256 + 32; n++) drive(n >= 8, beam, n == 8, n % 2 == 0, beam, n == 0, n);
    drive(0, 0, 0, 0, 0, 0);
    repeat (16) @(posedge clk);
    access(1'b1, 7'(beam * 16), 32'd0, rdata);
    waited = 0;
    while (records < first + 1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    repeat (QUIET + CREDIT_DELAY + 8) @(posedge clk);
    if (records != first + 1) fail($sformatf("%0d records after the reset, 1 expected", records - first));
    else begin
      for (int half = 0; half < 12; half++)
        if (record_words[first][half] !== record_words[pattern_record[beam]][half])
          fail($sformatf("half %0d of context %0d's first record after the reset: %08h, %08h expected", half,
                         beam, record_words[first][half], record_words[pattern_record[beam]][half]));
      $display("context %0d enabled alone after the reset repeats its record from reset values", beam);
    end
    finish_run();
  end

endmodule
