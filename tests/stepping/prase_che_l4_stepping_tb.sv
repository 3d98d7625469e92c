// Register and LLR changes of the grade's second stepping, checked against
// either stepping (+stepping=1 or +stepping=2)
`timescale 1ns / 1ps

module prase_che_l4_stepping_tb;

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

  prase_che_l4 dut (.*);

  assign ahb_hready = ahb_hreadyout;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DESC = 12'h00C;
  localparam logic [11:0] REG_ERRINFO = 12'h018;
  localparam logic [11:0] REG_REVISION = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5043_4845;

  localparam int ST_ERROR = 1;
  localparam int ST_OVERRUN = 3;
  localparam int ST_CORE_RESET = 6;

  localparam logic [2:0] MISSING_LAST = 3'd1;
  localparam logic [2:0] EARLY_LAST = 3'd2;
  localparam logic [2:0] SECOND_FIRST = 3'd3;
  localparam logic [2:0] TAG_BEHIND = 3'd4;
  localparam logic [2:0] TAG_AHEAD = 3'd5;

  localparam int BEHIND_DROPS = 300;
  localparam longint CYCLE_LIMIT = 400000;

  int     stepping = 0;
  real    core_period_ns = 8.333;
  real    hclk_period_ns = 20.0;
  int     error_count = 0;
  longint core_cycle = 0;

  function automatic void mismatch(string text);
    error_count++;
    if (error_count <= 40) $display("%0.3f ns: mismatch: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d mismatches, stepping %0d expected)", error_count, stepping);
      $error("stepping bench failed");
    end
    $finish;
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

  // AHB-Lite master, one transfer at a time
  // Each data phase cycle is kept as {hreadyout, hresp} for the response checks.
  logic [31:0] read_data;
  logic [1:0]  response [$];

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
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
    response.delete();
    do begin
      @(posedge hclk);
      response.push_back({ahb_hreadyout, ahb_hresp});
    end while (ahb_hreadyout !== 1'b1 && response.size() < 32);
    read_data = ahb_hrdata;
    #1;
  endtask

  function automatic bit okay();
    foreach (response[i]) if (response[i][0] !== 1'b0) return 1'b0;
    return response[$] === 2'b10;
  endfunction

  // two cycles, hreadyout low then high, with hresp high in both
  function automatic bit two_cycle_error();
    return response.size() == 2 && response[0] === 2'b01 && response[1] === 2'b11;
  endfunction

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    transfer(1'b0, address, 32'h0);
    if (!okay()) mismatch($sformatf("read of %h did not get OKAY", address));
    value = read_data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    transfer(1'b1, address, value);
    if (!okay()) mismatch($sformatf("write of %h to %h did not get OKAY", value, address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want) mismatch($sformatf("%s: %h reads %h, expected %h", what, address, value, want));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, string what);
    transfer(write, address, 32'hFFFF_FFFF);
    if (!two_cycle_error())
      mismatch($sformatf("%s: %s of %h did not get the two-cycle ERROR response (%0d data phase cycles)",
                         what, write ? "write" : "read", address, response.size()));
  endtask

  // front end, one beat at a time
  // The beat is driven by a process of its own, so that the main sequence
  // can work the bus while a beat waits for in_ready.
  bit          beat_pending = 1'b0;
  logic [3:0]  beat_flags;
  logic [7:0]  beat_tag;
  logic [3:0]  beat_pilot;
  logic [95:0] beat_data;

  initial begin : beat_driver
    forever begin
      wait (beat_pending);
      @(posedge core_clk);
      #1;
      in_valid = 1'b1;
      in_first = beat_flags[1];
      in_last = beat_flags[0];
      in_tag = beat_tag;
      in_pilot = beat_pilot;
      in_data = beat_data;
      do @(posedge core_clk); while (in_ready !== 1'b1);
      #1;
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      beat_pending = 1'b0;
    end
  end

  task automatic offer_beat(bit first, bit last, logic [7:0] tag, logic [3:0] pilot = '0,
                            logic [95:0] data = '0);
    wait (!beat_pending);
    beat_flags = {2'b00, first, last};
    beat_tag = tag;
    beat_pilot = pilot;
    beat_data = data;
    beat_pending = 1'b1;
  endtask

  task automatic wait_beat_taken();
    wait (!beat_pending);
  endtask

  task automatic send_beat(bit first, bit last, logic [7:0] tag, logic [3:0] pilot = '0,
                           logic [95:0] data = '0);
    offer_beat(first, last, tag, pilot, data);
    wait_beat_taken();
  endtask

  function automatic logic [31:0] descriptor(int length, int iterations, int llr_shift, logic [7:0] tag);
    return {tag, 1'b0, 4'(llr_shift), 2'(iterations - 1), 1'b0, 3'd0, 2'd0, 11'(length - 1)};
  endfunction

  // drops and the ERRINFO count
  int drops = 0;

  function automatic int count_after(int total);
    return stepping == 2 ? (total > 255 ? 255 : total) : total % 256;
  endfunction

  // Every drop here has a cause and tag other than the one before, so the
  // register shows when this drop's report has arrived.
  task automatic expect_drop(logic [2:0] cause, logic [7:0] tag, int added = 1);
    logic [31:0] info;
    int reads;
    drops += added;
    reads = 0;
    do begin
      reg_read(REG_ERRINFO, info);
      reads++;
    end while (info[10:0] !== {cause, tag} && reads < 64);
    if (info[10:0] !== {cause, tag}) begin
      mismatch($sformatf("drop %0d: ERRINFO %h never showed cause %0d tag %h", drops, info, cause, tag));
    end else if (info !== {8'd0, 8'(count_after(drops)), 5'd0, cause, tag}) begin
      mismatch($sformatf("drop %0d: ERRINFO %h, expected count %0d", drops, info, count_after(drops)));
    end
    if (drops inside {254, 255, 256, 300} || drops > BEHIND_DROPS)
      $display("drop %0d, cause %0d: ERRINFO count %0d", drops, cause, info[23:16]);
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (30) @(posedge core_clk);
    repeat (10) @(posedge hclk);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      reg_read(REG_STATUS, status);
      reads++;
    end while (status[ST_CORE_RESET] !== 1'b0 && reads < 64);
    if (status[ST_CORE_RESET] !== 1'b0) mismatch("CORE_RESET never fell after the reset");
  endtask

  // register map of each stepping
  task automatic check_revision();
    reg_expect(REG_ID, ID_VALUE, "ID");
    if (stepping == 2) begin
      reg_expect(REG_REVISION, 32'h1, "REVISION");
      reg_write(REG_REVISION, 32'hFFFF_FFFF);
      reg_expect(REG_REVISION, 32'h1, "REVISION after a write");
      reg_write(REG_REVISION, 32'h0);
      reg_expect(REG_REVISION, 32'h1, "REVISION after a write of 0");
    end else begin
      expect_error(1'b0, REG_REVISION, "first stepping");
      expect_error(1'b1, REG_REVISION, "first stepping");
    end
    expect_error(1'b0, 12'h020, "the word after REVISION");
    expect_error(1'b1, 12'h020, "the word after REVISION");
    reg_expect(REG_CTRL, 32'h0, "CTRL after the REVISION transfers");
    reg_expect(REG_ERRINFO, 32'h0, "ERRINFO after the REVISION transfers");
    reg_expect(REG_ID, ID_VALUE, "ID after the REVISION transfers");
  endtask

  // Two rows of one group, each element (1000, 0), with pilots in slots 0
  // and 1 of the first row and in slots 2 and 3 of the second. The data
  // slots get large LLRs on either stepping, the pilot slots only on the
  // first. The pattern changes from row to row, so that a pilot flag taken
  // from the wrong pipeline stage shows.
  localparam logic [3:0] PILOT_ROWS [2] = '{4'b0011, 4'b1100};

  task automatic check_pilot_row(int row);
    logic [15:0] pair;
    if (out_first !== (row == 0) || out_last !== (row == 1) || out_tag !== 8'h33)
      mismatch($sformatf("pilot window row %0d: first %b last %b tag %h", row, out_first, out_last, out_tag));
    for (int k = 0; k < 4; k++) begin
      pair = out_llr[16 * k +: 16];
      if (!PILOT_ROWS[row][k] && pair[7:0] == 8'd0)
        mismatch($sformatf("row %0d data slot %0d: LLR pair %h, a large I LLR expected", row, k, pair));
      if (PILOT_ROWS[row][k] && stepping == 2 && pair !== 16'h0)
        mismatch($sformatf("row %0d pilot slot %0d: LLR pair %h, (0, 0) expected", row, k, pair));
      if (PILOT_ROWS[row][k] && stepping == 1 && pair[7:0] == 8'd0)
        mismatch($sformatf("row %0d pilot slot %0d: LLR pair %h, a large I LLR expected", row, k, pair));
    end
    $display("pilot window row %0d: LLR pairs %h %h %h %h (slots 3 to 0)", row, out_llr[63:48], out_llr[47:32],
             out_llr[31:16], out_llr[15:0]);
  endtask

  task automatic check_pilot_llrs();
    logic [95:0] data;
    longint limit;
    int rows;
    for (int k = 0; k < 4; k++) data[24 * k +: 24] = {12'd0, 12'd1000};
    reg_write(REG_DESC, descriptor(8, 2, 4, 8'h33));
    send_beat(1'b1, 1'b0, 8'h33, PILOT_ROWS[0], data);
    send_beat(1'b0, 1'b1, 8'h33, PILOT_ROWS[1], data);
    limit = core_cycle + 20000;
    rows = 0;
    while (rows < 2 && core_cycle < limit) begin
      @(posedge core_clk);
      if (out_valid === 1'b1) begin
        check_pilot_row(rows);
        rows++;
      end
    end
    if (rows < 2) mismatch($sformatf("the pilot window gave %0d of its 2 output beats", rows));
    repeat (200) begin
      @(posedge core_clk);
      if (out_valid === 1'b1) mismatch("the pilot window gave a third output beat");
    end
  endtask

  // 300 windows behind the head descriptor's tag, then one drop of every
  // cause with the count held (second stepping) or wrapped (first)
  task automatic check_drop_count();
    logic [7:0]  tag;
    logic [31:0] status;

    reg_write(REG_DESC, descriptor(4, 1, 0, 8'h80));
    for (int n = 1; n <= BEHIND_DROPS; n++) begin
      tag = 8'h80 - 8'd1 - 8'(n % 100);
      send_beat(1'b1, 1'b1, tag);
      expect_drop(TAG_BEHIND, tag);
    end

    // the beat is ahead of the head, which is dropped, and waits for the next
    offer_beat(1'b1, 1'b0, 8'h81);
    expect_drop(TAG_AHEAD, 8'h80);
    reg_write(REG_DESC, descriptor(4, 1, 0, 8'h81));
    wait_beat_taken();
    expect_drop(MISSING_LAST, 8'h81);

    reg_write(REG_DESC, descriptor(8, 1, 0, 8'h82));
    send_beat(1'b1, 1'b1, 8'h82);
    expect_drop(EARLY_LAST, 8'h82);

    reg_write(REG_DESC, descriptor(8, 1, 0, 8'h83));
    reg_write(REG_DESC, descriptor(8, 1, 0, 8'h84));
    send_beat(1'b1, 1'b0, 8'h83);
    send_beat(1'b1, 1'b0, 8'h84);
    expect_drop(SECOND_FIRST, 8'h83);
    send_beat(1'b0, 1'b0, 8'h84);
    expect_drop(MISSING_LAST, 8'h84);

    reg_read(REG_STATUS, status);
    if (status[ST_ERROR] !== 1'b1) mismatch("STATUS.ERROR clear after the drops");
    if (status[ST_OVERRUN] !== 1'b0) mismatch("STATUS.OVERRUN set: a drop report was lost");
  endtask

  // a fabric reset clears the held count, which then counts again
  task automatic check_count_reset();
    hresetn = 1'b0;
    repeat (12) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);
    #1;
    reg_expect(REG_ERRINFO, 32'h0, "ERRINFO after a fabric reset");
    if (stepping == 2) reg_expect(REG_REVISION, 32'h1, "REVISION after a fabric reset");
    drops = 0;
    reg_write(REG_DESC, descriptor(4, 1, 0, 8'h90));
    send_beat(1'b1, 1'b1, 8'h8F);
    expect_drop(TAG_BEHIND, 8'h8F);
  endtask

  initial begin : main
    if (!$value$plusargs("stepping=%d", stepping) || !(stepping inside {1, 2})) begin
      mismatch("give +stepping=1 or +stepping=2");
      finish_bench();
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clocks_on = 1'b1;

    reset_both();
    wait_core_ready();
    check_revision();
    check_pilot_llrs();
    check_drop_count();
    check_count_reset();
    $display("stepping %0d expected: %0d core cycles", stepping, core_cycle);
    finish_bench();
  end

endmodule
