// Lane, one slot of a row per cycle
//
// In an M pass the lane correlates its sample with the reference (pilot, or
// the stored posterior) and gives the products and the reference energy. In
// an E pass it derotates the sample by the group's channel, forms the LLR and
// the new posterior and, in the last E pass, the power and error energy for
// the SNR. One complex multiplier serves both passes. Every result leaves
// LANE_LAT cycles after its inputs, and the clock stops while the pipeline
// holds no row step.
//
// Each stage holds one step: the products and squares, their sums and the
// decision terms, the LLR and decision error, the partial squares of the
// error, their first sum, and the outputs.

module prase_lane
  import prase_pkg::*;
#(parameter bit PASS_GATES = 1'b0) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  row_token_t     token,
  input  window_config_t config_window,
  input  logic [31:0]    slot,
  input  logic [15:0]    post,
  input  logic [31:0]    h_e,

  output logic [20:0]    m_i,
  output logic [20:0]    m_q,
  output logic [15:0]    energy,
  output logic [15:0]    llr,
  output logic [15:0]    post_new,
  output logic [23:0]    power,
  output logic [31:0]    noise
);

  // clock gate
  logic lane_clk;
  logic busy;
  logic in_valid, product_valid, sum_valid, decision_valid, square_valid, total_valid;
  logic out_valid;

  assign busy = token.valid || in_valid || product_valid || sum_valid || decision_valid
              || square_valid || total_valid || out_valid;

  prase_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // reference and multiplier operand
  slot_t             sample;
  logic              live;
  logic signed [7:0] ref_i;
  logic signed [7:0] ref_q;
  logic [15:0]       operand_i;
  logic [15:0]       operand_q;

  assign sample = slot;
  assign live   = token.valid && sample.valid;

  always_comb begin
    if (sample.pilot) begin
      ref_i = 8'sd127;
      ref_q = 8'sd0;
    end else if (token.first_iter) begin
      ref_i = 8'sd0;
      ref_q = 8'sd0;
    end else begin
      ref_i = post[7:0];
      ref_q = post[15:8];
    end
  end

  assign operand_i = token.pass_e ? h_e[15:0]  : 16'(ref_i);
  assign operand_q = token.pass_e ? h_e[31:16] : 16'(ref_q);

  // stage 1, input registers
  logic               in_pass_e, in_snr, in_pilot, in_bpsk;
  logic [3:0]         in_shift;
  logic signed [11:0] in_y_i, in_y_q;
  logic signed [15:0] in_b_i, in_b_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_pass_e <= 1'b0;
      in_snr    <= 1'b0;
      in_pilot  <= 1'b0;
      in_bpsk   <= 1'b0;
      in_shift  <= '0;
      in_y_i    <= '0;
      in_y_q    <= '0;
      in_b_i    <= '0;
      in_b_q    <= '0;
    end else begin
      in_valid  <= token.valid;
      in_pass_e <= token.pass_e;
      in_snr    <= live && token.pass_e && token.last_iter;
      in_pilot  <= sample.pilot;
      in_bpsk   <= config_window.bpsk;
      in_shift  <= config_window.llr_shift;
      in_y_i    <= live ? sample.i : '0;
      in_y_q    <= live ? sample.q : '0;
      in_b_i    <= live ? operand_i : '0;
      in_b_q    <= live ? operand_q : '0;
    end
  end

  // stage 2, products, squares and decision operands
  // The squares serve the reference energy in an M pass and the sample power
  // in the last E pass.
  // The decision x is a sign pair times 90 (QPSK data) or a sign times 127
  // (pilot, BPSK), so x*h is plus or minus one of two terms, 90*(h_q-h_i) and
  // 90*(h_i+h_q), or 127*h_i and 127*h_q. Each term t is kept as t >>> 7 with
  // a flag for a nonzero remainder, because (-t) >>> 7 = -(t >>> 7) - flag,
  // which leaves one add for the error once the signs of z are known. With
  // 90*v = 128*(45*v/64) and 127*v = 128*v - v:
  //   90*v >>> 7  = (45*v) >>> 6,           flag = v[5:0] != 0
  //   127*v >>> 7 = v - ((v >>> 7) + flag),  flag = v[6:0] != 0
  // The first is finished in stage 3, the second here.
  function automatic logic signed [16:0] floor_127(input logic signed [15:0] value);
    logic signed [16:0] wide;
    logic signed [16:0] high;
    wide = 17'(value);
    high = wide >>> 7;
    return wide + ~high + 17'(value[6:0] == '0);
  endfunction

  logic signed [11:0] square_operand_i, square_operand_q;
  logic               quadrature;
  logic signed [16:0] diff_b, sum_b;

  assign square_operand_i = in_pass_e ? (in_snr ? in_y_i : '0) : in_b_i[11:0];
  assign square_operand_q = in_pass_e ? (in_snr ? in_y_q : '0) : in_b_q[11:0];
  assign quadrature       = !in_pilot && !in_bpsk;
  assign diff_b           = 17'(in_b_q) - 17'(in_b_i);
  assign sum_b            = 17'(in_b_i) + 17'(in_b_q);

  logic               product_pass_e, product_snr, product_pilot, product_quadrature, product_bpsk;
  logic [3:0]         product_shift;
  logic signed [27:0] product_ii, product_qq, product_qi, product_iq;
  logic [22:0]        product_square_i, product_square_q;
  logic signed [11:0] product_y_i, product_y_q;
  logic signed [16:0] product_term_p, product_term_q;
  logic               product_rest_p, product_rest_q;
  logic               product_square_clk, product_error_clk, sum_square_clk, sum_error_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid      <= 1'b0;
      product_pass_e     <= 1'b0;
      product_snr        <= 1'b0;
      product_pilot      <= 1'b0;
      product_quadrature <= 1'b0;
      product_bpsk       <= 1'b0;
      product_shift      <= '0;
      product_ii         <= '0;
      product_qq         <= '0;
      product_qi         <= '0;
      product_iq         <= '0;
    end else begin
      product_valid      <= in_valid;
      product_pass_e     <= in_pass_e;
      product_snr        <= in_snr;
      product_pilot      <= in_pilot;
      product_quadrature <= quadrature;
      product_bpsk       <= in_bpsk;
      product_shift      <= in_shift;
      product_ii         <= in_y_i * in_b_i;
      product_qq         <= in_y_q * in_b_q;
      product_qi         <= in_y_q * in_b_i;
      product_iq         <= in_y_i * in_b_q;
    end
  end

  always_ff @(posedge product_square_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_square_i <= '0;
      product_square_q <= '0;
    end else begin
      product_square_i <= 23'(square_operand_i * square_operand_i);
      product_square_q <= 23'(square_operand_q * square_operand_q);
    end
  end

  // error operands, last E pass only
  always_ff @(posedge product_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_y_i    <= '0;
      product_y_q    <= '0;
      product_term_p <= '0;
      product_term_q <= '0;
      product_rest_p <= 1'b0;
      product_rest_q <= 1'b0;
    end else begin
      product_y_i <= in_snr ? in_y_i : '0;
      product_y_q <= in_snr ? in_y_q : '0;
      if (in_snr) begin
        product_term_p <= quadrature ? diff_b : floor_127(in_b_i);
        product_term_q <= quadrature ? sum_b : floor_127(in_b_q);
        product_rest_p <= quadrature ? diff_b[5:0] != '0 : in_b_i[6:0] != '0;
        product_rest_q <= quadrature ? sum_b[5:0] != '0 : in_b_q[6:0] != '0;
      end else begin
        product_term_p <= '0;
        product_term_q <= '0;
        product_rest_p <= 1'b0;
        product_rest_q <= 1'b0;
      end
    end
  end

  // stage 3, complex product, square sum and decision terms
  logic signed [22:0] times_45_p, times_45_q;

  assign times_45_p = 23'(product_term_p) * 23'sd45;
  assign times_45_q = 23'(product_term_q) * 23'sd45;

  logic               sum_pass_e, sum_snr, sum_pilot, sum_quadrature, sum_bpsk;
  logic [3:0]         sum_shift;
  logic signed [28:0] sum_z_i, sum_z_q;
  logic [23:0]        sum_square;
  logic signed [11:0] sum_y_i, sum_y_q;
  logic signed [16:0] sum_floor_p, sum_floor_q;
  logic               sum_rest_p, sum_rest_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid      <= 1'b0;
      sum_pass_e     <= 1'b0;
      sum_snr        <= 1'b0;
      sum_pilot      <= 1'b0;
      sum_quadrature <= 1'b0;
      sum_bpsk       <= 1'b0;
      sum_shift      <= '0;
      sum_z_i        <= '0;
      sum_z_q        <= '0;
    end else begin
      sum_valid      <= product_valid;
      sum_pass_e     <= product_pass_e;
      sum_snr        <= product_snr;
      sum_pilot      <= product_pilot;
      sum_quadrature <= product_quadrature;
      sum_bpsk       <= product_bpsk;
      sum_shift      <= product_shift;
      sum_z_i        <= 29'(product_ii) + 29'(product_qq);
      sum_z_q        <= 29'(product_qi) - 29'(product_iq);
    end
  end

  always_ff @(posedge sum_square_clk or negedge rst_n) begin
    if (!rst_n) sum_square <= '0;
    else        sum_square <= 24'(product_square_i) + 24'(product_square_q);
  end

  // stage 4, LLR and decision error
  // sat_8(z >>> k) for k = 8 + shift: the window z[k+7:k] stands unless the
  // bits above it differ from the sign.
  function automatic logic signed [7:0] llr_of(input logic signed [28:0] z,
                                               input logic [3:0] shift);
    logic [22:0] upper;
    logic [22:0] differs;
    logic [7:0]  window;
    logic        outside;
    upper   = 23'(z >>> 8);
    differs = upper ^ {23{z[28]}};
    window  = 8'(upper >> shift);
    outside = 1'b0;
    for (int j = 7; j < 22; j++) begin
      if (j >= int'(shift) + 7) outside |= differs[j];
    end
    if (outside)              return z[28] ? -8'sd127 : 8'sd127;
    else if (window == 8'h80) return -8'sd127;
    else                      return window;
  endfunction

  function automatic logic signed [15:0] error_of(input logic signed [11:0] sample_part,
                                                  input logic signed [16:0] floor_part,
                                                  input logic rest,
                                                  input logic negative);
    logic signed [17:0] error;
    error = 18'(sample_part) + (negative ? 18'(floor_part) : ~18'(floor_part))
          + 18'(negative ? rest : 1'b1);
    if (error > 18'sd32767)       return 16'sd32767;
    else if (error < -18'sd32767) return -16'sd32767;
    else                          return error[15:0];
  endfunction

  logic signed [7:0] llr_i, llr_q;

  assign llr_i = llr_of(sum_z_i, sum_shift);
  assign llr_q = sum_bpsk ? 8'sd0 : llr_of(sum_z_q, sum_shift);

  // decision signs and terms
  logic negative_i, negative_q, same_sign, swap;

  assign same_sign  = sum_z_i[28] == sum_z_q[28];
  assign swap       = sum_quadrature && !same_sign;
  assign negative_i = sum_quadrature ? sum_z_i[28] ^ same_sign : !sum_pilot && sum_z_i[28];
  assign negative_q = sum_quadrature ? sum_z_i[28] : negative_i;

  logic               decision_pass_e, decision_bpsk;
  logic [20:0]        decision_m_i, decision_m_q;
  logic [15:0]        decision_llr;
  logic [23:0]        decision_square;
  logic signed [15:0] decision_error_i, decision_error_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid   <= 1'b0;
      decision_pass_e  <= 1'b0;
      decision_bpsk    <= 1'b0;
      decision_m_i     <= '0;
      decision_m_q     <= '0;
      decision_llr     <= '0;
      decision_square  <= '0;
      decision_error_i <= '0;
      decision_error_q <= '0;
    end else begin
      decision_valid   <= sum_valid;
      decision_pass_e  <= sum_pass_e;
      decision_bpsk    <= sum_bpsk;
      decision_m_i     <= sum_pass_e ? '0 : sum_z_i[20:0];
      decision_m_q     <= sum_pass_e ? '0 : sum_z_q[20:0];
      decision_llr     <= sum_pass_e ? {llr_q, llr_i} : '0;
      decision_square  <= sum_square;
      if (sum_snr) begin
        decision_error_i <= error_of(sum_y_i, swap ? sum_floor_q : sum_floor_p,
                                     swap ? sum_rest_q : sum_rest_p, negative_i);
        decision_error_q <= error_of(sum_y_q, swap ? sum_floor_p : sum_floor_q,
                                     swap ? sum_rest_p : sum_rest_q, negative_q);
      end else begin
        decision_error_i <= '0;
        decision_error_q <= '0;
      end
    end
  end

  // stage 3, error operands
  // This block stands below stage 4 because the second stepping's RTL patch
  // must find the stage 4 block at its old line.
  always_ff @(posedge sum_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_y_i     <= '0;
      sum_y_q     <= '0;
      sum_floor_p <= '0;
      sum_floor_q <= '0;
      sum_rest_p  <= 1'b0;
      sum_rest_q  <= 1'b0;
    end else begin
      sum_y_i <= product_y_i;
      sum_y_q <= product_y_q;
      if (product_quadrature) begin
        sum_floor_p <= times_45_p[22:6];
        sum_floor_q <= times_45_q[22:6];
      end else begin
        sum_floor_p <= product_term_p;
        sum_floor_q <= product_term_q;
      end
      sum_rest_p <= product_rest_p;
      sum_rest_q <= product_rest_q;
    end
  end

  // stage 5, partial squares of the error
  // With e = 256*h + l, h the signed high byte and l the unsigned low byte,
  // e*e = {h*h, l*l} + (h*l << 9), since l*l is below 2^16.
  logic signed [7:0]  error_high_i, error_high_q;
  logic signed [8:0]  error_low_i, error_low_q;

  assign error_high_i = decision_error_i[15:8];
  assign error_high_q = decision_error_q[15:8];
  assign error_low_i  = $signed({1'b0, decision_error_i[7:0]});
  assign error_low_q  = $signed({1'b0, decision_error_q[7:0]});

  logic               square_pass_e, square_bpsk;
  logic [20:0]        square_m_i, square_m_q;
  logic [15:0]        square_llr;
  logic [23:0]        square_sum;
  logic [30:0]        square_outer_i, square_outer_q;
  logic signed [16:0] square_cross;
  logic               square_m_clk, square_llr_clk, square_sum_clk, square_error_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid  <= 1'b0;
      square_pass_e <= 1'b0;
    end else begin
      square_valid  <= decision_valid;
      square_pass_e <= decision_pass_e;
    end
  end

  always_ff @(posedge square_m_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_m_i <= '0;
      square_m_q <= '0;
    end else begin
      square_m_i <= decision_m_i;
      square_m_q <= decision_m_q;
    end
  end

  always_ff @(posedge square_llr_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_bpsk <= 1'b0;
      square_llr  <= '0;
    end else begin
      square_bpsk <= decision_bpsk;
      square_llr  <= decision_llr;
    end
  end

  always_ff @(posedge square_sum_clk or negedge rst_n) begin
    if (!rst_n) square_sum <= '0;
    else        square_sum <= decision_square;
  end

  always_ff @(posedge square_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_outer_i <= '0;
      square_outer_q <= '0;
      square_cross   <= '0;
    end else begin
      square_outer_i <= {15'(error_high_i * error_high_i), 16'(error_low_i * error_low_i)};
      square_outer_q <= {15'(error_high_q * error_high_q), 16'(error_low_q * error_low_q)};
      square_cross   <= 17'(error_high_i * error_low_i) + 17'(error_high_q * error_low_q);
    end
  end

  // stage 6, first sum of the error squares
  // The sums are taken modulo 2^31, which the noise of at most 2*32767^2
  // never reaches.
  logic               total_pass_e, total_bpsk;
  logic [20:0]        total_m_i, total_m_q;
  logic [15:0]        total_llr;
  logic [23:0]        total_sum;
  logic [30:0]        total_outer;
  logic signed [16:0] total_cross;
  logic               total_m_clk, total_llr_clk, total_sum_clk, total_error_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid  <= 1'b0;
      total_pass_e <= 1'b0;
    end else begin
      total_valid  <= square_valid;
      total_pass_e <= square_pass_e;
    end
  end

  always_ff @(posedge total_m_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_m_i <= '0;
      total_m_q <= '0;
    end else begin
      total_m_i <= square_m_i;
      total_m_q <= square_m_q;
    end
  end

  always_ff @(posedge total_llr_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_bpsk <= 1'b0;
      total_llr  <= '0;
    end else begin
      total_bpsk <= square_bpsk;
      total_llr  <= square_llr;
    end
  end

  always_ff @(posedge total_sum_clk or negedge rst_n) begin
    if (!rst_n) total_sum <= '0;
    else        total_sum <= square_sum;
  end

  always_ff @(posedge total_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_outer <= '0;
      total_cross <= '0;
    end else begin
      total_outer <= square_outer_i + square_outer_q;
      total_cross <= square_cross;
    end
  end

  // stage 7, posterior and outputs
  function automatic logic signed [7:0] clamp_posterior(input logic signed [7:0] value,
                                                        input logic bpsk);
    logic signed [8:0] doubled;
    logic signed [8:0] limit;
    doubled = 9'(value) * 9'sd2;
    limit   = bpsk ? 9'sd127 : 9'sd90;
    if (doubled > limit)       return 8'(limit);
    else if (doubled < -limit) return 8'(-limit);
    else                       return doubled[7:0];
  endfunction

  logic [30:0] noise_sum;
  logic        out_m_clk, out_post_clk, out_snr_clk;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) out_valid <= 1'b0;
    else        out_valid <= total_valid;
  end

  always_ff @(posedge out_m_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_i    <= '0;
      m_q    <= '0;
      energy <= '0;
    end else begin
      m_i    <= total_m_i;
      m_q    <= total_m_q;
      energy <= total_pass_e ? '0 : total_sum[15:0];
    end
  end

  always_ff @(posedge out_post_clk or negedge rst_n) begin
    if (!rst_n) post_new <= '0;
    else        post_new <= total_pass_e ? {clamp_posterior(total_llr[15:8], total_bpsk),
                                            clamp_posterior(total_llr[7:0], total_bpsk)} : '0;
  end

  always_ff @(posedge out_snr_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr       <= '0;
      power     <= '0;
      noise_sum <= '0;
    end else begin
      llr       <= total_llr;
      power     <= total_pass_e ? total_sum : '0;
      noise_sum <= total_outer + {22'(total_cross), 9'd0};
    end
  end

  // squares of at most 32767 in size, so their sum stays below 2^31
  assign noise = {1'b0, noise_sum};

  // gates by pass kind
  // At six lanes the registers that only one kind of pass reads have their
  // own gates under lane_clk, opened by the previous stage's flags for the
  // step it holds. Between such steps they hold, and so do the outputs,
  // which the accumulator, the output stage and the posterior store read
  // only on steps of that kind. The error path keys on a valid step of the
  // last E pass, not on the slot-qualified snr flags, so that an empty slot
  // still loads the zero noise that the accumulator adds. Stage 4 stays on
  // lane_clk, since its block must remain whole for the second stepping's
  // patch. Below six lanes every gated clock is lane_clk itself.
  if (PASS_GATES) begin : g_pass_gates
    logic in_last, product_last, sum_last, decision_last, square_last, total_last;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_last       <= 1'b0;
        product_last  <= 1'b0;
        sum_last      <= 1'b0;
        decision_last <= 1'b0;
        square_last   <= 1'b0;
        total_last    <= 1'b0;
      end else begin
        in_last       <= token.valid && token.pass_e && token.last_iter;
        product_last  <= in_last;
        sum_last      <= product_last;
        decision_last <= sum_last;
        square_last   <= decision_last;
        total_last    <= square_last;
      end
    end

    // stage 2 and 3, squares and error operands
    prase_clock_gate u_product_square_gate (
      .clk         (lane_clk),
      .enable      (in_valid && (!in_pass_e || in_last)),
      .test_enable (scan_en),
      .gated_clk   (product_square_clk)
    );

    prase_clock_gate u_product_error_gate (
      .clk         (lane_clk),
      .enable      (in_last),
      .test_enable (scan_en),
      .gated_clk   (product_error_clk)
    );

    prase_clock_gate u_sum_square_gate (
      .clk         (lane_clk),
      .enable      (product_valid && (!product_pass_e || product_last)),
      .test_enable (scan_en),
      .gated_clk   (sum_square_clk)
    );

    prase_clock_gate u_sum_error_gate (
      .clk         (lane_clk),
      .enable      (product_last),
      .test_enable (scan_en),
      .gated_clk   (sum_error_clk)
    );

    // stage 5
    prase_clock_gate u_square_m_gate (
      .clk         (lane_clk),
      .enable      (decision_valid && !decision_pass_e),
      .test_enable (scan_en),
      .gated_clk   (square_m_clk)
    );

    prase_clock_gate u_square_llr_gate (
      .clk         (lane_clk),
      .enable      (decision_valid && decision_pass_e),
      .test_enable (scan_en),
      .gated_clk   (square_llr_clk)
    );

    prase_clock_gate u_square_sum_gate (
      .clk         (lane_clk),
      .enable      (decision_valid && (!decision_pass_e || decision_last)),
      .test_enable (scan_en),
      .gated_clk   (square_sum_clk)
    );

    prase_clock_gate u_square_error_gate (
      .clk         (lane_clk),
      .enable      (decision_last),
      .test_enable (scan_en),
      .gated_clk   (square_error_clk)
    );

    // stage 6
    prase_clock_gate u_total_m_gate (
      .clk         (lane_clk),
      .enable      (square_valid && !square_pass_e),
      .test_enable (scan_en),
      .gated_clk   (total_m_clk)
    );

    prase_clock_gate u_total_llr_gate (
      .clk         (lane_clk),
      .enable      (square_valid && square_pass_e),
      .test_enable (scan_en),
      .gated_clk   (total_llr_clk)
    );

    prase_clock_gate u_total_sum_gate (
      .clk         (lane_clk),
      .enable      (square_valid && (!square_pass_e || square_last)),
      .test_enable (scan_en),
      .gated_clk   (total_sum_clk)
    );

    prase_clock_gate u_total_error_gate (
      .clk         (lane_clk),
      .enable      (square_last),
      .test_enable (scan_en),
      .gated_clk   (total_error_clk)
    );

    // stage 7, M results, posterior and last E pass results
    prase_clock_gate u_out_m_gate (
      .clk         (lane_clk),
      .enable      (total_valid && !total_pass_e),
      .test_enable (scan_en),
      .gated_clk   (out_m_clk)
    );

    prase_clock_gate u_out_post_gate (
      .clk         (lane_clk),
      .enable      (total_valid && total_pass_e),
      .test_enable (scan_en),
      .gated_clk   (out_post_clk)
    );

    prase_clock_gate u_out_snr_gate (
      .clk         (lane_clk),
      .enable      (total_last),
      .test_enable (scan_en),
      .gated_clk   (out_snr_clk)
    );
  end else begin : g_lane_clock
    assign product_square_clk = lane_clk;
    assign product_error_clk  = lane_clk;
    assign sum_square_clk     = lane_clk;
    assign sum_error_clk      = lane_clk;
    assign square_m_clk       = lane_clk;
    assign square_llr_clk     = lane_clk;
    assign square_sum_clk     = lane_clk;
    assign square_error_clk   = lane_clk;
    assign total_m_clk        = lane_clk;
    assign total_llr_clk      = lane_clk;
    assign total_sum_clk      = lane_clk;
    assign total_error_clk    = lane_clk;
    assign out_m_clk          = lane_clk;
    assign out_post_clk       = lane_clk;
    assign out_snr_clk        = lane_clk;
  end

endmodule
