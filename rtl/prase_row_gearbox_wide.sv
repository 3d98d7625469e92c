// Row gearbox of the input writer for rows of six slots.
// Elements of the open window are appended to a twelve-element buffer, a
// beat at a time, and each cycle one row of up to six elements of one group
// is cut from its front once the buffer holds them. The buffer shifts down by
// the row taken, so three beats of a full group make two rows. Rows, groups
// and symbols are counted as the rows leave, as in the four-slot gearbox.

module prase_row_gearbox_wide
  import prase_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // window shape, taken on start
  input  logic         start,
  input  logic [11:0]  length,
  input  logic [1:0]   tones,
  input  logic [2:0]   span_m1,
  input  logic         flush,

  // elements of one beat, {pilot, q, i} each
  input  logic         append,
  input  logic [2:0]   append_count,
  input  logic [99:0]  append_elements,
  output logic         space,
  output logic         space_next,
  output logic         settled,
  output logic         active,

  // loading pair
  input  logic         pair,
  output logic         wr_en,
  output logic         wr_pair,
  output logic [8:0]   wr_row,
  output logic [191:0] wr_data,

  // window counts, held after the last row
  output logic         rows_done,
  output logic [9:0]   rows,
  output logic [8:0]   groups,
  output logic [8:0]   symbols
);

  localparam int DEPTH = 12;
  localparam int SLOTS = 6;

  logic [24:0] element [DEPTH];
  logic [3:0]  count;
  logic [3:0]  group_size;
  logic [3:0]  group_left;
  logic [11:0] elements_left;
  logic [2:0]  span;
  logic [2:0]  group_in_symbol;

  function automatic logic [3:0] tones_size(logic [1:0] code);
    unique case (code)
      TONES_12: return 4'd12;
      TONES_6:  return 4'd6;
      TONES_3:  return 4'd3;
      default:  return 4'd1;
    endcase
  endfunction

  function automatic logic [3:0] group_fill(logic [3:0] size, logic [11:0] left);
    return left < {8'd0, size} ? left[3:0] : size;
  endfunction

  // row cut
  logic [2:0] take;
  logic       emit;
  logic [3:0] shift;
  logic [3:0] kept;
  logic       group_ends;
  logic       window_ends;

  assign take = group_left >= 4'd6 ? 3'd6 : group_left[2:0];
  assign emit = active && count >= {1'b0, take} && !flush;
  assign shift = emit ? {1'b0, take} : 4'd0;
  assign kept = count - shift;
  assign group_ends = group_left == {1'b0, take};
  assign window_ends = elements_left == {9'd0, take};

  assign space = count <= 4'd8;
  assign space_next = flush || (kept + (append ? {1'b0, append_count} : 4'd0)) <= 4'd8;
  assign settled = !emit && !append;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      group_size <= '0;
      group_left <= '0;
      elements_left <= '0;
      span <= '0;
      group_in_symbol <= '0;
      rows <= '0;
      groups <= '0;
      symbols <= '0;
      rows_done <= 1'b0;
    end else begin
      rows_done <= 1'b0;
      if (flush) begin
        active <= 1'b0;
        count <= '0;
      end else if (start) begin
        active <= 1'b1;
        count <= '0;
        group_size <= tones_size(tones);
        group_left <= group_fill(tones_size(tones), length);
        elements_left <= length;
        span <= span_m1;
        group_in_symbol <= '0;
        rows <= '0;
        groups <= '0;
        symbols <= '0;
      end else begin
        count <= kept + (append ? {1'b0, append_count} : 4'd0);
        if (emit) begin
          rows <= rows + 10'd1;
          elements_left <= elements_left - {9'd0, take};
          if (group_ends) begin
            groups <= groups + 9'd1;
            if (group_in_symbol == 3'd0) begin
              symbols <= symbols + 9'd1;
            end
            group_in_symbol <= group_in_symbol == span ? 3'd0 : group_in_symbol + 3'd1;
            group_left <= group_fill(group_size, elements_left - {9'd0, take});
          end else begin
            group_left <= group_left - {1'b0, take};
          end
          if (window_ends) begin
            active <= 1'b0;
            rows_done <= 1'b1;
          end
        end
      end
    end
  end

  // element buffer, shifted down by the row taken
  // The buffer changes only on an append or a row cut, and the row slots
  // only on a cut, so each has a gate on that.
  logic element_clk;
  logic slot_clk;

  prase_clock_gate u_element_gate (
    .clk         (clk),
    .enable      (append || emit),
    .test_enable (scan_en),
    .gated_clk   (element_clk)
  );

  prase_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge element_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DEPTH; j++) begin
        element[j] <= '0;
      end
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j < int'(kept)) begin
          element[j] <= element[(j + int'(shift)) % DEPTH];
        end else if (append && j - int'(kept) < 4) begin
          element[j] <= append_elements[25*(j - int'(kept)) +: 25];
        end
      end
    end
  end

  // row register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_pair <= 1'b0;
      wr_row <= '0;
    end else begin
      wr_en <= emit;
      if (emit) begin
        wr_pair <= pair;
        wr_row <= rows[8:0];
      end
    end
  end

  // slots: spare bits, valid, element
  logic [25:0] row_slot [SLOTS];

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        row_slot[k] <= '0;
      end
    end else if (emit) begin
      for (int k = 0; k < SLOTS; k++) begin
        row_slot[k] <= k < take ? {1'b1, element[k]} : 26'd0;
      end
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    assign wr_data[32*k +: 32] = {6'd0, row_slot[k]};
  end

endmodule
