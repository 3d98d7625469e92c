// Output stage for rows of six slots, the east ports
//
// A group leaves in beats of four LLRs, as with rows of four: a 12-tone group
// is two rows and three beats, and a 6-tone group one row and two beats, the
// second with two empty slots. A row's first beat leaves at once and a second
// one in the next cycle, which the sequencer leaves empty in the last E
// pass. The window's last beat is held for the results, as in the four-slot
// output stage.

module prase_output_wide
  import prase_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  window_config_t      config_window,
  input  row_token_t          lane_token,
  input  logic [LANES*16-1:0] lane_llr,

  // valid bits of slots 2 and 4 at the lanes' inputs, with row_token
  input  logic [1:0]          row_valid,

  input  logic                est_result_valid,
  input  logic [15:0]         est_offset,
  input  logic [15:0]         est_rate,
  input  logic [15:0]         est_snr,

  output logic                out_valid,
  output logic [63:0]         out_llr,
  output logic                out_first,
  output logic                out_last,
  output logic [7:0]          out_tag,
  output logic [15:0]         out_offset,
  output logic [15:0]         out_rate,
  output logic [15:0]         out_snr,

  output logic                result_valid,
  output result_t             result
);

  localparam int SLOTS = 6;

  // everything but the slot valid delay runs on the stage gate
  logic stage_clk;

  // slot valid bits, delayed with the lanes
  logic [1:0] valid_delay [LANE_LAT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_LAT; stage++) valid_delay[stage] <= '0;
    end else begin
      valid_delay[0] <= row_valid;
      for (int stage = 1; stage < LANE_LAT; stage++) valid_delay[stage] <= valid_delay[stage-1];
    end
  end

  // row gather
  logic        beat;
  logic        row_done;
  logic        pass_start;
  logic [95:0] gathered;
  logic [95:0] row_llr;
  logic [1:0]  row_more;
  logic [1:0]  more;
  logic        row_first;
  logic        first;
  logic [7:0]  tag;
  logic [7:0]  window_tag;

  assign beat       = lane_token.valid && lane_token.pass_e && lane_token.last_iter;
  assign row_done   = beat && lane_token.sub_last;
  assign pass_start = beat && lane_token.pass_first && lane_token.sub == 2'd0;
  assign first      = lane_token.sub == 2'd0 ? lane_token.pass_first : row_first;
  assign more       = lane_token.sub == 2'd0 ? valid_delay[LANE_LAT-1] : row_more;
  assign window_tag = pass_start ? config_window.tag : tag;

  // Six lanes fill a row in one step, so only five lanes keep the slots of
  // earlier sub-beats.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (LANES == 6 || int'(lane_token.sub) == slot_sub(LANES, slot))
        row_llr[slot*16 +: 16] = lane_llr[slot_lane(LANES, slot)*16 +: 16];
      else
        row_llr[slot*16 +: 16] = gathered[slot*16 +: 16];
    end
  end

  if (LANES == 6) begin : g_one_step
    assign gathered = '0;
  end else begin : g_gather
    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) gathered <= '0;
      else if (beat) gathered <= row_llr;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_first <= 1'b0;
      row_more  <= '0;
      tag       <= '0;
    end else begin
      if (beat && lane_token.sub == 2'd0) begin
        row_first <= lane_token.pass_first;
        row_more  <= valid_delay[LANE_LAT-1];
      end
      if (pass_start) tag <= config_window.tag;
    end
  end

  // beats of the row
  // A group's first row keeps slots 4 and 5 for its second row's first beat.
  logic [31:0] carry;
  logic [63:0] now_llr;
  logic        later;
  logic [63:0] later_llr;
  logic        second_row;

  assign second_row = !lane_token.group_first;
  assign now_llr    = second_row ? {row_llr[31:0], carry} : row_llr[63:0];
  assign later      = second_row ? more[0] : lane_token.group_last && more[1];
  assign later_llr  = second_row ? row_llr[95:32] : {32'd0, row_llr[95:64]};

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) carry <= '0;
    else if (row_done && !lane_token.group_last) carry <= row_llr[95:64];
  end

  // second beat, one cycle later
  logic        pending;
  logic        pending_last;
  logic [63:0] pending_llr;
  logic [7:0]  pending_tag;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_last <= 1'b0;
      pending_llr  <= '0;
      pending_tag  <= '0;
    end else begin
      pending <= row_done && later;
      if (row_done && later) begin
        pending_last <= lane_token.pass_last;
        pending_llr  <= later_llr;
        pending_tag  <= window_tag;
      end
    end
  end

  // last beat, held for the results
  logic        held;
  logic [63:0] held_llr;
  logic        held_first;
  logic        release_last;
  logic        now_last;

  assign release_last = held && est_result_valid;
  assign now_last = row_done && lane_token.pass_last && !later;

  // The port registers clear in the cycle after each beat, so out_valid keeps
  // the gate open for that cycle. out_first, out_last and result_valid are
  // set only with it.
  prase_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (beat || pending || release_last || out_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      held_llr   <= '0;
      held_first <= 1'b0;
    end else begin
      if (now_last) begin
        held       <= 1'b1;
        held_llr   <= now_llr;
        held_first <= first;
      end else if (pending && pending_last) begin
        held       <= 1'b1;
        held_llr   <= pending_llr;
        held_first <= 1'b0;
      end else if (release_last) begin
        held <= 1'b0;
      end
    end
  end

  // east ports and result
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_llr      <= '0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      out_tag      <= '0;
      out_offset   <= '0;
      out_rate     <= '0;
      out_snr      <= '0;
      result_valid <= 1'b0;
      result       <= '0;
    end else begin
      out_valid    <= 1'b0;
      out_first    <= 1'b0;
      out_last     <= 1'b0;
      result_valid <= 1'b0;
      if (release_last) begin
        out_valid    <= 1'b1;
        out_llr      <= held_llr;
        out_first    <= held_first;
        out_last     <= 1'b1;
        out_tag      <= tag;
        out_offset   <= est_offset;
        out_rate     <= est_rate;
        out_snr      <= est_snr;
        result_valid <= 1'b1;
        result       <= '{tag: tag, snr: est_snr, rate: est_rate, offset: est_offset};
      end else if (pending && !pending_last) begin
        out_valid <= 1'b1;
        out_llr   <= pending_llr;
        out_tag   <= pending_tag;
      end else if (row_done && !now_last) begin
        out_valid <= 1'b1;
        out_llr   <= now_llr;
        out_first <= first;
        out_tag   <= window_tag;
      end
    end
  end

  // the results come only for a held last beat, and never with another beat
  a_result_held : assert property (
    @(posedge clk) disable iff (!rst_n) !est_result_valid || held
  );
  a_release_alone : assert property (
    @(posedge clk) disable iff (!rst_n) !(release_last && (row_done || pending))
  );
  a_second_beat_alone : assert property (
    @(posedge clk) disable iff (!rst_n) !(pending && row_done)
  );

endmodule
