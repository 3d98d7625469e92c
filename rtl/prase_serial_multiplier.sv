// One path of the solve's shift-add multiplier, two terms a step
//
// Each step adds two terms to the accumulator, doubled first when double is
// set. The caller gates each term by its multiplier digit and passes a
// subtracted term as its complement with its carry set, so that Horner's
// rule over the digits, most significant first, forms a sum of products.
// The arithmetic is modulo 2^WIDTH, which is exact whenever the final sum
// fits, whatever the partial sums do.

module prase_serial_multiplier #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             step,
  input  logic             double,
  input  logic [WIDTH-1:0] term_a,
  input  logic             carry_a,
  input  logic [WIDTH-1:0] term_b,
  input  logic             carry_b,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] base;

  assign base = double ? {sum[WIDTH-2:0], 1'b0} : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sum <= '0;
    else if (clear) sum <= '0;
    else if (step) sum <= base + term_a + term_b + WIDTH'(carry_a) + WIDTH'(carry_b);
  end

endmodule
