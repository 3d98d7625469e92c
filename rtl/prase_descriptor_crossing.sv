// Descriptor crossing from hclk to core_clk.
// A commit flips the request toggle while the slave holds the descriptor
// register still. The core detects the edge after three synchronizer flops,
// captures the held bus, and returns the toggle as the acknowledge. The
// captured descriptor waits three cycles before it is pushed, so that a
// hresetn that struck the held bus during the capture clears it first.

module prase_descriptor_crossing
  import prase_pkg::*;
(
  // fabric end
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hclk_clear,
  input  logic        commit,
  input  descriptor_t commit_desc,
  output logic        busy,

  // core end
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_clear,
  output logic        push,
  output descriptor_t push_desc
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_hclk;
  logic arrive;
  logic staged;
  logic [1:0] age;

  // request toggle
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (hclk_clear) begin
      request <= 1'b0;
    end else if (commit) begin
      request <= ~request;
    end
  end

  prase_sync #(
    .STAGES(3)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (hclk_clear),
    .d     (acknowledge),
    .q     (acknowledge_hclk)
  );

  assign busy = request ^ acknowledge_hclk;

  // core end
  prase_sync #(
    .STAGES(3)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .clear (core_clear),
    .d     (request),
    .q     (request_core)
  );

  assign arrive = request_core ^ acknowledge;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      acknowledge <= 1'b0;
    end else if (core_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  // capture and settle
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      staged <= 1'b0;
      age <= '0;
    end else if (core_clear) begin
      staged <= 1'b0;
      age <= '0;
    end else if (arrive) begin
      staged <= 1'b1;
      age <= '0;
    end else if (push) begin
      staged <= 1'b0;
    end else if (staged) begin
      age <= age + 2'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      push_desc <= '0;
    end else if (arrive && !core_clear) begin
      push_desc <= commit_desc;
    end
  end

  assign push = staged && age == 2'd2 && !core_clear;

endmodule
