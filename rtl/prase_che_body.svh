// Body of the tracker's top level, shared by its grades; the including
// module sets LANES, and defines PRASE_ROWS_OF_SIX for five or six lanes

  // Five and six lanes store rows of six slots in three banks a pair, and
  // six lanes take one group a cycle in the estimate unit.
  localparam int ROW_SLOTS = LANES > 4 ? 6 : 4;
  localparam bit FULL_GROUP_RATE = LANES == 6;

`ifdef PRASE_ROWS_OF_SIX
  if (LANES < 5) begin : g_rows_of_six
    prase_rows_of_six_need_five_or_six_lanes u_stop ();
  end
`else
  if (LANES > 4) begin : g_rows_of_four
    prase_rows_of_four_need_two_to_four_lanes u_stop ();
  end
`endif

  // scan chains are stitched in the layout
  assign scan_out = '0;

  logic core_reset_n;

  // descriptor queue and window hand-over
  logic           desc_valid;
  descriptor_t    desc_head;
  logic           desc_pop;
  logic           engine_free;
  logic           window_load;
  window_t        window;
  logic           drop_valid;
  logic [2:0]     drop_cause;
  logic [7:0]     drop_tag;

  // writer to sample store
  logic           wr_en;
  logic           wr_pair;
  logic [8:0]     wr_row;
  logic [ROW_SLOTS*32-1:0] wr_data;

  // sequencer
  row_token_t     token_lead;
  row_token_t     token;
  window_config_t config_window;
  logic           solve_done;

  // store read side, at the lane inputs
  row_token_t           row_token;
  logic [LANES*32-1:0]  lane_slot;
  logic [LANES*16-1:0]  lane_post;
  logic [31:0]          h_model;
  logic [31:0]          h_e;

  // lane outputs
  row_token_t           lane_token;
  logic [LANES*21-1:0]  lane_m_i;
  logic [LANES*21-1:0]  lane_m_q;
  logic [LANES*16-1:0]  lane_energy;
  logic [LANES*16-1:0]  lane_llr;
  logic [LANES*16-1:0]  lane_post_new;
  logic [LANES*24-1:0]  lane_power;
  logic [LANES*32-1:0]  lane_noise;

  // accumulator to estimate
  group_sum_t     group_sum;
  logic [34:0]    window_power;
  logic [42:0]    window_noise;
  logic           window_sums_valid;

  // estimate to channel store and output
  logic           chan_wr_en;
  logic [7:0]     chan_wr_group;
  channel_word_t  chan_wr_data;
  logic           est_result_valid;
  logic [15:0]    est_offset;
  logic [15:0]    est_rate;
  logic [15:0]    est_snr;

  // output to control
  logic           result_valid;
  result_t        result;

  prase_control #(
    .LANES(LANES),
    .FULL_GROUP_RATE(FULL_GROUP_RATE)
  ) u_control (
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
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .core_reset_n  (core_reset_n),
    .desc_valid    (desc_valid),
    .desc_head     (desc_head),
    .desc_pop      (desc_pop),
    .engine_free   (engine_free),
    .window_load   (window_load),
    .window        (window),
    .drop_valid    (drop_valid),
    .drop_cause    (drop_cause),
    .drop_tag      (drop_tag),
    .token_lead    (token_lead),
    .token         (token),
    .config_window (config_window),
    .solve_done    (solve_done),
    .result_valid  (result_valid),
    .result        (result)
  );

  prase_input_writer #(
    .ROW_SLOTS(ROW_SLOTS)
  ) u_input_writer (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_pilot    (in_pilot),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_tag      (in_tag),
    .desc_valid  (desc_valid),
    .desc_head   (desc_head),
    .desc_pop    (desc_pop),
    .engine_free (engine_free),
    .window_load (window_load),
    .window      (window),
    .drop_valid  (drop_valid),
    .drop_cause  (drop_cause),
    .drop_tag    (drop_tag),
    .wr_en       (wr_en),
    .wr_pair     (wr_pair),
    .wr_row      (wr_row),
    .wr_data     (wr_data)
  );

  prase_sample_store #(
    .LANES(LANES),
    .ROW_SLOTS(ROW_SLOTS)
  ) u_sample_store (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_pair   (wr_pair),
    .wr_row    (wr_row),
    .wr_data   (wr_data),
    .token     (token),
    .row_token (row_token),
    .lane_slot (lane_slot)
  );

`ifdef PRASE_ROWS_OF_SIX
  prase_posterior_store_wide #(
`else
  prase_posterior_store #(
`endif
    .LANES(LANES)
  ) u_posterior_store (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .token         (token),
    .lane_post     (lane_post),
    .lane_token    (lane_token),
    .lane_post_new (lane_post_new)
  );

  prase_channel_store u_channel_store (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .test_mode (test_mode),
    .wr_en     (chan_wr_en),
    .wr_group  (chan_wr_group),
    .wr_data   (chan_wr_data),
    .token     (token),
    .h_model   (h_model),
    .h_e       (h_e)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
`ifdef PRASE_ROWS_OF_SIX
    prase_lane #(
      .PASS_GATES(LANES == 6)
    ) u_lane (
`else
    prase_lane u_lane (
`endif
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .token         (row_token),
      .config_window (config_window),
      .slot          (lane_slot[lane*32 +: 32]),
      .post          (lane_post[lane*16 +: 16]),
      .h_e           (h_e),
      .m_i           (lane_m_i[lane*21 +: 21]),
      .m_q           (lane_m_q[lane*21 +: 21]),
      .energy        (lane_energy[lane*16 +: 16]),
      .llr           (lane_llr[lane*16 +: 16]),
      .post_new      (lane_post_new[lane*16 +: 16]),
      .power         (lane_power[lane*24 +: 24]),
      .noise         (lane_noise[lane*32 +: 32])
    );
  end

  prase_accumulator #(
    .LANES(LANES)
  ) u_accumulator (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .row_token         (row_token),
    .lane_token        (lane_token),
    .lane_m_i          (lane_m_i),
    .lane_m_q          (lane_m_q),
    .lane_energy       (lane_energy),
    .lane_power        (lane_power),
    .lane_noise        (lane_noise),
    .group_sum         (group_sum),
    .window_power      (window_power),
    .window_noise      (window_noise),
    .window_sums_valid (window_sums_valid)
  );

  prase_estimate #(
    .FULL_GROUP_RATE(FULL_GROUP_RATE)
  ) u_estimate (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .config_window     (config_window),
    .group_sum         (group_sum),
    .chan_wr_en        (chan_wr_en),
    .chan_wr_group     (chan_wr_group),
    .chan_wr_data      (chan_wr_data),
    .solve_done        (solve_done),
    .token_lead        (token_lead),
    .h_model           (h_model),
    .window_power      (window_power),
    .window_noise      (window_noise),
    .window_sums_valid (window_sums_valid),
    .result_valid      (est_result_valid),
    .result_offset     (est_offset),
    .result_rate       (est_rate),
    .result_snr        (est_snr)
  );

`ifdef PRASE_ROWS_OF_SIX
  prase_output_wide #(
    .LANES(LANES)
  ) u_output (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .row_valid        ({lane_slot[4*32+25], lane_slot[2*32+25]}),
`else
  prase_output #(
    .LANES(LANES)
  ) u_output (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
`endif
    .scan_en          (scan_en),
    .config_window    (config_window),
    .lane_token       (lane_token),
    .lane_llr         (lane_llr),
    .est_result_valid (est_result_valid),
    .est_offset       (est_offset),
    .est_rate         (est_rate),
    .est_snr          (est_snr),
    .out_valid        (out_valid),
    .out_llr          (out_llr),
    .out_first        (out_first),
    .out_last         (out_last),
    .out_tag          (out_tag),
    .out_offset       (out_offset),
    .out_rate         (out_rate),
    .out_snr          (out_snr),
    .result_valid     (result_valid),
    .result           (result)
  );

