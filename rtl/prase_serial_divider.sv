// Sequential restoring divider for the solve and the SNR
//
// The caller loads a dividend and a divisor, then asserts step for
// QUOTIENT_BITS / STEPS cycles, or fewer when the dividend was loaded shifted
// up and only its top bits are wanted. The dividend's bits above
// QUOTIENT_BITS seed the remainder, and overflow flags a quotient that would
// not fit in QUOTIENT_BITS.

module prase_serial_divider #(
  parameter int DIVIDEND_WIDTH = 58,
  parameter int DIVISOR_WIDTH = 32,
  parameter int QUOTIENT_BITS = 24,
  parameter int STEPS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_BITS-1:0]  quotient,
  output logic                      overflow
);

  logic [DIVISOR_WIDTH-1:0] divisor_q;
  logic [DIVISOR_WIDTH-1:0] remainder;

  // seed
  logic [DIVIDEND_WIDTH-1:0] dividend_top;

  if (QUOTIENT_BITS < DIVIDEND_WIDTH) begin : g_top
    assign dividend_top = DIVIDEND_WIDTH'(dividend[DIVIDEND_WIDTH-1:QUOTIENT_BITS]);
  end else begin : g_no_top
    assign dividend_top = '0;
  end

  // STEPS restoring steps
  logic [DIVISOR_WIDTH-1:0] remainder_next;
  logic [QUOTIENT_BITS-1:0] quotient_next;

  always_comb begin
    logic [DIVISOR_WIDTH+1:0] difference;
    remainder_next = remainder;
    quotient_next = quotient;
    // one subtraction a step, its borrow giving the quotient bit
    for (int s = 0; s < STEPS; s++) begin
      difference = {1'b0, remainder_next, quotient_next[QUOTIENT_BITS-1]} - {2'b0, divisor_q};
      if (!difference[DIVISOR_WIDTH+1]) begin
        remainder_next = difference[DIVISOR_WIDTH-1:0];
        quotient_next = {quotient_next[QUOTIENT_BITS-2:0], 1'b1};
      end else begin
        remainder_next = {remainder_next[DIVISOR_WIDTH-2:0], quotient_next[QUOTIENT_BITS-1]};
        quotient_next = {quotient_next[QUOTIENT_BITS-2:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_q <= '0;
      remainder <= '0;
      quotient <= '0;
      overflow <= 1'b0;
    end else if (load) begin
      divisor_q <= divisor;
      remainder <= DIVISOR_WIDTH'(dividend_top);
      quotient <= dividend[QUOTIENT_BITS-1:0];
      overflow <= dividend_top >= DIVIDEND_WIDTH'(divisor);
    end else if (step) begin
      remainder <= remainder_next;
      quotient <= quotient_next;
    end
  end

endmodule
