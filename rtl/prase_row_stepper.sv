// Row step counter for one pass: row, group, symbol and sub-beat, one token a
// cycle. Below the full group rate a group of one row step is preceded by an
// empty cycle, so that group ends lie at least two cycles apart and the
// estimate unit can work at half rate. Paced groups (the six-lane output's
// last E pass) are followed by an empty cycle instead.

module prase_row_stepper
  import prase_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // pass start and the pass's flags
  input  logic       start,
  input  logic       pass_e,
  input  logic       first_iter,
  input  logic       last_iter,

  // window shape
  input  logic [9:0] rows_m1,
  input  logic [9:0] rows_m2,
  input  logic [1:0] rows_per_group_m1,
  input  logic [2:0] span_m1,
  input  logic       two_subs,
  input  logic       full_rate,
  input  logic       pace_groups,
  input  logic       pair,

  output row_token_t token
);

  logic [1:0] row_in_group;
  logic [2:0] group_in_symbol;
  logic       bubble;

  // flags of the row after this one
  logic next_row_last;
  logic next_group_last;

  assign next_row_last = {1'b0, token.row} == rows_m2;
  assign next_group_last = next_row_last || rows_per_group_m1 == 2'd0
                           || (!token.group_last && row_in_group + 2'd1 == rows_per_group_m1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      row_in_group <= '0;
      group_in_symbol <= '0;
      bubble <= 1'b0;
    end else if (start) begin
      token <= '0;
      token.valid <= 1'b1;
      token.pass_e <= pass_e;
      token.first_iter <= first_iter;
      token.last_iter <= last_iter;
      token.pass_first <= 1'b1;
      token.pass_last <= rows_m1 == 10'd0 && !two_subs;
      token.group_first <= 1'b1;
      token.group_last <= rows_m1 == 10'd0 || rows_per_group_m1 == 2'd0;
      token.sub_last <= !two_subs;
      token.pair <= pair;
      row_in_group <= '0;
      group_in_symbol <= '0;
      bubble <= 1'b0;
    end else if (bubble) begin
      token.valid <= 1'b1;
      bubble <= 1'b0;
    end else if (token.valid) begin
      token.pass_first <= 1'b0;
      if (token.pass_last) begin
        token <= '0;
      end else if (!token.sub_last) begin
        token.sub <= 2'd1;
        token.sub_last <= 1'b1;
        token.pass_last <= {1'b0, token.row} == rows_m1;
      end else begin
        token.sub <= 2'd0;
        token.sub_last <= !two_subs;
        token.row <= token.row + 9'd1;
        token.pass_last <= next_row_last && !two_subs;
        token.group_last <= next_group_last;
        if (token.group_last && (pace_groups && token.pass_e && token.last_iter
            || !full_rate && !two_subs && (rows_per_group_m1 == 2'd0 || next_row_last))) begin
          token.valid <= 1'b0;
          bubble <= 1'b1;
        end
        if (token.group_last) begin
          token.group_first <= 1'b1;
          token.group <= token.group + 8'd1;
          row_in_group <= '0;
          if (group_in_symbol == span_m1) begin
            group_in_symbol <= '0;
            token.symbol <= token.symbol + 8'd1;
          end else begin
            group_in_symbol <= group_in_symbol + 3'd1;
          end
        end else begin
          token.group_first <= 1'b0;
          row_in_group <= row_in_group + 2'd1;
        end
      end
    end
  end

endmodule
