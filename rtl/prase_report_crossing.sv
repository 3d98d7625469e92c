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
// marks every window that has taken its descriptor, the one loading and those
// in the engine. The marked windows' results and drops are not reported,
// because their descriptors were committed before the fabric reset. Windows
// finish loading and leave the engine in order, and a marked window is older
// than any unmarked one, so a flag for the loading window and a count of the
// oldest engine windows hold the marks.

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
  input  logic        window_load,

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

  // window accounting
  logic       drop_window;
  logic       drop_descriptor;
  logic       window_opens;
  logic       mute_result;
  logic       mute_drop;
  logic       send_result;
  logic       send_drop;

  assign drop_window = drop_valid && (drop_cause == DROP_MISSING_LAST
                                      || drop_cause == DROP_EARLY_LAST
                                      || drop_cause == DROP_SECOND_FIRST);
  assign drop_descriptor = drop_valid && drop_cause == DROP_TAG_AHEAD;
  assign window_opens = desc_taken && !drop_descriptor;

  // The loading window's mark is set throughout the clear, whether or not a
  // window is loading, because only a window that opens later clears it and
  // only an open window can be dropped or handed over.
  logic loading_muted;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      loading_muted <= 1'b0;
    end else if (core_clear) begin
      loading_muted <= 1'b1;
    end else if (window_opens) begin
      loading_muted <= 1'b0;
    end
  end

  // engine windows, held within 0 to 3 so that a stray result cannot wrap
  logic [1:0] engine_windows;
  logic [1:0] engine_muted;
  logic [2:0] engine_in;
  logic [1:0] engine_next;

  assign engine_in = {1'b0, engine_windows} + {2'b0, window_load};

  always_comb begin
    if (engine_in <= {2'b0, result_valid}) begin
      engine_next = 2'd0;
    end else if (engine_in - {2'b0, result_valid} > 3'd3) begin
      engine_next = 2'd3;
    end else begin
      engine_next = 2'(engine_in - {2'b0, result_valid});
    end
  end

  assign mute_result = result_valid && engine_muted != 2'd0;
  assign mute_drop = drop_window && loading_muted;
  assign send_result = result_valid && !mute_result && !core_clear;
  assign send_drop = drop_valid && !mute_drop && !core_clear;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      engine_windows <= '0;
      engine_muted <= '0;
    end else begin
      engine_windows <= engine_next;
      if (core_clear) begin
        engine_muted <= engine_next;
      end else begin
        engine_muted <= engine_muted - {1'b0, mute_result} + {1'b0, window_load && loading_muted};
      end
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
