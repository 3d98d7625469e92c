// CORDIC core shared by the M pass (vectoring a group sum) and the E pass
// (rotating the model channel)
//
// Four stages each hold an item for two cycles and run two iterations a
// cycle, so one core does the 16 iterations of an item every other cycle,
// which is as often as items can come below the full group rate. A stage
// takes iterations 4s, 4s+1 from the stage before and then 4s+2, 4s+3 from
// itself. At the full rate eight stages take an item a cycle, with the same
// latency. The mode travels with the item: vectoring steers by the sign of
// y, rotation by the sign of z.

module prase_cordic_vector #(
  parameter bit FULL_RATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               rotate,
  input  logic signed [25:0] x_in,
  input  logic signed [25:0] y_in,
  input  logic [15:0]        z_in,
  output logic               busy,
  output logic               done,
  output logic               rotated,
  output logic signed [25:0] x_out,
  output logic signed [25:0] y_out,
  output logic [15:0]        z_out
);

  // Vectoring of a 24-bit group sum keeps x below 1.6468 * sqrt(2) * 2^23
  // < 2^25 and |y| at most 2^23, and rotation of a 15-bit amplitude stays
  // inside 18 bits, so 26 bits hold every value of the 27-bit numerics.

  localparam logic [15:0] ATAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic               valid;
    logic               second;
    logic               rotate;
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [15:0]        z;
  } item_t;

  function automatic item_t iterate(input item_t v, input int j, input logic late);
    item_t n;
    logic signed [25:0] x_shift;
    logic signed [25:0] y_shift;
    logic [15:0]        angle;
    logic               down;
    x_shift = late ? v.x >>> (j + 2) : v.x >>> j;
    y_shift = late ? v.y >>> (j + 2) : v.y >>> j;
    angle = late ? ATAN[j + 2] : ATAN[j];
    down = v.rotate ? !v.z[15] : v.y[25];
    // one adder each, the subtracted side complemented with a carry in
    n = v;
    n.x = v.x + (y_shift ^ {26{down}}) + 26'(down);
    n.y = v.y + (x_shift ^ {26{!down}}) + 26'(!down);
    n.z = v.z + (angle ^ {16{down}}) + 16'(down);
    return n;
  endfunction

  item_t stage [4];
  item_t entry;

  always_comb begin
    entry = '0;
    entry.valid = 1'b1;
    entry.rotate = rotate;
    entry.x = x_in;
    entry.y = y_in;
    entry.z = z_in;
  end

  for (genvar s = 0; s < 4; s++) begin : g_stage
    item_t source;
    item_t result;
    logic  load;
    logic  again;

    if (s == 0) begin : g_first
      assign load = start;
      assign source = again ? stage[0] : entry;
    end else begin : g_later
      assign load = stage[s-1].valid && stage[s-1].second;
      assign source = again ? stage[s] : stage[s-1];
    end

    assign again = stage[s].valid && !stage[s].second;

    always_comb begin
      result = iterate(iterate(source, 4*s, again), 4*s + 1, again);
      result.valid = again || load;
      result.second = again;
    end

    // The data registers load every cycle, so that they need no hold path.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) stage[s] <= '0;
      else stage[s] <= result;
    end
  end

  // full rate, one item a cycle
  item_t full [8];
  logic  full_busy;

  if (FULL_RATE) begin : g_full
    for (genvar s = 0; s < 8; s++) begin : g_stage
      item_t result;
      item_t held;
      logic  held_valid;
      logic  data_clk;

      always_comb begin
        result = iterate(iterate(s == 0 ? entry : full[s == 0 ? 0 : s-1], 2*s, 1'b0), 2*s + 1, 1'b0);
        result.valid = s == 0 ? start : full[s == 0 ? 0 : s-1].valid;
        result.second = 1'b1;
      end

      // The valid bit loads every cycle, the data only with an item.
      prase_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (result.valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) held_valid <= 1'b0;
        else held_valid <= result.valid;
      end

      always_ff @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) held <= '0;
        else held <= result;
      end

      always_comb begin
        full[s] = held;
        full[s].valid = held_valid;
      end
    end

    always_comb begin
      full_busy = 1'b0;
      for (int s = 0; s < 8; s++) full_busy |= full[s].valid;
    end
  end else begin : g_half
    for (genvar s = 0; s < 8; s++) begin : g_stage
      assign full[s] = '0;
    end
    assign full_busy = 1'b0;
  end

  assign done = FULL_RATE ? full[7].valid : stage[3].valid && stage[3].second;
  assign rotated = FULL_RATE ? full[7].rotate : stage[3].rotate;
  assign x_out = FULL_RATE ? full[7].x : stage[3].x;
  assign y_out = FULL_RATE ? full[7].y : stage[3].y;
  assign z_out = FULL_RATE ? full[7].z : stage[3].z;
  assign busy = FULL_RATE ? full_busy : stage[0].valid || stage[1].valid || stage[2].valid || stage[3].valid;

endmodule
