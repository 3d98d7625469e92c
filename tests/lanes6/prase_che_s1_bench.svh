// Checking body of the S1 test, included by a top that sets LANES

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

  assign ahb_hready = ahb_hreadyout;

  // register map
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DESC = 12'h00C;
  localparam logic [11:0] REG_RES0 = 12'h010;
  localparam logic [11:0] REG_RES1 = 12'h014;

  localparam int ST_RESULT = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_OVERRUN = 3;
  localparam int ST_CORE_RESET = 6;

  // limits of the interface specification, section "Latency and throughput"
  localparam real LATENCY_LIMIT = 16384.0 / LANES + 400.0;
  localparam real SPACING_LIMIT = 16384.0 / LANES + 904.0;

  localparam int TONES [4] = '{12, 6, 3, 1};
  localparam int FULL_LENGTH [4] = '{2048, 1536, 768, 256};

  // run settings
  string  case_dir = "tests/cases/lanes6/s1/";
  bit     short_windows = 1'b0;
  real    core_period_ns = 8.333;
  real    core_half_ns = 4.167;
  real    hclk_period_ns = 20.0;
  real    core_drive_ns = 1.0;
  bit     config_done = 1'b0;
  longint cycle_limit = 100000;
  int     error_count = 0;
  string  first_error = "";

  function automatic void mismatch(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= 40) $display("%0.3f ns: mismatch: %s", $realtime, text);
  endfunction

  bit bench_ended = 1'b0;
  task automatic bench_end();
    if (bench_ended) return;
    bench_ended = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches in s1)", error_count);
      $error("first mismatch: %s", first_error);
    end
    $finish;
  endtask

  // clocks
  initial begin : core_clock
    wait (config_done);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin : fabric_clock
    wait (config_done);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------
  // case files

  logic [31:0]  case_desc [$];
  logic [109:0] case_in [$];
  logic [73:0]  case_out [$];
  logic [55:0]  case_res [$];
  logic [127:0] load_buf [$];

  int windows = 0;
  int win_in_first [$];
  int win_in_count [$];
  int win_out_count [$];

  // Lines are checked for their digit count, so that a short or garbled file fails.
  function automatic bit read_hex(string path, int digits);
    int fd;
    int line_no;
    string line;
    logic [127:0] value;
    load_buf.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      mismatch({"cannot open ", path});
      return 0;
    end
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      int length;
      line_no++;
      length = line.len();
      while (length > 0 && (line[length-1] == "\n" || line[length-1] == "\r")) length--;
      line = line.substr(0, length - 1);
      if (length == 0 || length != digits) begin
        mismatch($sformatf("%s line %0d: '%s' is not %0d hex digits", path, line_no, line, digits));
        $fclose(fd);
        return 0;
      end
      for (int i = 0; i < length; i++) begin
        if (!((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f"))) begin
          mismatch($sformatf("%s line %0d: '%s' is not hexadecimal", path, line_no, line));
          $fclose(fd);
          return 0;
        end
      end
      void'($sscanf(line, "%h", value));
      load_buf.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic int tone_code(logic [31:0] desc);
    return int'(desc[12:11]);
  endfunction

  function automatic bit load_case();
    logic [31:0] counts [5];
    int open_beat;
    if (!read_hex({case_dir, "count.hex"}, 8)) return 0;
    if (load_buf.size() != 5) begin
      mismatch($sformatf("%scount.hex has %0d lines, not 5", case_dir, load_buf.size()));
      return 0;
    end
    foreach (counts[i]) counts[i] = load_buf[i][31:0];
    if (counts[4] != 0) mismatch($sformatf("the S1 case expects %0d drops, none allowed", counts[4]));

    if (!read_hex({case_dir, "desc.hex"}, 8)) return 0;
    foreach (load_buf[i]) case_desc.push_back(load_buf[i][31:0]);
    if (!read_hex({case_dir, "in.hex"}, 28)) return 0;
    foreach (load_buf[i]) case_in.push_back(load_buf[i][109:0]);
    if (!read_hex({case_dir, "out.hex"}, 19)) return 0;
    foreach (load_buf[i]) case_out.push_back(load_buf[i][73:0]);
    if (!read_hex({case_dir, "res.hex"}, 14)) return 0;
    foreach (load_buf[i]) case_res.push_back(load_buf[i][55:0]);
    if (case_desc.size() != counts[0] || case_in.size() != counts[1] || case_out.size() != counts[2]
        || case_res.size() != counts[3]) begin
      mismatch($sformatf("S1 case: files hold %0d/%0d/%0d/%0d lines, count.hex says %0d/%0d/%0d/%0d",
                         case_desc.size(), case_in.size(), case_out.size(), case_res.size(), counts[0], counts[1],
                         counts[2], counts[3]));
      return 0;
    end

    // windows
    open_beat = -1;
    foreach (case_in[i]) begin
      if (case_in[i][109]) open_beat = i;
      if (case_in[i][108] && open_beat >= 0) begin
        win_in_first.push_back(open_beat);
        win_in_count.push_back(i - open_beat + 1);
        open_beat = -1;
      end
    end
    open_beat = -1;
    foreach (case_out[i]) begin
      if (case_out[i][73]) open_beat = i;
      if (case_out[i][72] && open_beat >= 0) begin
        win_out_count.push_back(i - open_beat + 1);
        open_beat = -1;
      end
    end
    windows = win_in_first.size();
    if (windows < 2 || win_out_count.size() != windows || case_desc.size() != windows
        || case_res.size() != windows) begin
      mismatch($sformatf("S1 case is not a list of whole windows (%0d input, %0d output, %0d descriptors, %0d results)",
                         windows, win_out_count.size(), case_desc.size(), case_res.size()));
      return 0;
    end

    // every window is full for its tone size, with four iterations, unless
    // the run takes short windows
    for (int k = 0; k < windows; k++) begin
      logic [31:0] desc;
      desc = case_desc[k];
      if ((!short_windows && int'(desc[10:0]) + 1 != FULL_LENGTH[tone_code(desc)]) || desc[18:17] != 2'd3)
        mismatch($sformatf("window %0d: descriptor %h is not a full window of tone size %0d and four iterations", k, desc,
                           TONES[tone_code(desc)]));
      if (case_res[k][55:48] != desc[31:24] || case_in[win_in_first[k]][107:100] != desc[31:24])
        mismatch($sformatf("window %0d: tags of descriptor, beats and result differ", k));
    end
    $display("S1 case %s: %0d windows, %0d beats in, %0d beats out", case_dir, windows, case_in.size(),
             case_out.size());
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // input beats, offered back to back

  logic [109:0] in_q [$];
  longint       start_cycle [$];

  initial begin : input_driver
    wait (config_done);
    forever begin
      @(posedge core_clk);
      if (in_valid && in_ready) begin
        if (in_last) start_cycle.push_back(core_cycle);
        void'(in_q.pop_front());
      end
      #(core_drive_ns);
      if (in_q.size() > 0) begin
        {in_first, in_last, in_tag, in_pilot, in_data} = in_q[0];
        in_valid = 1'b1;
      end else begin
        in_valid = 1'b0;
        {in_first, in_last, in_tag, in_pilot} = 14'($urandom);
        in_data = {$urandom, $urandom, $urandom};
      end
    end
  end

  // ---------------------------------------------------------------------
  // output beats and window results

  int     out_next = 0;
  int     out_window = 0;
  bit     out_open = 1'b0;
  longint latency [$];

  function automatic void check_out_beat();
    logic [73:0] got;
    logic [73:0] want;
    logic [55:0] res;
    got = {out_first, out_last, out_tag, out_llr};
    if (out_next >= case_out.size()) begin
      mismatch($sformatf("unexpected output beat first %b last %b tag %h llr %h", out_first, out_last, out_tag,
                         out_llr));
      return;
    end
    want = case_out[out_next];
    if (got !== want)
      mismatch($sformatf("window %0d, output beat %0d (cycle %0d): first %b last %b tag %h llr %h, expected first %b last %b tag %h llr %h",
                         out_window, out_next, core_cycle, got[73], got[72], got[71:64], got[63:0], want[73],
                         want[72], want[71:64], want[63:0]));
    out_next++;

    if (out_first) begin
      if (out_open) mismatch("out_first inside an open window");
      out_open = 1'b1;
      if (out_window < start_cycle.size()) latency.push_back(core_cycle - start_cycle[out_window]);
      else mismatch($sformatf("window %0d: first output beat before its last input beat", out_window));
    end
    if (out_last) begin
      out_open = 1'b0;
      res = case_res[out_window];
      if ({out_tag, out_snr, out_rate, out_offset} !== res)
        mismatch($sformatf("window %0d result tag %h snr %h rate %h offset %h, expected tag %h snr %h rate %h offset %h",
                           out_window, out_tag, out_snr, out_rate, out_offset, res[55:48], res[47:32], res[31:16],
                           res[15:0]));
      out_window++;
    end
  endfunction

  initial begin : output_monitor
    wait (config_done);
    forever begin
      @(posedge core_clk);
      if (core_rst_n && out_valid) check_out_beat();
    end
  end

  // ---------------------------------------------------------------------
  // AHB master, one transfer at a time

  logic [31:0] read_data;
  bit          read_okay;

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    int cycles;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    read_okay = 1'b1;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (ahb_hresp !== 1'b0) read_okay = 1'b0;
    end while (ahb_hreadyout !== 1'b1 && cycles < 32);
    read_data = ahb_hrdata;
    if (!read_okay || ahb_hreadyout !== 1'b1)
      mismatch($sformatf("%s of %h did not get OKAY", write ? "write" : "read", address));
  endtask

  int results_taken = 0;

  task automatic take_result();
    logic [31:0] res0;
    logic [31:0] res1;
    logic [55:0] want;
    transfer(1'b0, REG_RES0, '0);
    res0 = read_data;
    transfer(1'b0, REG_RES1, '0);
    res1 = read_data;
    transfer(1'b1, REG_STATUS, 32'h1 << ST_RESULT);
    if (results_taken >= windows) begin
      mismatch($sformatf("result reported on AHB (RES0 %h RES1 %h) with none expected", res0, res1));
      return;
    end
    want = case_res[results_taken];
    results_taken++;
    if ({res1[23:16], res1[15:0], res0} !== want || res1[31:24] != 8'(results_taken))
      mismatch($sformatf("RES0 %h RES1 %h, expected tag %h snr %h rate %h offset %h count %0d", res0, res1,
                         want[55:48], want[47:32], want[31:16], want[15:0], results_taken));
  endtask

  // Commits each descriptor as soon as there is a credit, so that the
  // writer never waits for one, and takes each result as it arrives.
  task automatic host();
    logic [31:0] status;
    int committed;
    committed = 0;
    while (committed < windows || results_taken < windows) begin
      transfer(1'b0, REG_STATUS, '0);
      status = read_data;
      if (status[ST_OVERRUN]) mismatch($sformatf("OVERRUN set (STATUS %h)", status));
      if (status[ST_ERROR]) mismatch($sformatf("ERROR set: a window or descriptor was dropped (STATUS %h)", status));
      if (status[ST_RESULT]) take_result();
      if (committed < windows && status[5:4] > 0 && !status[ST_CORE_RESET]) begin
        transfer(1'b1, REG_DESC, case_desc[committed]);
        committed++;
      end
      repeat (2) @(posedge hclk);
      if (error_count > 40) return;
    end
  endtask

  // ---------------------------------------------------------------------
  // figures: latency and spacing by tone size

  function automatic void note_figures();
    longint latency_max [4] = '{default: -1};
    longint spacing_max [4] = '{default: -1};
    longint latency_by_desc [logic [23:0]];
    if (latency.size() != windows || start_cycle.size() != windows) begin
      mismatch($sformatf("%0d latencies and %0d window starts for %0d windows", latency.size(), start_cycle.size(),
                         windows));
      return;
    end
    for (int k = 0; k < windows; k++) begin
      logic [31:0] desc;
      int code;
      longint spacing;
      desc = case_desc[k];
      code = tone_code(desc);
      spacing = k + 1 < windows ? start_cycle[k+1] - start_cycle[k] : -1;
      $display("window %0d tag %h, tone size %0d: last beat in at cycle %0d, latency %0d, next window %s", k,
               desc[31:24], TONES[code], start_cycle[k], latency[k],
               spacing < 0 ? "none" : $sformatf("%0d cycles later", spacing));
      if (real'(latency[k]) > LATENCY_LIMIT)
        mismatch($sformatf("latency: window %0d (tag %h, tone size %0d) took %0d cycles, more than 16384/%0d + 400",
                           k, desc[31:24], TONES[code], latency[k], LANES));
      if (latency_by_desc.exists(desc[23:0]) && latency_by_desc[desc[23:0]] != latency[k])
        mismatch($sformatf("window %0d: latency %0d differs from %0d of an earlier window with descriptor %h", k,
                           latency[k], latency_by_desc[desc[23:0]], desc));
      latency_by_desc[desc[23:0]] = latency[k];
      if (latency[k] > latency_max[code]) latency_max[code] = latency[k];
      if (spacing >= 0) begin
        if (real'(spacing) > SPACING_LIMIT)
          mismatch($sformatf("spacing: windows %0d and %0d (after tone size %0d) started %0d cycles apart, more than 16384/%0d + 904",
                             k, k + 1, TONES[code], spacing, LANES));
        if (spacing > spacing_max[code]) spacing_max[code] = spacing;
      end
    end

    // The spacing after a window is that window's processing time, since
    // the next window's last beat waits for the engine.
    $display("FIGURE lanes %0d", LANES);
    for (int code = 0; code < 4; code++) begin
      if (latency_max[code] < 0 || spacing_max[code] < 0) begin
        mismatch($sformatf("no latency or no spacing figure for tone size %0d", TONES[code]));
        continue;
      end
      $display("FIGURE tones %0d latency %0d limit %0.1f spacing %0d limit %0.1f", TONES[code], latency_max[code],
               LATENCY_LIMIT, spacing_max[code], SPACING_LIMIT);
    end
  endfunction

  // ---------------------------------------------------------------------
  // main sequence

  initial begin : main
    longint bound;
    void'($value$plusargs("cases=%s", case_dir));
    short_windows = $test$plusargs("short_windows");
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.333;
    core_half_ns = real'($rtoi(core_period_ns * 500.0 + 0.5)) / 1000.0;
    core_period_ns = 2.0 * core_half_ns;
    core_drive_ns = core_period_ns / 8.0;
    $display("run s1: core_clk %0.3f ns, hclk %0.1f ns, LANES %0d", core_period_ns, hclk_period_ns, LANES);
    if (!load_case()) bench_end();

    // generous bound of the whole run, for the watchdog
    bound = 20000 + 8 * case_in.size();
    for (int k = 0; k < windows; k++)
      bound += 2 * 4 * (2 * win_out_count[k] + 300) + 500;
    cycle_limit = bound;
    config_done = 1'b1;

    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    #(core_period_ns / 8.0);
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #2;
    hresetn = 1'b1;

    foreach (case_in[i]) in_q.push_back(case_in[i]);
    host();
    while (out_window < windows && error_count <= 40) @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    if (out_next != case_out.size()) mismatch($sformatf("%0d of %0d output beats came", out_next, case_out.size()));
    if (out_open) mismatch("the last window's output stopped before its last beat");
    note_figures();
    $display("run s1: %0d windows, %0d beats out, %0d results on AHB, %0d core cycles", out_window, out_next,
             results_taken, core_cycle);
    bench_end();
  end

  initial begin : watchdog
    wait (config_done);
    wait (core_cycle > cycle_limit);
    mismatch($sformatf("watchdog: S1 still going after %0d core_clk cycles (%0d of %0d windows out)", cycle_limit,
                       out_window, windows));
    bench_end();
  end
