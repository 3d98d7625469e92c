// Reset synchronizer: asserts at once, releases after two edges.
// In test_mode the reset input passes straight through, so that the tester
// controls every flop's reset.

module prase_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_n_sync = test_mode ? rst_n : second;

endmodule
