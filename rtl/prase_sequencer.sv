// Pass sequencer.
// A loaded window runs K iterations of an M pass and an E pass. Each pass
// issues one row step a cycle on token_lead. After an M pass we wait for
// solve_done, and after an E pass for a fixed drain that covers the last
// posterior write. token repeats token_lead LEAD cycles later: a second
// stepper is started by the same start pulse through a LEAD-stage delay,
// which costs far fewer flops than delaying the token itself.

module prase_sequencer
  import prase_pkg::*;
#(
  parameter int LANES = 4,
  parameter bit FULL_GROUP_RATE = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,

  input  logic           window_load,
  input  window_t        window,
  output logic           engine_free,
  output logic           engine_busy,
  input  logic           solve_done,

  output row_token_t     token_lead,
  output row_token_t     token,
  output window_config_t config_window
);

  // An unknown module stops elaboration for any unsupported count.
  if (LANES < 2 || LANES > 6) begin : g_lanes_unsupported
    prase_lanes_not_supported u_stop ();
  end

  // Five lanes take a row of six slots in two sub-beats.
  localparam logic TWO_SUBS = LANES < 4 || LANES == 5;

  // last E row step to the next pass: lead, store read, lane, gather
  localparam int DRAIN = LEAD + 2 + LANE_LAT + 4;

  // The stepper raises pass_last already on an empty cycle before a pass's
  // last row, which the paced last E pass has at six lanes. There we leave
  // the pass on the row itself, so that the drain counts from it.
  localparam logic END_ON_ROW = LANES == 6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAUNCH_M,
    STATE_RUN_M,
    STATE_WAIT_SOLVE,
    STATE_RUN_E,
    STATE_DRAIN
  } state_t;

  state_t     state;
  logic [1:0] iteration;
  logic [1:0] iterations_m1;
  logic [4:0] drain_count;

  // window shape
  logic [9:0] rows_m1;
  logic [9:0] rows_m2;
  logic [1:0] rows_per_group_m1;
  logic [2:0] span_m1;
  logic       pair;
  logic       pace_groups;

  // pass flags, held from the lead start to the next
  logic pass_e;
  logic first_iter;
  logic last_iter;

  logic start_lead;
  logic start_e;
  logic [LEAD-1:0] start_delay;

  assign start_e = state == STATE_WAIT_SOLVE && solve_done;
  assign start_lead = state == STATE_LAUNCH_M || start_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      engine_busy <= 1'b0;
      iteration <= '0;
      drain_count <= '0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (window_load) begin
            state <= STATE_LAUNCH_M;
            engine_busy <= 1'b1;
            iteration <= '0;
          end
        end
        STATE_LAUNCH_M: begin
          state <= STATE_RUN_M;
        end
        STATE_RUN_M: begin
          if (token_lead.pass_last && (token_lead.valid || !END_ON_ROW)) begin
            state <= STATE_WAIT_SOLVE;
          end
        end
        STATE_WAIT_SOLVE: begin
          if (solve_done) begin
            state <= STATE_RUN_E;
          end
        end
        STATE_RUN_E: begin
          if (token_lead.pass_last && (token_lead.valid || !END_ON_ROW)) begin
            state <= STATE_DRAIN;
            drain_count <= 5'(DRAIN - 1);
          end
        end
        STATE_DRAIN: begin
          if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
          end else if (iteration == iterations_m1) begin
            state <= STATE_IDLE;
            engine_busy <= 1'b0;
          end else begin
            state <= STATE_LAUNCH_M;
            iteration <= iteration + 2'd1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign engine_free = !engine_busy;

  // window settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_window <= '0;
      iterations_m1 <= '0;
      rows_m1 <= '0;
      rows_m2 <= '0;
      rows_per_group_m1 <= '0;
      span_m1 <= '0;
      pair <= 1'b0;
    end else if (state == STATE_IDLE && window_load) begin
      config_window.tag <= window.desc.tag;
      config_window.bpsk <= window.desc.bpsk;
      config_window.llr_shift <= window.desc.llr_shift;
      config_window.symbols <= window.symbols;
      iterations_m1 <= window.desc.iterations_m1;
      rows_m1 <= window.rows - 10'd1;
      rows_m2 <= window.rows - 10'd2;
      span_m1 <= window.desc.span_m1;
      pair <= window.pair;
      unique case (window.desc.tones)
        TONES_12: rows_per_group_m1 <= LANES > 4 ? 2'd1 : 2'd2;
        TONES_6:  rows_per_group_m1 <= LANES > 4 ? 2'd0 : 2'd1;
        default:  rows_per_group_m1 <= 2'd0;
      endcase
    end
  end

  // The output port takes a beat of four LLRs a cycle, so with rows of six
  // the last E pass leaves an empty cycle after every 12- and 6-tone group.
  if (LANES == 6) begin : g_pace
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) pace_groups <= 1'b0;
      else if (state == STATE_IDLE && window_load)
        pace_groups <= window.desc.tones == TONES_12 || window.desc.tones == TONES_6;
    end
  end else begin : g_no_pace
    assign pace_groups = 1'b0;
  end

  // pass flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_e <= 1'b0;
      first_iter <= 1'b0;
      last_iter <= 1'b0;
    end else if (start_lead) begin
      pass_e <= start_e;
      first_iter <= iteration == 2'd0;
      last_iter <= iteration == iterations_m1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LEAD-2:0], start_lead};
    end
  end

  prase_row_stepper u_lead_stepper (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start_lead),
    .pass_e            (start_e),
    .first_iter        (iteration == 2'd0),
    .last_iter         (iteration == iterations_m1),
    .rows_m1           (rows_m1),
    .rows_m2           (rows_m2),
    .rows_per_group_m1 (rows_per_group_m1),
    .span_m1           (span_m1),
    .two_subs          (TWO_SUBS),
    .full_rate         (FULL_GROUP_RATE),
    .pace_groups       (pace_groups),
    .pair              (pair),
    .token             (token_lead)
  );

  prase_row_stepper u_stepper (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start_delay[LEAD-1]),
    .pass_e            (pass_e),
    .first_iter        (first_iter),
    .last_iter         (last_iter),
    .rows_m1           (rows_m1),
    .rows_m2           (rows_m2),
    .rows_per_group_m1 (rows_per_group_m1),
    .span_m1           (span_m1),
    .two_subs          (TWO_SUBS),
    .full_rate         (FULL_GROUP_RATE),
    .pace_groups       (pace_groups),
    .pair              (pair),
    .token             (token)
  );

  // a window is handed over only while the engine is free
  assert property (@(posedge clk) disable iff (!rst_n)
    !window_load || state == STATE_IDLE);

endmodule
