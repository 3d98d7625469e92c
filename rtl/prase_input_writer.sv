// Input writer.
// Each accepted beat is registered and then judged against the window
// markers and the descriptor at the head of the queue: a first beat is
// compared by tag, later beats are counted, and a dropped window or
// descriptor is reported with its cause. The beats of a taken window go
// through the row gearbox into the loading pair, and window_load passes the
// window to the sequencer after its last row is written.
//
// in_ready is a register, so it is set only when the beat that it would
// admit is sure to be taken from the beat register in the next cycle. A
// first beat always lowers it, because its tag compare may have to wait for
// a descriptor.

module prase_input_writer
  import prase_pkg::*;
#(
  parameter int ROW_SLOTS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // front end
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [95:0]   in_data,
  input  logic [3:0]    in_pilot,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [7:0]    in_tag,

  // descriptor queue
  input  logic          desc_valid,
  input  descriptor_t   desc_head,
  output logic          desc_pop,

  // sequencer
  input  logic          engine_free,
  output logic          window_load,
  output window_t       window,

  // drop report
  output logic          drop_valid,
  output logic [2:0]    drop_cause,
  output logic [7:0]    drop_tag,

  // loading pair
  output logic          wr_en,
  output logic          wr_pair,
  output logic [8:0]    wr_row,
  output logic [ROW_SLOTS*32-1:0] wr_data
);

  logic        data_clk;
  logic        gearbox_active;

  // beat register
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [7:0]  beat_tag;
  logic [95:0] beat_data;
  logic [3:0]  beat_pilot;
  logic        accept;

  // the wide registers idle between windows
  prase_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_ready || beat_valid || gearbox_active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  assign accept = in_valid && in_ready;

  // With rows of six the beat and descriptor registers have gates of their
  // own. Their enables come from registers because in_valid arrives late in
  // the cycle, and the loads below stay qualified by accept and take.
  logic beat_clk;
  logic running_clk;
  logic running_enable;

  if (ROW_SLOTS == 6) begin : g_load_gates
    prase_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (in_ready),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    prase_clock_gate u_running_gate (
      .clk         (clk),
      .enable      (running_enable),
      .test_enable (scan_en),
      .gated_clk   (running_clk)
    );
  end else begin : g_load_clocks
    assign beat_clk = data_clk;
    assign running_clk = data_clk;
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_pilot <= '0;
    end else if (accept) begin
      beat_data <= in_data;
      beat_pilot <= in_pilot;
    end
  end

  // window state
  logic        open;
  logic        opening;
  logic [9:0]  beats_left;
  logic        claimed;
  logic        pair;
  descriptor_t running;

  // judgement of the registered beat
  logic [7:0]  tag_distance;
  logic        gearbox_space;
  logic        gearbox_space_next;
  logic        gearbox_settled;
  logic        gearbox_done;
  logic        handing_over;
  logic        engine_ok;
  logic        beat_counted_last;

  logic        consume;
  logic        take;
  logic        claim;
  logic        append;
  logic        flush;
  logic        pop_next;
  logic        drop_next;
  logic [2:0]  cause_next;
  logic [7:0]  drop_tag_next;
  logic        open_next;
  logic [9:0]  beats_left_next;

  assign tag_distance = beat_tag - desc_head.tag;
  assign handing_over = gearbox_active || gearbox_done || window_load;
  assign engine_ok = engine_free && !claimed;
  assign beat_counted_last = beats_left == 10'd1;

  always_comb begin
    consume = 1'b0;
    take = 1'b0;
    claim = 1'b0;
    append = 1'b0;
    flush = 1'b0;
    pop_next = 1'b0;
    drop_next = 1'b0;
    cause_next = '0;
    drop_tag_next = '0;
    open_next = open;
    beats_left_next = beats_left;

    if (beat_valid && !open) begin
      if (!beat_first) begin
        consume = 1'b1;
      end else if (!handing_over && !desc_pop && desc_valid) begin
        if (tag_distance == 8'd0) begin
          take = 1'b1;
          pop_next = 1'b1;
          open_next = 1'b1;
          beats_left_next = {1'b0, desc_head.length_m1[10:2]} + 10'd1;
        end else if (tag_distance[7]) begin
          consume = 1'b1;
          drop_next = 1'b1;
          cause_next = DROP_TAG_BEHIND;
          drop_tag_next = beat_tag;
        end else begin
          pop_next = 1'b1;
          drop_next = 1'b1;
          cause_next = DROP_TAG_AHEAD;
          drop_tag_next = desc_head.tag;
        end
      end
    end else if (beat_valid) begin
      if (beat_first && !opening) begin
        // the beat stays and opens the next window
        flush = 1'b1;
        open_next = 1'b0;
        drop_next = 1'b1;
        cause_next = DROP_SECOND_FIRST;
        drop_tag_next = running.tag;
      end else if (gearbox_space && (!beat_counted_last || engine_ok)) begin
        consume = 1'b1;
        if (beat_counted_last && beat_last) begin
          append = 1'b1;
          claim = 1'b1;
          open_next = 1'b0;
        end else if (beat_counted_last || beat_last) begin
          flush = 1'b1;
          open_next = 1'b0;
          drop_next = 1'b1;
          cause_next = beat_last ? DROP_EARLY_LAST : DROP_MISSING_LAST;
          drop_tag_next = running.tag;
        end else begin
          append = 1'b1;
          beats_left_next = beats_left - 10'd1;
        end
      end
    end
  end

  // beat register control
  logic beat_valid_next;
  logic beat_first_next;

  assign beat_valid_next = accept || (beat_valid && !consume);
  assign beat_first_next = accept ? in_first : beat_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_tag <= '0;
    end else begin
      beat_valid <= beat_valid_next;
      if (accept) begin
        beat_first <= in_first;
        beat_last <= in_last;
        beat_tag <= in_tag;
      end
    end
  end

  // window state
  logic claimed_next;

  // the engine stays free until it has taken the claimed window
  assign claimed_next = claim || (claimed && engine_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      opening <= 1'b0;
      beats_left <= '0;
      claimed <= 1'b0;
    end else begin
      open <= open_next;
      beats_left <= beats_left_next;
      claimed <= claimed_next;
      if (take) begin
        opening <= 1'b1;
      end else if (consume || flush) begin
        opening <= 1'b0;
      end
    end
  end

  // take needs a registered first beat and no open window
  assign running_enable = beat_valid && beat_first && !open;

  always_ff @(posedge running_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= '0;
    end else if (take) begin
      running <= desc_head;
    end
  end

  // ready for the next beat
  logic ready_open;
  logic ready_idle;
  logic beat_sure;
  logic in_ready_next;

  // a registered non-first beat that will be taken in the next cycle; a
  // registered last beat is left out by ready_open
  assign beat_sure = !beat_first_next && (!open_next || gearbox_space_next);

  // an open window: the admitted beat may be the last by count
  // The last beat also waits until the gearbox has written every row that it
  // can and takes nothing in, so that what is left for the last beat's rows
  // follows from the descriptor alone and the window starts a fixed number
  // of cycles after the last beat, whatever the input gaps.
  assign ready_open = !(beat_valid_next && beats_left_next == 10'd1)
                      && ((beat_valid_next ? beats_left_next != 10'd2 : beats_left_next != 10'd1)
                          || (engine_free && !claimed_next && !beat_valid_next && gearbox_settled));

  // no window: a descriptor must be pending, and a one-beat window needs the engine
  assign ready_idle = desc_valid && !desc_pop && !pop_next
                      && (desc_head.length_m1 >= 11'd4 || (engine_free && !claimed_next && gearbox_settled));

  assign in_ready_next = (!beat_valid_next || beat_sure)
                         && (open_next ? ready_open : ready_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

  // queue and drop report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_pop <= 1'b0;
      drop_valid <= 1'b0;
      drop_cause <= '0;
      drop_tag <= '0;
    end else begin
      desc_pop <= pop_next;
      drop_valid <= drop_next;
      if (drop_next) begin
        drop_cause <= cause_next;
        drop_tag <= drop_tag_next;
      end
    end
  end

  // row gearbox
  logic [99:0] beat_elements;
  logic [2:0]  beat_count;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_elements[25*k +: 25] = {beat_pilot[k], beat_data[24*k +: 24]};
    end
  end

  // the last beat carries the remainder of L
  assign beat_count = beat_counted_last ? {1'b0, running.length_m1[1:0]} + 3'd1 : 3'd4;

  logic [9:0] window_rows;
  logic [8:0] window_groups;
  logic [8:0] window_symbols;

  // The four-slot gearbox's outputs are left unread with rows of six, so
  // synthesis removes it.
  logic         narrow_space, narrow_space_next, narrow_settled, narrow_active;
  logic         narrow_wr_en, narrow_wr_pair, narrow_done;
  logic [8:0]   narrow_wr_row;
  logic [127:0] narrow_wr_data;
  logic [9:0]   narrow_rows;
  logic [8:0]   narrow_groups, narrow_symbols;
  logic         wide_space, wide_space_next, wide_settled, wide_active;
  logic         wide_wr_en, wide_wr_pair, wide_done;
  logic [8:0]   wide_wr_row;
  logic [191:0] wide_wr_data;
  logic [9:0]   wide_rows;
  logic [8:0]   wide_groups, wide_symbols;

  prase_row_gearbox u_gearbox (
    .clk             (clk),
    .data_clk        (data_clk),
    .rst_n           (rst_n),
    .start           (take),
    .length          ({1'b0, desc_head.length_m1} + 12'd1),
    .tones           (desc_head.tones),
    .span_m1         (desc_head.span_m1),
    .flush           (flush),
    .append          (append),
    .append_count    (beat_count),
    .append_elements (beat_elements),
    .space           (narrow_space),
    .space_next      (narrow_space_next),
    .settled         (narrow_settled),
    .active          (narrow_active),
    .pair            (pair),
    .wr_en           (narrow_wr_en),
    .wr_pair         (narrow_wr_pair),
    .wr_row          (narrow_wr_row),
    .wr_data         (narrow_wr_data),
    .rows_done       (narrow_done),
    .rows            (narrow_rows),
    .groups          (narrow_groups),
    .symbols         (narrow_symbols)
  );

  if (ROW_SLOTS == 6) begin : g_wide
    prase_row_gearbox_wide u_gearbox (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .start           (take),
      .length          ({1'b0, desc_head.length_m1} + 12'd1),
      .tones           (desc_head.tones),
      .span_m1         (desc_head.span_m1),
      .flush           (flush),
      .append          (append),
      .append_count    (beat_count),
      .append_elements (beat_elements),
      .space           (wide_space),
      .space_next      (wide_space_next),
      .settled         (wide_settled),
      .active          (wide_active),
      .pair            (pair),
      .wr_en           (wide_wr_en),
      .wr_pair         (wide_wr_pair),
      .wr_row          (wide_wr_row),
      .wr_data         (wide_wr_data),
      .rows_done       (wide_done),
      .rows            (wide_rows),
      .groups          (wide_groups),
      .symbols         (wide_symbols)
    );
  end else begin : g_narrow
    assign {wide_space, wide_space_next, wide_settled, wide_active} = '0;
    assign {wide_wr_en, wide_wr_pair, wide_done, wide_wr_row, wide_wr_data} = '0;
    assign {wide_rows, wide_groups, wide_symbols} = '0;
  end

  assign gearbox_space      = ROW_SLOTS == 6 ? wide_space : narrow_space;
  assign gearbox_space_next = ROW_SLOTS == 6 ? wide_space_next : narrow_space_next;
  assign gearbox_settled    = ROW_SLOTS == 6 ? wide_settled : narrow_settled;
  assign gearbox_active     = ROW_SLOTS == 6 ? wide_active : narrow_active;
  assign gearbox_done       = ROW_SLOTS == 6 ? wide_done : narrow_done;
  assign wr_en              = ROW_SLOTS == 6 ? wide_wr_en : narrow_wr_en;
  assign wr_pair            = ROW_SLOTS == 6 ? wide_wr_pair : narrow_wr_pair;
  assign wr_row             = ROW_SLOTS == 6 ? wide_wr_row : narrow_wr_row;
  assign wr_data            = ROW_SLOTS == 6 ? (ROW_SLOTS*32)'(wide_wr_data) : (ROW_SLOTS*32)'(narrow_wr_data);
  assign window_rows        = ROW_SLOTS == 6 ? wide_rows : narrow_rows;
  assign window_groups      = ROW_SLOTS == 6 ? wide_groups : narrow_groups;
  assign window_symbols     = ROW_SLOTS == 6 ? wide_symbols : narrow_symbols;

  // hand-over, one cycle after the last row write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_load <= 1'b0;
      pair <= 1'b0;
    end else begin
      window_load <= gearbox_done;
      if (window_load) begin
        pair <= ~pair;
      end
    end
  end

  assign window.desc = running;
  assign window.rows = window_rows;
  assign window.groups = window_groups;
  assign window.symbols = window_symbols;
  assign window.pair = pair;

endmodule
