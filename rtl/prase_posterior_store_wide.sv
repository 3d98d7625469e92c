// Posterior store for rows of six slots, two macros
//
// Macro 0 holds slots 0 to 2 of a row and macro 1 slots 3 to 5, in bits 47:0
// of word r, so that with six lanes every lane reads and writes one macro.
// Reads and writes follow the four-slot store: the row is read on its first
// sub-beat and gathered over its sub-beats in E passes, then written whole.

module prase_posterior_store_wide
  import prase_pkg::*;
#(
  parameter int LANES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  input  row_token_t          token,
  output logic [LANES*16-1:0] lane_post,

  input  row_token_t          lane_token,
  input  logic [LANES*16-1:0] lane_post_new
);

  localparam int SLOTS = 6;
  localparam int MACROS = 2;
  localparam int MACRO_SLOTS = SLOTS / MACROS;

  // row gather, E pass
  logic        gather;
  logic [SLOTS*16-1:0] write_row_word;
  logic [8:0]  write_row;
  logic        write;

  assign gather = lane_token.valid && lane_token.pass_e;

  // the gathered row is clocked only in E passes
  logic gather_clk;

  prase_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather),
    .test_enable (test_mode),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_word <= '0;
      write_row <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (gather && int'(lane_token.sub) == slot_sub(LANES, slot))
          write_row_word[slot*16 +: 16] <= lane_post_new[slot_lane(LANES, slot)*16 +: 16];
      end
      if (gather) write_row <= lane_token.row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write <= 1'b0;
    else write <= gather && lane_token.sub_last;
  end

  // macro access
  logic             read;
  logic             enable;
  logic [8:0]       address;
  logic [MACROS*64-1:0] din;
  logic [MACROS*64-1:0] dout;

  assign read    = token.valid && !token.pass_e && !token.first_iter && token.sub == 2'd0;
  assign enable  = (read || write) && !test_mode;
  assign address = write ? write_row : token.row;

  for (genvar m = 0; m < MACROS; m++) begin : g_din
    assign din[m*64 +: 64] = 64'(write_row_word[m*MACRO_SLOTS*16 +: MACRO_SLOTS*16]);
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram [MACROS-1:0] (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (din),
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

  // word capture at each macro's pins, clocked only after a read
  logic [SLOTS*16-1:0] read_row_word;

  for (genvar m = 0; m < MACROS; m++) begin : g_capture
    logic capture_clk;

    prase_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_q),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) read_row_word[m*MACRO_SLOTS*16 +: MACRO_SLOTS*16] <= '0;
      else read_row_word[m*MACRO_SLOTS*16 +: MACRO_SLOTS*16] <= dout[m*64 +: MACRO_SLOTS*16];
    end
  end

  // slot selection
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_post
    logic [15:0] chosen;

    always_comb begin
      chosen = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_lane(LANES, slot) == lane && int'(sub_row) == slot_sub(LANES, slot))
          chosen = read_row_word[slot*16 +: 16];
      end
    end

    assign lane_post[lane*16 +: 16] = chosen;
  end

  a_port_conflict : assert property (
    @(posedge clk) disable iff (!rst_n) !(read && write)
  );

endmodule
