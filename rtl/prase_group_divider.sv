// Least-squares channel part h = sat16(trunc(128*C/Q)), one part a cycle
//
// Below the full group rate the I and Q parts of a group enter on
// consecutive cycles and share the stages, which is enough because groups
// come at most every other cycle. At the full rate each part has a divider.
// Stage 1 takes the magnitude, checks for a quotient of 2^15 or more (which
// saturates) and does the first quotient bit, and each later stage does two
// more, so the 15 bits leave the eighth register. Sign, saturation and the
// no-reference case are applied after it. With STAGE_GATES each stage has
// a clock gate and loads only when the stage before holds a part (load[s]).

module prase_group_divider #(
  parameter bit STAGE_GATES = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [8:1]         load,
  input  logic signed [23:0] corr,
  input  logic [18:0]        energy,
  output logic signed [15:0] h,
  output logic [18:0]        energy_out
);

  localparam int STAGES = 8;

  typedef struct packed {
    logic        negative;
    logic        overflow;
    logic [18:0] divisor;
    logic [18:0] remainder;
    logic [14:0] bits;
  } part_t;

  function automatic part_t divide_step(input part_t p);
    logic [20:0] difference;
    part_t n;
    n = p;
    // one subtraction, its borrow giving the quotient bit
    difference = {1'b0, p.remainder, p.bits[14]} - {2'b0, p.divisor};
    n.bits = {p.bits[13:0], !difference[20]};
    n.remainder = difference[20] ? {p.remainder[17:0], p.bits[14]} : difference[18:0];
    return n;
  endfunction

  part_t part [1:STAGES];
  part_t first;

  // stage clocks
  logic stage_clk [1:STAGES];

  for (genvar s = 1; s <= STAGES; s++) begin : g_clock
    if (STAGE_GATES) begin : g_gate
      prase_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );
    end else begin : g_free
      assign stage_clk[s] = clk;
    end
  end

  // magnitude and saturation check
  always_comb begin
    logic [23:0] magnitude;
    magnitude = corr[23] ? 24'(-corr) : 24'(corr);
    first.negative = corr[23];
    first.overflow = {3'b0, magnitude[23:8]} >= energy;
    first.divisor = energy;
    first.remainder = {3'b0, magnitude[23:8]};
    first.bits = {magnitude[7:0], 7'b0};
  end

  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) part[1] <= '0;
    else part[1] <= divide_step(first);
  end

  for (genvar s = 2; s <= STAGES; s++) begin : g_stage
    always_ff @(posedge stage_clk[s] or negedge rst_n) begin
      if (!rst_n) part[s] <= '0;
      else part[s] <= divide_step(divide_step(part[s-1]));
    end
  end

  assign energy_out = part[STAGES].divisor;

  // sign, saturation, no reference
  always_comb begin
    logic [14:0] magnitude;
    magnitude = part[STAGES].overflow ? 15'h7fff : part[STAGES].bits;
    if (part[STAGES].divisor == '0) h = '0;
    else h = part[STAGES].negative ? -16'(magnitude) : 16'(magnitude);
  end

endmodule
