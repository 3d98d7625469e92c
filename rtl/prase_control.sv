// Control unit: AHB slave and registers on hclk, the crossings, the
// descriptor queue, the reset synchronizers and the pass sequencer.
// Each reset is also synchronized into the other domain, where it clears the
// handshake ends (and, on the core side, the descriptor queue) for as long as
// it is seen. The toggles have one synchronizer stage more than these reset
// paths, so a cleared end never takes a transfer from a toggle that the
// other end's reset has cleared.

module prase_control
  import prase_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit FULL_GROUP_RATE = 1'b0
) (
  // fabric
  input  logic           hclk,
  input  logic           hresetn,
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic           ahb_hready,
  input  logic [31:0]    ahb_hwdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_irq,

  // core clock, reset and test
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           scan_en,
  input  logic           test_mode,
  output logic           core_reset_n,

  // descriptor queue and window hand-over
  output logic           desc_valid,
  output descriptor_t    desc_head,
  input  logic           desc_pop,
  output logic           engine_free,
  input  logic           window_load,
  input  window_t        window,
  input  logic           drop_valid,
  input  logic [2:0]     drop_cause,
  input  logic [7:0]     drop_tag,

  // sequencer
  output row_token_t     token_lead,
  output row_token_t     token,
  output window_config_t config_window,
  input  logic           solve_done,

  // window results
  input  logic           result_valid,
  input  result_t        result
);

  // resets
  logic core_down_hclk;
  logic fabric_up_core;
  logic core_clear;

  prase_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_n)
  );

  // The core's reset state is synchronized into hclk without a reset of its
  // own, so that the fabric side sees it from the first cycle after hresetn.
  // hresetn lasts at least 8 hclk cycles, so both stages hold the core's
  // state by its release.
  prase_sync #(
    .STAGES(2)
  ) u_core_reset_to_hclk (
    .clk   (hclk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (~core_reset_n),
    .q     (core_down_hclk)
  );

  prase_sync #(
    .STAGES(2)
  ) u_fabric_reset_to_core (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .clear (1'b0),
    .d     (hresetn),
    .q     (fabric_up_core)
  );

  assign core_clear = !fabric_up_core;

  // engine state for STATUS
  logic engine_busy_core;
  logic engine_busy_hclk;

  prase_sync #(
    .STAGES(2)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (1'b0),
    .d     (engine_busy_core),
    .q     (engine_busy_hclk)
  );

  // descriptor path
  logic        desc_commit;
  descriptor_t desc_last;
  logic        desc_busy;
  logic [1:0]  desc_pops;
  logic        desc_push;
  descriptor_t desc_pushed;
  logic        desc_taken;

  prase_descriptor_crossing u_descriptor_crossing (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hclk_clear   (core_down_hclk),
    .commit       (desc_commit),
    .commit_desc  (desc_last),
    .busy         (desc_busy),
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_clear   (core_clear),
    .push         (desc_push),
    .push_desc    (desc_pushed)
  );

  prase_descriptor_queue u_descriptor_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .clear      (core_clear),
    .push       (desc_push),
    .push_desc  (desc_pushed),
    .pop        (desc_pop),
    .head_valid (desc_valid),
    .head       (desc_head)
  );

  assign desc_taken = desc_pop && desc_valid;

  prase_pop_crossing u_pop_crossing (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_clear   (core_clear),
    .pop          (desc_taken),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hclk_clear   (core_down_hclk),
    .pops         (desc_pops)
  );

  // reports
  logic        report_valid;
  logic [59:0] report;

  prase_report_crossing u_report_crossing (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_clear   (core_clear),
    .result_valid (result_valid),
    .result       (result),
    .drop_valid   (drop_valid),
    .drop_cause   (drop_cause),
    .drop_tag     (drop_tag),
    .desc_taken   (desc_taken),
    .window_load  (window_load),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hclk_clear   (core_down_hclk),
    .report_valid (report_valid),
    .report       (report)
  );

  // registers
  prase_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .core_down     (core_down_hclk),
    .engine_busy   (engine_busy_hclk),
    .desc_commit   (desc_commit),
    .desc_last     (desc_last),
    .desc_busy     (desc_busy),
    .desc_pops     (desc_pops),
    .report_valid  (report_valid),
    .report        (report)
  );

  // pass sequencer
  prase_sequencer #(
    .LANES(LANES),
    .FULL_GROUP_RATE(FULL_GROUP_RATE)
  ) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .window_load   (window_load),
    .window        (window),
    .engine_free   (engine_free),
    .engine_busy   (engine_busy_core),
    .solve_done    (solve_done),
    .token_lead    (token_lead),
    .token         (token),
    .config_window (config_window)
  );

endmodule
