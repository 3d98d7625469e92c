// Output stage, the east ports
//
// In the last E pass the lanes' LLRs of each row are gathered over its
// sub-beats and leave as one beat. The window's last beat is held until the
// estimate unit has the SNR, and then leaves with the window results, which
// go to the control unit in the same cycle.

module prase_output
  import prase_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  window_config_t      config_window,
  input  row_token_t          lane_token,
  input  logic [LANES*16-1:0] lane_llr,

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

  localparam int SLOTS = 4;

  // row gather
  logic        beat;
  logic        row_done;
  logic        pass_start;
  logic [63:0] gathered;
  logic [63:0] row_llr;
  logic        row_first;
  logic        first;
  logic [7:0]  tag;
  logic [7:0]  window_tag;

  assign beat       = lane_token.valid && lane_token.pass_e && lane_token.last_iter;
  assign row_done   = beat && lane_token.sub_last;
  assign pass_start = beat && lane_token.pass_first && lane_token.sub == 2'd0;
  assign first      = lane_token.sub == 2'd0 ? lane_token.pass_first : row_first;
  assign window_tag = pass_start ? config_window.tag : tag;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (int'(lane_token.sub) == slot_sub(LANES, slot))
        row_llr[slot*16 +: 16] = lane_llr[slot_lane(LANES, slot)*16 +: 16];
      else
        row_llr[slot*16 +: 16] = gathered[slot*16 +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gathered  <= '0;
      row_first <= 1'b0;
      tag       <= '0;
    end else begin
      if (beat) gathered <= row_llr;
      if (beat && lane_token.sub == 2'd0) row_first <= lane_token.pass_first;
      if (pass_start) tag <= config_window.tag;
    end
  end

  // last beat, held for the results
  logic        held;
  logic [63:0] held_llr;
  logic        held_first;
  logic        release_last;

  assign release_last = held && est_result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= 1'b0;
      held_llr   <= '0;
      held_first <= 1'b0;
    end else begin
      if (row_done && lane_token.pass_last) begin
        held       <= 1'b1;
        held_llr   <= row_llr;
        held_first <= first;
      end else if (release_last) begin
        held <= 1'b0;
      end
    end
  end

  // east ports and result
  always_ff @(posedge clk or negedge rst_n) begin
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
      end else if (row_done && !lane_token.pass_last) begin
        out_valid <= 1'b1;
        out_llr   <= row_llr;
        out_first <= first;
        out_tag   <= window_tag;
      end
    end
  end

  // the results come only for a held last beat, and never with another row
  a_result_held : assert property (
    @(posedge clk) disable iff (!rst_n) !est_result_valid || held
  );
  a_release_alone : assert property (
    @(posedge clk) disable iff (!rst_n) !(release_last && row_done)
  );

endmodule
