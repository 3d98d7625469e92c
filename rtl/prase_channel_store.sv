// Channel store, one channel word per group
//
// The estimate unit writes a group's word during the M pass, and the first E
// pass reads it on the group's first row. The captured word is held for the
// rest of the group. A group without a reference, and every group in later
// iterations, takes the model channel that the phasor generator delivers
// alongside it.

module prase_channel_store
  import prase_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          wr_en,
  input  logic [7:0]    wr_group,
  input  channel_word_t wr_data,

  input  row_token_t    token,
  input  logic [31:0]   h_model,
  output logic [31:0]   h_e
);

  // macro access
  logic          read;
  logic          enable;
  logic [7:0]    address;
  channel_word_t dout;

  assign read    = token.valid && token.pass_e && token.first_iter && token.group_first && token.sub == 2'd0;
  assign enable  = (read || wr_en) && !test_mode;
  assign address = wr_en ? wr_group : token.group;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (wr_en),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // word capture at the macro pins, clocked only after a read
  // The angle and spare bits are not used in the E pass and are not captured.
  logic        read_q;
  logic        capture_clk;
  logic        has_ref;
  logic [15:0] h_q;
  logic [15:0] h_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_q <= 1'b0;
    else        read_q <= read;
  end

  prase_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      has_ref <= 1'b0;
      h_q     <= '0;
      h_i     <= '0;
    end else begin
      has_ref <= dout.has_ref;
      h_q     <= dout.h_q;
      h_i     <= dout.h_i;
    end
  end

  // first iteration, aligned with the captured word
  logic first_d1;
  logic first_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_d1 <= 1'b0;
      first_d2 <= 1'b0;
    end else begin
      first_d1 <= token.first_iter;
      first_d2 <= first_d1;
    end
  end

  // channel selection
  assign h_e = (has_ref && first_d2) ? {h_q, h_i} : h_model;

  // the estimate unit writes only in M passes, and reads happen only in E
  a_port_conflict : assert property (
    @(posedge clk) disable iff (!rst_n) !(wr_en && read)
  );

endmodule
