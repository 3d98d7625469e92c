// Result and drop reports from core_clk to hclk.
// A report is a 60-bit word {lost, cause, result}, with cause 0 for a
// result, 1 to 5 for a drop (tag in the result's tag field) and 7 for a word
// that only carries the lost flag. It crosses as a toggle request with the
// word held until the acknowledge returns. A report made while one is in
// flight is lost, and the next word carries the lost flag. The fabric end
// applies a captured word three cycles later, so that a core reset that
// struck the held word during the capture clears it first.
//
// While hresetn is seen on the core side, the core end is held clear and
// counts the windows that have taken their descriptors. Their results and
// drops are not reported, because the fabric reset came after their
// descriptors were committed.

module prase_report_crossing
  import prase_pkg::*;
(
  // core end
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_clear,
  input  logic        result_valid,
  input  result_t     result,
  input  logic        drop_valid,
  input  logic [2:0]  drop_cause,
  input  logic [7:0]  drop_tag,
  input  logic        desc_taken,

  // fabric end
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hclk_clear,
  output logic        report_valid,
  output logic [59:0] report
);

  localparam logic [2:0] CAUSE_RESULT = 3'd0;
  localparam logic [2:0] CAUSE_LOST = 3'd7;

  logic        request;
  logic        request_hclk;
  logic        acknowledge;
  logic        acknowledge_core;
  logic        busy;
  logic [59:0] held;
  logic        lost;
  logic [1:0]  open_windows;
  logic [1:0]  open_next;
  logic [1:0]  muted;

  // window accounting
  logic drop_window;
  logic drop_descriptor;
  logic mute_result;
  logic mute_drop;
  logic send_result;
  logic send_drop;

  assign drop_window = drop_valid && (drop_cause == DROP_MISSING_LAST
                                      || drop_cause == DROP_EARLY_LAST
                                      || drop_cause == DROP_SECOND_FIRST);
  assign drop_descriptor = drop_valid && drop_cause == DROP_TAG_AHEAD;

  assign mute_result = result_valid && muted != 2'd0;
  assign mute_drop = drop_window && muted > {1'b0, mute_result};
  assign send_result = result_valid && !mute_result && !core_clear;
  assign send_drop = drop_valid && !mute_drop && !core_clear;

  // held within 0 to 3, so that a stray result cannot wrap the count
  logic [2:0] open_in;
  logic [2:0] open_out;

  assign open_in = {1'b0, open_windows} + {2'b0, desc_taken && !drop_descriptor};
  assign open_out = {2'b0, result_valid} + {2'b0, drop_window};

  always_comb begin
    if (open_in <= open_out) begin
      open_next = 2'd0;
    end else if (open_in - open_out > 3'd3) begin
      open_next = 2'd3;
    end else begin
      open_next = 2'(open_in - open_out);
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      open_windows <= '0;
    end else begin
      open_windows <= open_next;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      muted <= '0;
    end else if (core_clear) begin
      muted <= open_next;
    end else begin
      muted <= muted - {1'b0, mute_result} - {1'b0, mute_drop};
    end
  end

  // core end of the handshake
  prase_sync #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .clear (core_clear),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

  assign busy = request ^ acknowledge_core;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request <= 1'b0;
      lost <= 1'b0;
      held <= '0;
    end else if (core_clear) begin
      request <= 1'b0;
      lost <= 1'b0;
    end else if (busy) begin
      if (send_result || send_drop) begin
        lost <= 1'b1;
      end
    end else if (send_result) begin
      request <= ~request;
      lost <= 1'b0;
      held <= {lost || send_drop, CAUSE_RESULT, result};
    end else if (send_drop) begin
      request <= ~request;
      lost <= 1'b0;
      held <= {lost, drop_cause, drop_tag, 48'd0};
    end else if (lost) begin
      request <= ~request;
      lost <= 1'b0;
      held <= {1'b1, CAUSE_LOST, 56'd0};
    end
  end

  // fabric end
  logic       arrive;
  logic       staged;
  logic [1:0] age;

  prase_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (hclk_clear),
    .d     (request),
    .q     (request_hclk)
  );

  assign arrive = request_hclk ^ acknowledge;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end else if (hclk_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_hclk;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      staged <= 1'b0;
      age <= '0;
    end else if (hclk_clear) begin
      staged <= 1'b0;
      age <= '0;
    end else if (arrive) begin
      staged <= 1'b1;
      age <= '0;
    end else if (report_valid) begin
      staged <= 1'b0;
    end else if (staged) begin
      age <= age + 2'd1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      report <= '0;
    end else if (arrive && !hclk_clear) begin
      report <= held;
    end
  end

  assign report_valid = staged && age == 2'd2 && !hclk_clear;

endmodule
