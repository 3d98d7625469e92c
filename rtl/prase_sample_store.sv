// Sample store, two or three banks for each of the two sample pairs
//
// The input writer fills whole rows of the loading pair while the engine reads
// the other pair, one row on each row step's first sub-beat. Every read word is
// captured straight off the macro pins, and a capture register is clocked only
// in the cycle after its bank was read, so a second sub-beat reuses the row. The
// lanes then take their slots from the captured pair. With two lanes, each lane
// reads only the bank of its own column. Rows of six slots (five and six
// lanes) take three banks a pair.

module prase_sample_store
  import prase_pkg::*;
#(
  parameter int LANES = 4,
  parameter int ROW_SLOTS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  logic                wr_en,
  input  logic                wr_pair,
  input  logic [8:0]          wr_row,
  input  logic [ROW_SLOTS*32-1:0] wr_data,

  input  row_token_t          token,
  output row_token_t          row_token,
  output logic [LANES*32-1:0] lane_slot
);

  localparam int PAIR_BANKS = ROW_SLOTS / 2;
  localparam int BANKS = 2 * PAIR_BANKS;
  localparam int SLOTS = ROW_SLOTS;

  // bank access
  logic                  read;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0]      bank_read;
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS*9-1:0]    bank_address;
  logic [BANKS*64-1:0]   bank_din;
  logic [BANKS*64-1:0]   bank_dout;

  assign read = token.valid && token.sub == 2'd0;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_access
    assign bank_write[bank]  = wr_en && wr_pair == 1'(bank / PAIR_BANKS);
    assign bank_read[bank]   = read && token.pair == 1'(bank / PAIR_BANKS);
    assign bank_enable[bank] = (bank_write[bank] || bank_read[bank]) && !test_mode;
    assign bank_address[bank*9 +: 9] = bank_write[bank] ? wr_row : token.row;
    assign bank_din[bank*64 +: 64]   = wr_data[(bank % PAIR_BANKS)*64 +: 64];
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_bank [BANKS-1:0] (
    .A_CLK       (clk),
    .A_MEN       (bank_enable),
    .A_WEN       (bank_write),
    .A_REN       (bank_read),
    .A_ADDR      (bank_address),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // token pipeline
  row_token_t       token_read;
  logic [BANKS-1:0] bank_read_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_read  <= '0;
      row_token   <= '0;
      bank_read_q <= '0;
    end else begin
      token_read  <= token;
      row_token   <= token_read;
      bank_read_q <= bank_read;
    end
  end

  // row capture at the macro pins
  // The capture clock is gated rather than the data muxed, because the read
  // data leaves less than a nanosecond for wire and skew. The store has no
  // scan enable, so test_mode holds the gates open for the whole test.
  logic [BANKS*64-1:0] row_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture
    logic capture_clk;

    prase_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (bank_read_q[bank]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) row_word[bank*64 +: 64] <= '0;
      else        row_word[bank*64 +: 64] <= bank_dout[bank*64 +: 64];
    end
  end

  // slot selection
  logic [SLOTS*32-1:0] pair_row;

  assign pair_row = row_token.pair ? row_word[BANKS*64-1:SLOTS*32] : row_word[SLOTS*32-1:0];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_slot
    logic [31:0] chosen;

    always_comb begin
      chosen = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_lane(LANES, slot) == lane && int'(row_token.sub) == slot_sub(LANES, slot))
          chosen = pair_row[slot*32 +: 32];
      end
    end

    assign lane_slot[lane*32 +: 32] = chosen;
  end

  // the writer only fills the pair that the engine is not reading
  a_pair_conflict : assert property (
    @(posedge clk) disable iff (!rst_n) !(wr_en && read && wr_pair == token.pair)
  );

endmodule
