// Body of the rate test's testbench, included by a top that sets LANES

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

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DESC = 12'h00C;
  localparam int ST_RESULT = 0;
  localparam int ST_ERROR = 1;
  localparam int ST_OVERRUN = 3;
  localparam int ST_CORE_RESET = 6;

  // run settings
  string  case_dir = "tests/cases/rate/";
  string  dump_dir = "";
  real    core_half_ns = 4.167;
  real    core_drive_ns = 1.0;
  bit     config_done = 1'b0;
  longint cycle_limit = 0;
  int     error_count = 0;

  // A difference from the model is counted apart from the faults, so
  // that the run goes on and the judge sees every window.
  int mismatch_count = 0;

  function automatic void mismatch(string text);
    mismatch_count++;
    if (mismatch_count <= 10) $display("%0.3f ns: mismatch: %s", $realtime, text);
  endfunction

  function automatic void fault(string text);
    error_count++;
    if (error_count <= 20) $display("%0.3f ns: fault: %s", $realtime, text);
  endfunction

  // clocks
  initial begin : core_clock
    wait (config_done);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin : fabric_clock
    wait (config_done);
    forever #10.0 hclk = ~hclk;
  end

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // case files
  logic [31:0]  case_desc [$];
  logic [109:0] case_in [$];
  logic [73:0]  case_out [$];
  logic [55:0]  case_res [$];

  function automatic bit read_case();
    logic [127:0] value;
    int fd;
    string line;
    string name [4] = '{"desc.hex", "in.hex", "out.hex", "res.hex"};
    for (int f = 0; f < 4; f++) begin
      fd = $fopen({case_dir, name[f]}, "r");
      if (fd == 0) begin
        fault({"cannot open ", case_dir, name[f]});
        return 0;
      end
      while ($fgets(line, fd) > 0) begin
        if ($sscanf(line, "%h", value) != 1) begin
          fault({"unreadable line in ", case_dir, name[f], ": ", line});
          $fclose(fd);
          return 0;
        end
        if (f == 0) case_desc.push_back(value[31:0]);
        else if (f == 1) case_in.push_back(value[109:0]);
        else if (f == 2) case_out.push_back(value[73:0]);
        else case_res.push_back(value[55:0]);
      end
      $fclose(fd);
    end
    return case_desc.size() > 0 && case_in.size() > 0;
  endfunction

  // input beats, back to back
  logic [109:0] in_q [$];

  initial begin : input_driver
    wait (config_done);
    forever begin
      @(posedge core_clk);
      if (in_valid && in_ready) void'(in_q.pop_front());
      #(core_drive_ns);
      if (in_q.size() > 0) begin
        {in_first, in_last, in_tag, in_pilot, in_data} = in_q[0];
        in_valid = 1'b1;
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // Output beats and window results are compared with the model's, and go
  // to the dump files in the case files' own format, for the judge.
  int beats_out = 0;
  int windows_out = 0;
  int out_fd = 0;
  int res_fd = 0;

  initial begin : output_monitor
    wait (config_done);
    forever begin
      @(posedge core_clk);
      if (core_rst_n && out_valid) begin
        if (out_fd != 0) $fdisplay(out_fd, "%019h", {out_first, out_last, out_tag, out_llr});
        if (beats_out >= case_out.size()) fault($sformatf("output beat %0d beyond the case", beats_out));
        else if ({out_first, out_last, out_tag, out_llr} !== case_out[beats_out])
          mismatch($sformatf("output beat %0d: %019h, model %019h", beats_out, {out_first, out_last, out_tag, out_llr},
                          case_out[beats_out]));
        beats_out++;
        if (out_last) begin
          if (res_fd != 0) $fdisplay(res_fd, "%014h", {out_tag, out_snr, out_rate, out_offset});
          if (windows_out >= case_res.size()) fault($sformatf("result %0d beyond the case", windows_out));
          else if ({out_tag, out_snr, out_rate, out_offset} !== case_res[windows_out])
            mismatch($sformatf("result %0d: %014h, model %014h", windows_out, {out_tag, out_snr, out_rate, out_offset},
                            case_res[windows_out]));
          windows_out++;
        end
      end
    end
  end

  // AHB master
  logic [31:0] read_data;

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    int cycles;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? data : 32'h0;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (ahb_hreadyout !== 1'b1 && cycles < 32);
    read_data = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) fault($sformatf("transfer at %h did not get OKAY", address));
  endtask

  // Commits each descriptor on a credit and clears each result.
  task automatic host();
    int committed;
    int cleared;
    committed = 0;
    cleared = 0;
    while (committed < case_desc.size() || cleared < case_desc.size()) begin
      transfer(1'b0, REG_STATUS, '0);
      if (read_data[ST_OVERRUN] || read_data[ST_ERROR]) fault($sformatf("STATUS %h", read_data));
      if (read_data[ST_RESULT]) begin
        transfer(1'b1, REG_STATUS, 32'h1 << ST_RESULT);
        cleared++;
      end
      if (committed < case_desc.size() && read_data[5:4] > 0 && !read_data[ST_CORE_RESET]) begin
        transfer(1'b1, REG_DESC, case_desc[committed]);
        committed++;
      end
      repeat (2) @(posedge hclk);
      if (error_count > 20 || core_cycle > cycle_limit) return;
    end
  endtask

  initial begin : main
    real period_ns;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("dump=%s", dump_dir));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.333;
    core_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_drive_ns = core_half_ns / 4.0;
    $display("run rate: case %s, LANES %0d", case_dir, LANES);
    if (!read_case()) begin
      $display("BENCH FAIL (no case)");
      $finish;
    end
    if (dump_dir != "") begin
      out_fd = $fopen({dump_dir, "out.hex"}, "w");
      res_fd = $fopen({dump_dir, "res.hex"}, "w");
      if (out_fd == 0 || res_fd == 0) begin
        $display("BENCH FAIL (cannot write the dump in '%s')", dump_dir);
        $finish;
      end
    end
    cycle_limit = 20000 + 64'(case_in.size()) * 4 * 8 * 4;
    config_done = 1'b1;

    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    #2;
    hresetn = 1'b1;

    foreach (case_in[i]) in_q.push_back(case_in[i]);
    host();
    while (windows_out < case_desc.size() && core_cycle <= cycle_limit && error_count <= 20) @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    if (out_fd != 0) $fclose(out_fd);
    if (res_fd != 0) $fclose(res_fd);
    if (core_cycle > cycle_limit) fault($sformatf("watchdog: %0d of %0d windows out after %0d cycles", windows_out,
                                                  case_desc.size(), core_cycle));
    if (beats_out != case_out.size()) fault($sformatf("%0d output beats, the case has %0d", beats_out, case_out.size()));
    $display("run rate: %0d windows, %0d beats out, %0d core cycles", windows_out, beats_out, core_cycle);
    if (mismatch_count > 0) $display("run rate: %0d differences from the model", mismatch_count);
    if (error_count == 0 && mismatch_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d faults, %0d differences from the model)", error_count, mismatch_count);
    $finish;
  end
