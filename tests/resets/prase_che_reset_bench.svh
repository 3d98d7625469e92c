// Reset checks at the AHB port, included by a top that instantiates a level

  // design ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [95:0]  in_data = '0;
  logic [3:0]   in_pilot = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [7:0]   in_tag = '0;
  logic         out_valid;
  logic [63:0]  out_llr;
  logic         out_first;
  logic         out_last;
  logic [7:0]   out_tag;
  logic [15:0]  out_offset;
  logic [15:0]  out_rate;
  logic [15:0]  out_snr;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DESC = 12'h00C;
  localparam logic [11:0] REG_RES0 = 12'h010;
  localparam logic [11:0] REG_RES1 = 12'h014;
  localparam logic [11:0] REG_ERRINFO = 12'h018;

  localparam int ST_RESULT = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_REPUSH = 2;
  localparam int ST_OVERRUN = 3;
  localparam int ST_CORE_RESET = 6;
  localparam int ST_BUSY = 7;

  localparam int MAX_WAITS = 8;
  localparam longint CYCLE_LIMIT = 2000000;

  real    core_period_ns = 8.333;
  real    hclk_period_ns = 20.0;
  real    hclk_phase_ns = 3.1;
  int     error_count = 0;
  int     check_errors = 0;
  longint core_cycle = 0;

  function automatic void mismatch(string text);
    error_count++;
    if (error_count <= 60) $display("%0.3f ns: mismatch: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches)", error_count);
      $error("reset bench failed");
    end
    $finish;
  endtask

  // Each check prints one verdict line, which the make target counts.
  string check_name = "";

  task automatic check_begin(string name);
    check_name = name;
    check_errors = error_count;
    beats_before = beats_taken;
  endtask

  task automatic check_end();
    $display("CHECK %s: %s", check_name, error_count == check_errors ? "PASS" : "FAIL");
  endtask

  // clocks
  bit clocks_on = 1'b0;

  initial begin : core_clock
    wait (clocks_on);
    forever begin
      #(core_period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(hclk_phase_ns);
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial begin : watchdog
    wait (core_cycle > CYCLE_LIMIT);
    mismatch($sformatf("watchdog: still running after %0d core_clk cycles", CYCLE_LIMIT));
    finish_bench();
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master
  // Runs a list of transfers back to back, each address phase in the data
  // phase of the one before. It is started 1 ns after an hclk edge, with the
  // first address phase in the cycle that follows.

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit          done;
    bit          error;
    logic [31:0] rdata;
    int          waits;
  } bus_op_t;

  bus_op_t bus_ops [$];

  function automatic void bus_add(bit write, logic [11:0] addr, logic [31:0] wdata = '0);
    bus_op_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.done = 1'b0;
    op.error = 1'b0;
    op.rdata = '0;
    op.waits = 0;
    bus_ops.push_back(op);
  endfunction

  function automatic void bus_address(int index);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = bus_ops[index].addr;
    ahb_hwrite = bus_ops[index].write;
    ahb_hsize = 3'd2;
  endfunction

  function automatic void bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  task automatic bus_run();
    int issue;
    int addr_op;
    int data_op;
    int waits;
    bus_address(0);
    addr_op = 0;
    data_op = -1;
    issue = 1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        #1;
        bus_idle();
        return;
      end
      if (ahb_hreadyout) begin
        if (data_op >= 0) begin
          bus_ops[data_op].done = 1'b1;
          bus_ops[data_op].error = ahb_hresp;
          bus_ops[data_op].rdata = ahb_hrdata;
          bus_ops[data_op].waits = waits;
        end
        data_op = addr_op;
        waits = 0;
        #1;
        ahb_hwdata = (data_op >= 0 && bus_ops[data_op].write) ? bus_ops[data_op].wdata : 32'h0;
        if (issue < bus_ops.size()) begin
          bus_address(issue);
          addr_op = issue;
          issue++;
        end else begin
          bus_idle();
          addr_op = -1;
        end
        if (data_op < 0) return;
      end else begin
        waits++;
      end
    end
  endtask

  task automatic bus_start();
    @(posedge hclk);
    #1;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] value);
    bus_ops.delete();
    bus_add(1'b0, addr);
    bus_start();
    bus_run();
    if (!bus_ops[0].done || bus_ops[0].error) mismatch($sformatf("read of %h did not get OKAY", addr));
    value = bus_ops[0].rdata;
  endtask

  // wait states of the DESC writes with the core running
  int desc_waits_min = 1000;
  int desc_waits_max = 0;

  task automatic reg_write(logic [11:0] addr, logic [31:0] value);
    bus_ops.delete();
    bus_add(1'b1, addr, value);
    bus_start();
    bus_run();
    if (!bus_ops[0].done || bus_ops[0].error) mismatch($sformatf("write of %h to %h did not get OKAY", value, addr));
    if (addr == REG_DESC) begin
      if (bus_ops[0].waits > MAX_WAITS) mismatch($sformatf("DESC write held for %0d wait states", bus_ops[0].waits));
      if (bus_ops[0].waits < desc_waits_min) desc_waits_min = bus_ops[0].waits;
      if (bus_ops[0].waits > desc_waits_max) desc_waits_max = bus_ops[0].waits;
    end
  endtask

  // ---------------------------------------------------------------------
  // front end

  logic [109:0] beat_q [$];
  longint       beats_taken = 0;
  longint       beat_taken_cycle [$];

  function automatic void add_beat(bit first, bit last, logic [7:0] tag);
    logic [95:0] data;
    for (int k = 0; k < 4; k++) data[24 * k +: 24] = {12'd0, 12'(1000 - 37 * k - 5 * int'(beat_q.size()))};
    beat_q.push_back({first, last, tag, 4'b0000, data});
  endfunction

  // a window of the given beat count, with in_last on beat last_at (none
  // when it is past the end) and in_first on the first beat where given
  function automatic void add_window(logic [7:0] tag, int beats, int last_at = -1, bit first = 1'b1);
    if (last_at < 0) last_at = beats - 1;
    for (int i = 0; i < beats; i++) add_beat(first && i == 0, i == last_at, tag);
  endfunction

  always @(posedge core_clk) begin
    if (in_valid && in_ready) begin
      void'(beat_q.pop_front());
      beats_taken++;
      beat_taken_cycle.push_back(core_cycle);
    end
  end

  initial begin : beat_driver
    forever begin
      @(posedge core_clk);
      #1;
      if (beat_q.size() > 0 && core_rst_n) begin
        {in_first, in_last, in_tag, in_pilot, in_data} = beat_q[0];
        in_valid = 1'b1;
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // beats counted from the start of the check
  longint beats_before = 0;

  task automatic wait_beats(longint count);
    longint limit;
    limit = core_cycle + 60000;
    while (beats_taken - beats_before < count && core_cycle < limit) @(posedge core_clk);
    if (beats_taken - beats_before < count)
      mismatch($sformatf("%0d of %0d beats taken", beats_taken - beats_before, count));
  endtask

  // last output beat of each tag
  longint last_out_cycle [logic [7:0]];

  always @(posedge core_clk) begin
    if (out_valid && out_last) last_out_cycle[out_tag] = core_cycle;
  end

  task automatic wait_window_out(logic [7:0] tag, string what);
    longint limit;
    limit = core_cycle + 60000;
    while (!last_out_cycle.exists(tag) && core_cycle < limit) @(posedge core_clk);
    if (!last_out_cycle.exists(tag)) mismatch($sformatf("%s: window %h never left the east ports", what, tag));
  endtask

  // ---------------------------------------------------------------------
  // resets

  // Both resets held together, the core released first, so that the
  // registers come out of reset with the core running.
  task automatic reset_both();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    beat_q.delete();
    last_out_cycle.delete();
    repeat (30) @(posedge core_clk);
    repeat (10) @(posedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    bus_start();
    hresetn = 1'b1;
  endtask

  task automatic wait_core_running(string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (status[ST_CORE_RESET] !== 1'b0 && reads < 64);
    if (status[ST_CORE_RESET] !== 1'b0) mismatch({what, ": CORE_RESET never fell"});
  endtask

  longint fabric_reset_cycle = 0;

  task automatic fabric_reset(int cycles);
    fabric_reset_cycle = core_cycle;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // a drop after a fabric reset

  localparam logic [31:0] DESC_A = 32'h4b1a_b823;
  localparam logic [31:0] DESC_B = 32'h4c00_0013;
  localparam logic [31:0] DESC_C = 32'h4d00_000b;

  task automatic expect_reports(logic [31:0] errinfo, logic [7:0] result_tag, string what);
    logic [31:0] info;
    logic [31:0] res0;
    logic [31:0] res1;
    logic [31:0] status;
    repeat (60) @(posedge hclk);
    reg_read(REG_ERRINFO, info);
    reg_read(REG_RES0, res0);
    reg_read(REG_RES1, res1);
    reg_read(REG_STATUS, status);
    $display("%s: ERRINFO %h RES0 %h RES1 %h STATUS %h", what, info, res0, res1, status);
    if (info !== errinfo) mismatch($sformatf("%s: ERRINFO %h, expected %h", what, info, errinfo));
    if (status[ST_ERROR] !== 1'b1) mismatch($sformatf("%s: STATUS.ERROR clear (STATUS %h)", what, status));
    if (status[ST_OVERRUN] !== 1'b0) mismatch($sformatf("%s: STATUS.OVERRUN set (STATUS %h)", what, status));
    if (status[ST_RESULT] !== 1'b1) mismatch($sformatf("%s: STATUS.RESULT clear (STATUS %h)", what, status));
    if (res1[31:16] !== {8'd1, result_tag})
      mismatch($sformatf("%s: RES1 %h, expected count 1 and tag %h alone", what, res1, result_tag));
  endtask

  // A runs when hresetn falls, and B is dropped with the cause given before
  // A's result is made.
  task automatic run_drop_after_fabric_reset(logic [2:0] cause, int delay);
    longint drop_beat;
    string what;
    what = $sformatf("cause %0d, hresetn %0d core cycles after A starts", cause, delay);
    check_begin($sformatf("fault 1, %s", what));
    reset_both();
    wait_core_running(what);

    reg_write(REG_DESC, DESC_A);
    add_window(8'h4b, 9);
    wait_beats(9);
    repeat (delay) @(posedge core_clk);
    fabric_reset(9);

    // drop_beat counts the beats of the check up to the one that drops B
    if (cause == 3'd1) begin
      reg_write(REG_DESC, DESC_B);
      add_window(8'h4c, 5, 5);
      drop_beat = 14;
      reg_write(REG_DESC, DESC_C);
    end else if (cause == 3'd2) begin
      reg_write(REG_DESC, DESC_B);
      add_window(8'h4c, 5, 2);
      drop_beat = 12;
      reg_write(REG_DESC, DESC_C);
    end else begin
      reg_write(REG_DESC, DESC_B);
      reg_write(REG_DESC, DESC_C);
      add_window(8'h4c, 2, 2);
      drop_beat = 12;
    end
    add_window(8'h4d, 3);

    wait_window_out(8'h4d, what);
    if (!last_out_cycle.exists(8'h4b)) begin
      mismatch($sformatf("%s: A never left the east ports", what));
    end else if (last_out_cycle[8'h4b] < fabric_reset_cycle) begin
      mismatch($sformatf("%s: A ended before hresetn fell", what));
    end else if (longint'(beat_taken_cycle.size()) < beats_before + drop_beat
               || beat_taken_cycle[beats_before + drop_beat - 1] >= last_out_cycle[8'h4b]) begin
      mismatch($sformatf("%s: B's dropping beat was not taken before A's result", what));
    end
    expect_reports({8'd0, 8'd1, 5'd0, cause, 8'h4c}, 8'h4d, what);
    check_end();
  endtask

  // A runs and B loads when hresetn falls. B then runs while C is dropped
  // for an early last, and D follows.
  task automatic run_drop_while_loaded_window_runs();
    longint drop_beat;
    string what;
    what = "cause 2 while the window loading at hresetn runs";
    check_begin($sformatf("fault 1, %s", what));
    reset_both();
    wait_core_running(what);

    reg_write(REG_DESC, DESC_A);
    reg_write(REG_DESC, {8'h4c, DESC_A[23:0]});
    add_window(8'h4b, 9);
    add_window(8'h4c, 3, 9);
    wait_beats(12);
    repeat (8) @(posedge core_clk);
    fabric_reset(9);
    add_window(8'h4c, 6, 5, 1'b0);
    wait_beats(18);

    reg_write(REG_DESC, {8'h4d, DESC_B[23:0]});
    add_window(8'h4d, 5, 2);
    drop_beat = 21;
    reg_write(REG_DESC, {8'h4e, DESC_C[23:0]});
    add_window(8'h4e, 3);

    wait_window_out(8'h4e, what);
    if (!last_out_cycle.exists(8'h4b) || !last_out_cycle.exists(8'h4c)) begin
      mismatch($sformatf("%s: A or B never left the east ports", what));
    end else if (last_out_cycle[8'h4b] < fabric_reset_cycle) begin
      mismatch($sformatf("%s: A ended before hresetn fell", what));
    end else if (longint'(beat_taken_cycle.size()) < beats_before + drop_beat
               || beat_taken_cycle[beats_before + drop_beat - 1] >= last_out_cycle[8'h4c]) begin
      mismatch($sformatf("%s: C's dropping beat was not taken before B's result", what));
    end
    expect_reports({8'd0, 8'd1, 5'd0, 3'd2, 8'h4d}, 8'h4e, what);
    check_end();
  endtask

  // A runs when hresetn falls. The next window's first beat is ahead of the
  // head descriptor, which is dropped (cause 5), and the window then takes
  // the descriptor behind it. Only its own result is reported.
  task automatic run_window_after_descriptor_drop();
    string what;
    what = "cause 5 drop before the first window after hresetn";
    check_begin($sformatf("fault 1, %s", what));
    reset_both();
    wait_core_running(what);

    reg_write(REG_DESC, DESC_A);
    add_window(8'h4b, 9);
    wait_beats(9);
    repeat (20) @(posedge core_clk);
    fabric_reset(9);

    reg_write(REG_DESC, DESC_B);
    reg_write(REG_DESC, DESC_C);
    add_window(8'h4d, 3);

    wait_window_out(8'h4d, what);
    if (!last_out_cycle.exists(8'h4b)) begin
      mismatch($sformatf("%s: A never left the east ports", what));
    end else if (last_out_cycle[8'h4b] < fabric_reset_cycle) begin
      mismatch($sformatf("%s: A ended before hresetn fell", what));
    end
    expect_reports({8'd0, 8'd1, 5'd0, 3'd5, 8'h4c}, 8'h4d, what);
    check_end();
  endtask

  // ---------------------------------------------------------------------
  // DESC writes and the core's reset

  task automatic expect_status(logic [31:0] status, int core_reset, int credits, int repush, string what);
    if (core_reset >= 0 && status[ST_CORE_RESET] !== 1'(core_reset))
      mismatch($sformatf("%s: STATUS %h, CORE_RESET expected %0d", what, status, core_reset));
    if (credits >= 0 && status[5:4] !== 2'(credits))
      mismatch($sformatf("%s: STATUS %h, CREDITS expected %0d", what, status, credits));
    if (repush >= 0 && status[ST_REPUSH] !== 1'(repush))
      mismatch($sformatf("%s: STATUS %h, REPUSH expected %0d", what, status, repush));
  endtask

  // a good window after the resets, with its result counted from 1
  task automatic expect_window_runs(logic [7:0] tag, string what);
    logic [31:0] res1;
    logic [31:0] desc;
    reg_write(REG_DESC, {tag, DESC_C[23:0]});
    reg_read(REG_DESC, desc);
    if (desc !== {tag, DESC_C[23:0]}) mismatch($sformatf("%s: DESC reads %h after the commit", what, desc));
    add_window(tag, 3);
    wait_window_out(tag, what);
    repeat (60) @(posedge hclk);
    reg_read(REG_RES0, res1);
    reg_read(REG_RES1, res1);
    if (res1[31:16] !== {8'd1, tag}) mismatch($sformatf("%s: RES1 %h, expected count 1 and tag %h", what, res1, tag));
  endtask

  // The DESC write's address phase is on the bus when core_rst_n falls,
  // lead ns before the hclk edge that samples it (a negative lead is in the
  // data phase). A STATUS read follows right behind the write.
  task automatic run_desc_at_core_reset(real lead);
    logic [31:0] status;
    logic [31:0] desc;
    bit          refused;
    string what;
    if (lead > 0.0) what = $sformatf("core_rst_n %0.1f ns before the DESC address is sampled", lead);
    else what = $sformatf("core_rst_n %0.1f ns after the DESC address is sampled", -lead);
    check_begin($sformatf("fault 2a, %s", what));
    reset_both();
    wait_core_running(what);
    reg_read(REG_STATUS, status);
    expect_status(status, 0, 2, 0, {what, ", before"});

    bus_ops.delete();
    bus_add(1'b1, REG_DESC, DESC_C);
    bus_add(1'b0, REG_STATUS);
    bus_start();
    fork
      bus_run();
      begin
        #(hclk_period_ns - 1.0 - lead);
        core_rst_n = 1'b0;
      end
    join
    refused = bus_ops[0].error;
    $display("%s: DESC %s after %0d wait states, STATUS %h", what, refused ? "ERROR" : "OKAY", bus_ops[0].waits,
             bus_ops[1].rdata);
    if (!bus_ops[0].done || !bus_ops[1].done) mismatch({what, ": a transfer did not end"});
    if (bus_ops[0].waits > MAX_WAITS) mismatch($sformatf("%s: %0d wait states", what, bus_ops[0].waits));
    if (lead > 0.0 && !refused) mismatch({what, ": DESC write answered OKAY"});
    if (refused) expect_status(bus_ops[1].rdata, 1, 2, -1, {what, ", STATUS behind the refused write"});

    // DESC keeps its reset value after an ERROR
    reg_read(REG_DESC, desc);
    if (refused && desc !== 32'h0) mismatch($sformatf("%s: DESC reads %h after the ERROR", what, desc));
    if (!refused && desc !== DESC_C) mismatch($sformatf("%s: DESC reads %h after the OKAY", what, desc));

    repeat (30) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_running(what);
    repeat (2) @(posedge hclk);
    reg_read(REG_STATUS, status);
    expect_status(status, 0, 2, 1, {what, ", after the release"});
    reg_write(REG_STATUS, 32'h1 << ST_REPUSH);
    expect_window_runs(8'h5a, what);
    check_end();
  endtask

  // falls of core_rst_n in the address phase (positive) and in the data phase
  localparam real LEADS [12] = '{19.0, 15.0, 9.6, 5.0, 1.0, 0.3, -0.3, -3.0, -10.0, -20.0, -30.0, -45.0};

  // Both resets low, hresetn released with the core held, and a DESC write
  // in the first hclk cycle after the release with STATUS reads behind it.
  task automatic run_desc_at_fabric_release();
    string what;
    what = "DESC write in the first cycle after hresetn, core held in reset";
    check_begin($sformatf("fault 2b, %s", what));
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    beat_q.delete();
    last_out_cycle.delete();
    repeat (30) @(posedge core_clk);
    repeat (10) @(posedge hclk);

    bus_ops.delete();
    bus_add(1'b1, REG_DESC, DESC_C);
    for (int i = 0; i < 6; i++) bus_add(1'b0, REG_STATUS);
    bus_start();
    hresetn = 1'b1;
    bus_run();
    $display("%s: DESC %s after %0d wait states", what, bus_ops[0].error ? "ERROR" : "OKAY", bus_ops[0].waits);
    if (!bus_ops[0].error) mismatch({what, ": DESC write answered OKAY"});
    if (bus_ops[0].waits > MAX_WAITS) mismatch($sformatf("%s: %0d wait states", what, bus_ops[0].waits));
    for (int i = 1; i < 7; i++) begin
      $display("%s: STATUS read %0d behind the write %h", what, i, bus_ops[i].rdata);
      expect_status(bus_ops[i].rdata, 1, 2, 0, $sformatf("%s, STATUS read %0d", what, i));
    end

    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_running(what);
    repeat (2) @(posedge hclk);
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      expect_status(status, 0, 2, 1, {what, ", after the core's release"});
    end
    reg_write(REG_STATUS, 32'h1 << ST_REPUSH);
    expect_window_runs(8'h5b, what);
    check_end();
  endtask

  // hresetn alone with the core running: a DESC write in the first cycle
  // after the release is taken, and STATUS shows the core's state once
  // the synchronizer has sampled it.
  task automatic run_desc_after_fabric_reset();
    logic [31:0] desc;
    string what;
    what = "DESC write in the first cycle after hresetn, core running";
    check_begin($sformatf("fault 2, %s", what));
    reset_both();
    wait_core_running(what);

    hresetn = 1'b0;
    repeat (9) @(posedge hclk);
    bus_ops.delete();
    bus_add(1'b1, REG_DESC, {8'h5c, DESC_C[23:0]});
    for (int i = 0; i < 4; i++) bus_add(1'b0, REG_STATUS);
    bus_start();
    hresetn = 1'b1;
    bus_run();
    $display("%s: DESC %s after %0d wait states", what, bus_ops[0].error ? "ERROR" : "OKAY", bus_ops[0].waits);
    if (bus_ops[0].error) mismatch({what, ": DESC write answered ERROR"});
    if (bus_ops[0].waits > MAX_WAITS) mismatch($sformatf("%s: %0d wait states", what, bus_ops[0].waits));
    for (int i = 1; i < 5; i++) begin
      $display("%s: STATUS read %0d behind the write %h", what, i, bus_ops[i].rdata);
      expect_status(bus_ops[i].rdata, 0, -1, 0, $sformatf("%s, STATUS read %0d", what, i));
    end
    reg_read(REG_DESC, desc);
    if (desc !== {8'h5c, DESC_C[23:0]}) mismatch($sformatf("%s: DESC reads %h", what, desc));
    add_window(8'h5c, 3);
    wait_window_out(8'h5c, what);
    check_end();
  endtask

  // STATUS read in every cycle from the release of hresetn: CORE_RESET
  // shows the core's state from the first read on.
  task automatic show_status_after_release(bit core_running);
    string text;
    string what;
    what = core_running ? "core running" : "core held in reset";
    check_begin($sformatf("STATUS after hresetn, %s", what));
    if (core_running) begin
      reset_both();
      wait_core_running(what);
      hresetn = 1'b0;
      repeat (9) @(posedge hclk);
    end else begin
      core_rst_n = 1'b0;
      hresetn = 1'b0;
      repeat (30) @(posedge core_clk);
      repeat (10) @(posedge hclk);
    end
    bus_ops.delete();
    for (int i = 0; i < 6; i++) bus_add(1'b0, REG_STATUS);
    bus_start();
    hresetn = 1'b1;
    bus_run();
    text = "";
    for (int i = 0; i < 6; i++) text = {text, $sformatf(" %h", bus_ops[i].rdata[7:0])};
    $display("STATUS after hresetn, %s, read from the first cycle on:%s", what, text);
    for (int i = 0; i < 6; i++) begin
      expect_status(bus_ops[i].rdata, !core_running, 2, 0, $sformatf("%s, read %0d", what, i));
      if (bus_ops[i].rdata[ST_BUSY] !== 1'b0) mismatch($sformatf("%s: BUSY set in read %0d", what, i));
    end
    if (!core_running) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    check_end();
  endtask

  // ---------------------------------------------------------------------
  // main sequence

  initial begin : main
    string only;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase_ns));
    if (!$value$plusargs("only=%s", only)) only = "";
    $display("reset bench: LANES %0d, core_clk %0.3f ns, hclk %0.1f ns at phase %0.2f ns", LANES, core_period_ns,
             hclk_period_ns, hclk_phase_ns);
    clocks_on = 1'b1;

    if (only == "" || only == "fault1") begin
      for (int cause = 1; cause <= 3; cause++) begin
        run_drop_after_fabric_reset(3'(cause), 5);
        run_drop_after_fabric_reset(3'(cause), 60);
      end
      run_drop_while_loaded_window_runs();
      run_window_after_descriptor_drop();
    end
    if (only == "" || only == "fault2") begin
      foreach (LEADS[i]) run_desc_at_core_reset(LEADS[i]);
      run_desc_at_fabric_release();
      run_desc_after_fabric_reset();
      show_status_after_release(1'b1);
      show_status_after_release(1'b0);
    end
    $display("reset bench: DESC writes with the core running took %0d to %0d wait states", desc_waits_min,
             desc_waits_max);
    $display("reset bench: %0d core cycles", core_cycle);
    finish_bench();
  end
