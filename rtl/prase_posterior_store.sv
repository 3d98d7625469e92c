// Posterior store, one posterior word per row
//
// M passes after the first iteration read a row's posteriors on its first
// sub-beat, and the lanes take their slots from the captured word two cycles
// later. E passes gather the lanes' new posteriors over the row's sub-beats and
// write the whole word in the cycle after the last one. Passes never overlap,
// so a write and a read never meet at the single port.

module prase_posterior_store
  import prase_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  row_token_t          token,
  output logic [LANES*16-1:0] lane_post,

  input  row_token_t          lane_token,
  input  logic [LANES*16-1:0] lane_post_new
);

  localparam int SLOTS = 4;

  // row gather, E pass
  logic        gather;
  logic [63:0] write_word;
  logic [8:0]  write_row;
  logic        write;

  assign gather = lane_token.valid && lane_token.pass_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_row  <= '0;
      write      <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (gather && int'(lane_token.sub) == slot_sub(LANES, slot))
          write_word[slot*16 +: 16] <= lane_post_new[slot_lane(LANES, slot)*16 +: 16];
      end
      if (gather) write_row <= lane_token.row;
      write <= gather && lane_token.sub_last;
    end
  end

  // macro access
  logic       read;
  logic       enable;
  logic [8:0] address;
  logic [63:0] dout;

  assign read    = token.valid && !token.pass_e && !token.first_iter && token.sub == 2'd0;
  assign enable  = (read || write) && !test_mode;
  assign address = write ? write_row : token.row;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_word),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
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

  // read pipeline
  logic       read_q;
  logic [1:0] sub_read;
  logic [1:0] sub_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= 1'b0;
      sub_read <= '0;
      sub_row  <= '0;
    end else begin
      read_q   <= read;
      sub_read <= token.sub;
      sub_row  <= sub_read;
    end
  end

  // word capture at the macro pins, clocked only after a read
  logic        capture_clk;
  logic [63:0] read_word;

  prase_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) read_word <= '0;
    else        read_word <= dout;
  end

  // slot selection
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_post
    logic [15:0] chosen;

    always_comb begin
      chosen = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_lane(LANES, slot) == lane && int'(sub_row) == slot_sub(LANES, slot))
          chosen = read_word[slot*16 +: 16];
      end
    end

    assign lane_post[lane*16 +: 16] = chosen;
  end

  a_port_conflict : assert property (
    @(posedge clk) disable iff (!rst_n) !(read && write)
  );

endmodule
