// Runs added to the tracker's testbench, included after its checking body

  // ---------------------------------------------------------------------
  // reports after a fabric reset

  // 20 elements of 12 tones, so five beats
  localparam logic [31:0] DESC_DROPPED = 32'h4c00_0013;

  // last output beat of each tag since the last clear
  longint last_out_cycle [logic [7:0]];

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid && out_last) last_out_cycle[out_tag] = core_cycle;
  end

  longint fabric_reset_cycle = 0;

  // hresetn held low for the minimum and released after the next hclk edge
  task automatic fabric_reset_pulse();
    between_edges();
    fabric_reset_cycle = core_cycle;
    fabric_reset_assert();
    #(reset_min_ns);
    fabric_reset_release();
  endtask

  // Beats of a window that is dropped, so that it leaves no output. The data
  // come from the short case's longest window, with the markers and the tag
  // set here (in_last on beat last_at, none when it is past the end).
  function automatic void offer_dropped(logic [7:0] tag, int beats, int last_at);
    int base;
    base = win_in_first[CASE_SHORT][window_with_beats(CASE_SHORT, beats)];
    for (int i = 0; i < beats; i++) begin
      logic [109:0] beat;
      beat = case_in[CASE_SHORT][base + i];
      beat[109] = i == 0;
      beat[108] = i == last_at;
      beat[107:100] = tag;
      in_q.push_back(beat);
    end
  endfunction

  // a case window with its descriptor committed by hand and no report expected
  task automatic start_window(int k, string what);
    commit_expect(case_desc[CASE_SHORT][k], 1'b1, what);
    expect_window(CASE_SHORT, k, 0);
    offer_window(CASE_SHORT, k);
  endtask

  function automatic logic [7:0] short_tag(int k);
    return case_desc[CASE_SHORT][k][31:24];
  endfunction

  // The window that ran over the reset must leave the east edge after the
  // reset, and a drop given by its cycle must come before its result.
  function automatic void expect_order(int k, longint drop_cycle, string what);
    if (!last_out_cycle.exists(short_tag(k))) begin
      mismatch($sformatf("%s: window %h never left the east edge", what, short_tag(k)));
    end else if (last_out_cycle[short_tag(k)] < fabric_reset_cycle) begin
      mismatch($sformatf("%s: window %h ended before hresetn fell", what, short_tag(k)));
    end else if (drop_cycle >= 0 && drop_cycle >= last_out_cycle[short_tag(k)]) begin
      mismatch($sformatf("%s: the dropping beat was taken after the result of window %h", what, short_tag(k)));
    end
  endfunction

  // one drop and one result, both counted from the fabric reset
  task automatic expect_reports(logic [2:0] cause, logic [7:0] drop_tag, int k, string what);
    settle();
    reg_expect(REG_ERRINFO, {8'd0, 8'd1, 5'd0, cause, drop_tag}, '1, {what, ": ERRINFO"});
    reg_expect(REG_STATUS, STATUS_RESET | 32'h3, '1, {what, ": STATUS"});
    expect_result_regs(case_res[CASE_SHORT][k], 1, what);
    reg_write(REG_STATUS, 32'h3);
  endtask

  // the short case's windows by role
  int long_window = 0;
  int mid_window = 0;
  int quick_window = 0;

  function automatic void pick_windows();
    long_window = 0;
    mid_window = -1;
    for (int k = 1; k < case_windows[CASE_SHORT]; k++)
      if (window_bound(case_desc[CASE_SHORT][k]) > window_bound(case_desc[CASE_SHORT][long_window])) long_window = k;
    for (int k = 0; k < case_windows[CASE_SHORT]; k++)
      if (k != long_window && win_in_count[CASE_SHORT][k] >= 3
          && (mid_window < 0 || window_bound(case_desc[CASE_SHORT][k]) > window_bound(case_desc[CASE_SHORT][mid_window])))
        mid_window = k;
    if (mid_window < 0) begin
      mismatch("the short case needs two windows of three beats or more");
      mid_window = 0;
    end
    quick_window = quickest_window(CASE_SHORT);
  endfunction

  // A is in the engine when hresetn falls. After the release B is dropped
  // for a missing last, before A's result, and C runs. Only C's result and
  // B's drop are reported.
  task automatic drop_after_fabric_reset(int delay);
    longint target;
    longint drop_cycle;
    string what;
    what = $sformatf("missing last after hresetn %0d cycles behind A's last beat", delay);
    step(what);
    last_out_cycle.delete();
    target = in_accepted + win_in_count[CASE_SHORT][mid_window];
    start_window(mid_window, what);
    wait_in_accepted(target);
    wait_core(delay);
    fabric_reset_pulse();

    commit_expect(DESC_DROPPED, 1'b1, {what, ": B"});
    target = in_accepted + 5;
    offer_dropped(DESC_DROPPED[31:24], 5, 5);
    start_window(quick_window, {what, ": C"});
    wait_in_accepted(target);
    drop_cycle = core_cycle;
    wait_outputs(what);
    expect_order(mid_window, drop_cycle, what);
    expect_reports(3'd1, DESC_DROPPED[31:24], quick_window, what);
  endtask

  // A is in the engine when hresetn falls. The first window after the
  // release is ahead of the head descriptor B, which is dropped (cause 5),
  // and takes C behind it.
  task automatic descriptor_drop_after_fabric_reset();
    longint target;
    string what;
    what = "tag ahead after hresetn";
    step(what);
    last_out_cycle.delete();
    target = in_accepted + win_in_count[CASE_SHORT][mid_window];
    start_window(mid_window, what);
    wait_in_accepted(target);
    wait_core(20);
    fabric_reset_pulse();

    commit_expect(DESC_DROPPED, 1'b1, {what, ": B"});
    start_window(quick_window, {what, ": C"});
    wait_outputs(what);
    expect_order(mid_window, -1, what);
    expect_reports(3'd5, DESC_DROPPED[31:24], quick_window, what);
  endtask

  // A runs and B loads when hresetn falls. After the release B runs, C is
  // dropped for an early last while B is in the engine, and D runs. Neither
  // A's nor B's result is reported.
  task automatic drop_while_loaded_window_runs();
    logic [7:0] dropped_tag;
    longint a_done;
    longint b_done;
    longint drop_cycle;
    string what;
    what = "early last while the window loading at hresetn runs";
    step(what);
    last_out_cycle.delete();
    a_done = in_accepted + win_in_count[CASE_SHORT][long_window];
    b_done = a_done + win_in_count[CASE_SHORT][mid_window];
    start_window(long_window, {what, ": A"});
    start_window(mid_window, {what, ": B"});
    wait_in_accepted(a_done + 2);
    wait_core(8);
    fabric_reset_pulse();
    if (in_accepted >= b_done) mismatch($sformatf("%s: B was loaded before hresetn rose", what));

    wait_in_accepted(b_done);
    dropped_tag = short_tag(quick_window) - 8'd1;
    commit_expect({dropped_tag, DESC_DROPPED[23:0]}, 1'b1, {what, ": C"});
    offer_dropped(dropped_tag, 5, 2);
    wait_in_accepted(b_done + 3);
    drop_cycle = core_cycle;
    start_window(quick_window, {what, ": D"});
    wait_outputs(what);
    expect_order(mid_window, drop_cycle, what);
    expect_reports(3'd2, dropped_tag, quick_window, what);
  endtask

  task automatic run_report_mute();
    if (!load_case(CASE_SHORT, 1'b1)) return;
    pick_windows();
    cycle_limit = core_cycle + 40000 + 6 * window_bound(case_desc[CASE_SHORT][long_window])
                  + 8 * window_bound(case_desc[CASE_SHORT][mid_window]);
    $display("report_mute: window %h runs over the resets, %h runs while %h loads, %h is the last window",
             short_tag(mid_window), short_tag(long_window), short_tag(mid_window), short_tag(quick_window));
    drop_after_fabric_reset(5);
    drop_after_fabric_reset(60);
    descriptor_drop_after_fabric_reset();
    drop_while_loaded_window_runs();
  endtask

  // ---------------------------------------------------------------------
  // rate at the edge of its clamp

  // The windows of tests/cases/rate_bound put trunc(|w_b - w_a| / 1024), the
  // top of the rate divider's dividend, equal to the symbol count T (and
  // one window at T - 1), where the rate must read +-32767 or the quotient
  // just under it. The checking body keeps its case folders in six named
  // slots; each run is a simulation of its own and this one loads no other
  // case, so the saturation case's slot reads the rate_bound folder. The
  // windows are streamed once with random input gaps, and every output beat
  // and result is compared with the model's.
  //
  // The solve's other divides can't show that bound at an output. When a
  // dividend's top equals the divisor D, the remainder starts at D and each
  // step adds the dividend bit shifted in, so every quotient bit is 1, which
  // is the value that the slope, amplitude and SNR read when they saturate,
  // as long as D plus the bits shifted in stays below 2^30 (2^35 for the
  // SNR). The slope's D = n*Stt - St^2 is at most 256^2*(256^2 - 1)/12 <
  // 2^29, the amplitude's energy at most 256*2^19 = 2^27, and the SNR's
  // noise below 2^35/257 when the top equals it, since P < 2^35. The level
  // divide doesn't read the flag, and the phase divide's top never reaches n.
  task automatic run_rate_bound();
    if (case_loaded[CASE_SATURATION]) begin
      mismatch("rate_bound: the saturation slot is already loaded");
      return;
    end
    case_names[CASE_SATURATION] = "rate_bound";
    if (!load_case(CASE_SATURATION, 1'b1)) return;
    cycle_limit = core_cycle + 2 * case_bound(CASE_SATURATION);
    in_gap_percent = 15 + (seed * 13) % 30;
    host_random_gap = 1'b1;
    host_poll_gap = 8;
    $display("rate_bound: %0d windows, in_valid low in %0d%% of cycles", case_windows[CASE_SATURATION],
             in_gap_percent);
    queue_case(CASE_SATURATION);
    host_start();
    wait_outputs("rate_bound");
    wait_reports("rate_bound");
    take_drops(1'b0);
    if (exp_drop_q.size() > 0) mismatch($sformatf("%0d drops never reported", exp_drop_q.size()));
  endtask

  // ---------------------------------------------------------------------
  // selection

  initial begin
    wait (run_go);
    if (test_name == "report_mute") begin
      run_known = 1'b1;
      run_report_mute();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "rate_bound") begin
      run_known = 1'b1;
      run_rate_bound();
      run_done = 1'b1;
    end
  end
