// Pass ends of the sequencer, bound into it in the six-lane testbenches

module prase_pass_check
  import prase_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       running,
  input logic       drain_end,
  input row_token_t token_lead
);

  // The Prase-CHE specification, section "Pass schedule and cycle budget",
  // has the sequencer wait after the last E row step for its lead, store
  // read and capture, lane and gather, 25 cycles at six lanes. So a pass is
  // left in the cycle that issues its last row step, also where an empty
  // cycle comes before that row, as in the paced last E pass of section
  // "Six-lane grade" (subsection "Output beats").
  localparam int DRAIN = LEAD + 2 + LANE_LAT + 4;

  logic       last_row;
  logic [5:0] since_row;

  assign last_row = token_lead.valid && token_lead.pass_last;

  // cycles since the last row step, held at 63
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) since_row <= '1;
    else if (token_lead.valid) since_row <= 6'd1;
    else if (since_row != '1) since_row <= since_row + 6'd1;
  end

  a_row_in_pass : assert property (
    @(posedge clk) disable iff (!rst_n) !token_lead.valid || running
  ) else $error("pass check: row %0d issued after the sequencer left its pass", token_lead.row);

  a_pass_left_on_last_row : assert property (
    @(posedge clk) disable iff (!rst_n) running && !last_row |=> running
  ) else $error("pass check: pass left without its last row step");

  a_drain_length : assert property (
    @(posedge clk) disable iff (!rst_n) !drain_end || since_row == 6'(DRAIN)
  ) else $error("pass check: drain ended %0d cycles after the last E row step, not %0d",
                since_row, DRAIN);

endmodule

bind prase_sequencer prase_pass_check u_pass_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .running    (state == STATE_RUN_M || state == STATE_RUN_E),
  .drain_end  (state == STATE_DRAIN && drain_count == 5'd0),
  .token_lead (token_lead)
);
