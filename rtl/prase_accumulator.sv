// Accumulator tree, lane results to group and window sums
//
// The row step is delayed alongside the lanes and leaves as lane_token, the
// copy that every unit after the lanes uses. The lane results of one row
// step are summed at the spine's south mouth and registered again at its
// north end. M passes then add the row sums up per group and hand each
// group's sums to the estimate unit, and the last E pass adds up the
// window's power and error energy for the SNR.

module prase_accumulator
  import prase_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  row_token_t          row_token,
  output row_token_t          lane_token,

  input  logic [LANES*21-1:0] lane_m_i,
  input  logic [LANES*21-1:0] lane_m_q,
  input  logic [LANES*16-1:0] lane_energy,
  input  logic [LANES*24-1:0] lane_power,
  input  logic [LANES*32-1:0] lane_noise,

  output group_sum_t          group_sum,
  output logic [34:0]         window_power,
  output logic [42:0]         window_noise,
  output logic                window_sums_valid
);

  // row sum widths: four lanes add two bits to each lane result, five and
  // six lanes three
  // A lane's noise is two squares of at most 32767, below 2^31, so its top
  // bit is never read.
  localparam int GROWTH   = LANES > 4 ? 3 : 2;
  localparam int CORR_W   = 21 + GROWTH;
  localparam int ENERGY_W = 16 + GROWTH;
  localparam int POWER_W  = 24 + GROWTH;
  localparam int NOISE_W  = 31 + GROWTH;
  localparam int ROW_W    = 2 * CORR_W + ENERGY_W;

  // clock gate, open while a row step or a result is in flight
  logic                   tree_clk;
  logic                   busy;
  row_token_t             token_delay [LANE_LAT];
  logic [LANE_LAT-1:0]    delay_valid;
  logic                   mouth_group_beat, mouth_window_beat;
  logic                   spine_group_beat, spine_window_beat;
  logic                   group_done;
  logic                   window_done;

  for (genvar stage = 0; stage < LANE_LAT; stage++) begin : g_delay_valid
    assign delay_valid[stage] = token_delay[stage].valid;
  end

  assign busy = row_token.valid || |delay_valid || mouth_group_beat || mouth_window_beat
              || spine_group_beat || spine_window_beat || group_done || window_done
              || group_sum.valid || window_sums_valid;

  prase_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // row step delay, matched to the lanes
  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LANE_LAT; stage++) token_delay[stage] <= '0;
    end else begin
      token_delay[0] <= row_token;
      for (int stage = 1; stage < LANE_LAT; stage++) token_delay[stage] <= token_delay[stage-1];
    end
  end

  assign lane_token = token_delay[LANE_LAT-1];

  // row sums at the south mouth
  // The M pass results and the SNR results of the last E pass come in
  // different passes, so they share one row word and one set of adders. Each
  // field has room for the sum of its lanes, so no carry crosses into the
  // next one. The products are added with an offset of 2^20 per lane, which
  // keeps them positive, and the offset is taken off at the north end.
  //
  //   bits     M pass    last E pass
  //   22:0     m_i
  //   25:0               power
  //   45:23    m_q
  //   58:26              noise
  //   63:46    energy
  localparam int M_Q_AT    = CORR_W;
  localparam int ENERGY_AT = 2 * CORR_W;
  localparam int NOISE_AT  = POWER_W;

  logic             lane_e, lane_start, lane_end;
  logic [ROW_W-1:0] row_word;

  assign lane_e = lane_token.pass_e;

  always_comb begin
    row_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [ROW_W-1:0] operand;
      operand = '0;
      if (lane_e) begin
        operand[0 +: 24]        = lane_power[lane*24 +: 24];
        operand[NOISE_AT +: 31] = lane_noise[lane*32 +: 31];
      end else begin
        operand[0 +: 21]         = lane_m_i[lane*21 +: 21] ^ 21'h100000;
        operand[M_Q_AT +: 21]    = lane_m_q[lane*21 +: 21] ^ 21'h100000;
        operand[ENERGY_AT +: 16] = lane_energy[lane*16 +: 16];
      end
      row_word = row_word + operand;
    end
  end

  // The row step is reduced to what the group and window sums read.
  logic [ROW_W-1:0]    mouth_row, spine_row;
  logic                mouth_start, mouth_end, mouth_pass_last;
  logic                spine_start, spine_end, spine_pass_last;
  logic [7:0]          mouth_group, mouth_symbol, spine_group, spine_symbol;

  assign lane_start = lane_token.sub == 2'd0 && (lane_e ? lane_token.pass_first
                                                        : lane_token.group_first);
  assign lane_end   = lane_token.sub_last && (lane_e ? lane_token.pass_last
                                                     : lane_token.group_last);

  // Six lanes clock the sums only on the beats that read them. The row
  // registers then hold between beats instead of taking unread values.
  logic mouth_clk, spine_clk, corr_clk, window_clk, result_clk;

  if (LANES == 6) begin : g_sum_gates
    prase_clock_gate u_mouth_gate (
      .clk         (clk),
      .enable      (lane_token.valid && (!lane_e || lane_token.last_iter)),
      .test_enable (scan_en),
      .gated_clk   (mouth_clk)
    );

    prase_clock_gate u_spine_gate (
      .clk         (clk),
      .enable      (mouth_group_beat || mouth_window_beat),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    prase_clock_gate u_corr_gate (
      .clk         (clk),
      .enable      (spine_group_beat),
      .test_enable (scan_en),
      .gated_clk   (corr_clk)
    );

    prase_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (spine_window_beat || window_done),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    prase_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (group_done),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );
  end else begin : g_sum_clocks
    assign mouth_clk  = tree_clk;
    assign spine_clk  = tree_clk;
    assign corr_clk   = tree_clk;
    assign window_clk = tree_clk;
    assign result_clk = tree_clk;
  end

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_group_beat  <= 1'b0;
      mouth_window_beat <= 1'b0;
    end else begin
      mouth_group_beat  <= lane_token.valid && !lane_e;
      mouth_window_beat <= lane_token.valid && lane_e && lane_token.last_iter;
    end
  end

  always_ff @(posedge mouth_clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_start       <= 1'b0;
      mouth_end         <= 1'b0;
      mouth_pass_last   <= 1'b0;
      mouth_group       <= '0;
      mouth_symbol      <= '0;
      mouth_row         <= '0;
    end else begin
      mouth_start       <= lane_start;
      mouth_end         <= lane_end;
      mouth_pass_last   <= lane_token.pass_last;
      mouth_group       <= lane_token.group;
      mouth_symbol      <= lane_token.symbol;
      mouth_row         <= row_word;
    end
  end

  // spine, north end
  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_group_beat  <= 1'b0;
      spine_window_beat <= 1'b0;
    end else begin
      spine_group_beat  <= mouth_group_beat;
      spine_window_beat <= mouth_window_beat;
    end
  end

  always_ff @(posedge spine_clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_start       <= 1'b0;
      spine_end         <= 1'b0;
      spine_pass_last   <= 1'b0;
      spine_group       <= '0;
      spine_symbol      <= '0;
      spine_row         <= '0;
    end else begin
      spine_start       <= mouth_start;
      spine_end         <= mouth_end;
      spine_pass_last   <= mouth_pass_last;
      spine_group       <= mouth_group;
      spine_symbol      <= mouth_symbol;
      spine_row         <= mouth_row;
    end
  end

  // group and window accumulation
  logic signed [CORR_W-1:0] spine_m_i, spine_m_q;
  logic [ENERGY_W-1:0]      spine_energy;
  logic [POWER_W-1:0]       spine_power;
  logic [NOISE_W-1:0]       spine_noise;

  // offset of the products off
  localparam logic [CORR_W-21:0] OFFSET = (CORR_W-20)'(LANES);

  assign spine_m_i    = {spine_row[20 +: CORR_W-20] - OFFSET, spine_row[0 +: 20]};
  assign spine_m_q    = {spine_row[M_Q_AT + 20 +: CORR_W-20] - OFFSET, spine_row[M_Q_AT +: 20]};
  assign spine_energy = spine_row[ENERGY_AT +: ENERGY_W];
  assign spine_power  = spine_row[0 +: POWER_W];
  assign spine_noise  = spine_row[NOISE_AT +: NOISE_W];

  // The window sums are kept in two parts, and the carry out of the low part
  // enters the high part a cycle later, to keep the adds short. The last
  // carry is taken up in the cycle after the last beat, before
  // window_sums_valid. The beat and start only choose among finished sums, so
  // they stay off the carry paths.
  localparam int POWER_LOW = 18;
  localparam int NOISE_LOW = 22;

  logic signed [23:0]      corr_i, corr_q;
  logic [18:0]             corr_energy;
  logic [7:0]              corr_group;
  logic [7:0]              corr_symbol;
  logic                    corr_pass_last;
  logic [POWER_LOW-1:0]    power_low;
  logic [34-POWER_LOW:0]   power_high;
  logic                    power_carry;
  logic [NOISE_LOW-1:0]    noise_low;
  logic [42-NOISE_LOW:0]   noise_high;
  logic                    noise_carry;

  logic [POWER_LOW:0]      power_low_next;
  logic [34-POWER_LOW:0]   power_high_next, power_high_field;
  logic [NOISE_LOW:0]      noise_low_next;
  logic [42-NOISE_LOW:0]   noise_high_next, noise_high_field;

  assign power_high_field = (35-POWER_LOW)'(spine_power[POWER_W-1:POWER_LOW]);
  assign noise_high_field = (43-NOISE_LOW)'(spine_noise[NOISE_W-1:NOISE_LOW]);
  assign power_low_next   = (POWER_LOW+1)'(power_low) + (POWER_LOW+1)'(spine_power[0 +: POWER_LOW]);
  assign noise_low_next   = (NOISE_LOW+1)'(noise_low) + (NOISE_LOW+1)'(spine_noise[0 +: NOISE_LOW]);
  assign power_high_next  = power_high + (35-POWER_LOW)'(power_carry)
                          + (spine_window_beat ? power_high_field : '0);
  assign noise_high_next  = noise_high + (43-NOISE_LOW)'(noise_carry)
                          + (spine_window_beat ? noise_high_field : '0);

  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_done  <= 1'b0;
      window_done <= 1'b0;
    end else begin
      group_done  <= spine_group_beat && spine_end;
      window_done <= spine_window_beat && spine_end;
    end
  end

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i         <= '0;
      corr_q         <= '0;
      corr_energy    <= '0;
      corr_group     <= '0;
      corr_symbol    <= '0;
      corr_pass_last <= 1'b0;
    end else begin
      if (spine_group_beat) begin
        if (spine_start) begin
          corr_i      <= 24'(spine_m_i);
          corr_q      <= 24'(spine_m_q);
          corr_energy <= 19'(spine_energy);
        end else begin
          corr_i      <= corr_i + 24'(spine_m_i);
          corr_q      <= corr_q + 24'(spine_m_q);
          corr_energy <= corr_energy + 19'(spine_energy);
        end
        corr_group     <= spine_group;
        corr_symbol    <= spine_symbol;
        corr_pass_last <= spine_pass_last;
      end
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_low   <= '0;
      power_high  <= '0;
      power_carry <= 1'b0;
      noise_low   <= '0;
      noise_high  <= '0;
      noise_carry <= 1'b0;
    end else begin
      // low parts on beats only, high parts also on the carry after the last
      if (spine_window_beat) begin
        power_low <= spine_start ? spine_power[0 +: POWER_LOW] : power_low_next[POWER_LOW-1:0];
        noise_low <= spine_start ? spine_noise[0 +: NOISE_LOW] : noise_low_next[NOISE_LOW-1:0];
      end
      if (spine_window_beat || window_done) begin
        power_carry <= spine_window_beat && !spine_start && power_low_next[POWER_LOW];
        noise_carry <= spine_window_beat && !spine_start && noise_low_next[NOISE_LOW];
        power_high  <= spine_window_beat && spine_start ? power_high_field : power_high_next;
        noise_high  <= spine_window_beat && spine_start ? noise_high_field : noise_high_next;
      end
    end
  end

  // results
  // The window sums stay put from the cycle after the last beat until the
  // next window's last E pass, so they leave straight from the sums.
  always_ff @(posedge tree_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum.valid   <= 1'b0;
      window_sums_valid <= 1'b0;
    end else begin
      group_sum.valid   <= group_done;
      window_sums_valid <= window_done;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum.pass_last <= 1'b0;
      group_sum.group     <= '0;
      group_sum.symbol    <= '0;
      group_sum.energy    <= '0;
      group_sum.corr_q    <= '0;
      group_sum.corr_i    <= '0;
    end else begin
      if (group_done) begin
        group_sum.pass_last <= corr_pass_last;
        group_sum.group     <= corr_group;
        group_sum.symbol    <= corr_symbol;
        group_sum.energy    <= corr_energy;
        group_sum.corr_q    <= corr_q;
        group_sum.corr_i    <= corr_i;
      end
    end
  end

  assign window_power = {power_high, power_low};
  assign window_noise = {noise_high, noise_low};

endmodule
