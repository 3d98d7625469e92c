// Phase line fit of the M pass, and its solve in the gap
//
// Each contributing group's angle is unwrapped, against the last one in the
// first iteration and against the previous fit's prediction later, and is
// summed in a form that needs no products: with d = t_now - t for every
// group, the sums n, W1 = sum d, W2 = sum d^2, Su and Wu = sum d*u are moved
// on by one symbol whenever t steps, and the fit is the same from any origin
// of t. A second bank follows the first while t < tm and is then only moved
// on, so it holds half a, and half b is the difference. After the pass's
// last group a fixed schedule of 106 cycles runs the solve on two shift-add
// paths and two restoring dividers. The same schedule forms the rate term's
// level m, so that the fitted polynomial keeps the fitted line's mean over
// the contributing groups. With SOLVE_GATE the solve's registers run on a
// clock of their own, open only while solving.

module prase_regression #(
  parameter bit SOLVE_GATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [8:0]         symbols,
  input  logic               first_iteration,

  // per group, with the CORDIC's result
  input  logic               group_valid,
  input  logic               group_first,
  input  logic               group_last,
  input  logic               group_candidate,
  input  logic [7:0]         group_symbol,
  input  logic [15:0]        group_angle,
  input  logic [24:0]        group_magnitude,
  input  logic [18:0]        group_energy,
  input  logic [23:0]        predicted,

  // fit
  output logic               busy,
  output logic               done,
  output logic signed [23:0] offset,
  output logic signed [15:0] rate,
  output logic [14:0]        amplitude,
  output logic [31:0]        phase_start,
  output logic [30:0]        phase_step
);

  // Ranges, for t < 256 and at most 256 groups: W1 < 2^16, W2 < 2^24,
  // |Su| < 2^31 and |Wu| < 2^39. D = sum over pairs of (t_i - t_j)^2 is
  // below 128^2 * 255^2 < 2^30 and never negative, and |N| = |sum over pairs
  // of (t_i - t_j)(u_i - u_j)| < 128^2 * 255 * 2^24 < 2^46, so 32 and 48
  // bits hold them exactly.
  typedef struct packed {
    logic [8:0]  n;
    logic [15:0] w1;
    logic [23:0] w2;
    logic [31:0] su;
    logic [39:0] wu;
  } sums_t;

  logic [7:0] tm;
  assign tm = symbols[8:1];

  // unwrap and gate
  logic        have_phase;
  logic [23:0] unwrapped;
  logic [23:0] reference;
  logic [15:0] angle_step;
  logic        gate_open;
  logic        line_start;
  logic [23:0] phase;
  logic        contributes;

  assign reference = first_iteration ? unwrapped : predicted;
  assign angle_step = group_angle - reference[15:0];
  assign gate_open = first_iteration || angle_step[15:13] == 3'b000
                   || (angle_step[15:13] == 3'b111 && angle_step[12:0] != '0);
  assign line_start = first_iteration && (group_first || !have_phase);
  assign phase = line_start ? 24'(signed'(group_angle)) : reference + 24'(signed'(angle_step));
  assign contributes = group_candidate && gate_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_phase <= 1'b0;
      unwrapped <= '0;
    end else if (group_valid) begin
      if (contributes) begin
        have_phase <= 1'b1;
        unwrapped <= phase;
      end else if (group_first) begin
        have_phase <= 1'b0;
      end
    end
  end

  // sums of the whole window
  sums_t       whole;
  sums_t       whole_base;
  sums_t       whole_next;
  logic [15:0] symbol_sum;
  logic [32:0] magnitude_sum;
  logic [26:0] energy_sum;
  logic [7:0]  last_symbol;
  logic        symbol_step;
  logic        whole_clk;

  // Consecutive groups differ by at most one symbol, because every group of
  // the window passes in order, so one move per group is enough.
  assign symbol_step = !group_first && group_symbol != last_symbol;

  always_comb begin
    whole_base = group_first ? '0 : whole;
    whole_next.w1 = whole_base.w1 + (symbol_step ? 16'(whole_base.n) : 16'd0);
    whole_next.w2 = whole_base.w2 + (symbol_step ? 24'({whole_base.w1, 1'b0}) + 24'(whole_base.n) : 24'd0);
    whole_next.wu = whole_base.wu + (symbol_step ? 40'(signed'(whole_base.su)) : 40'd0);
    whole_next.n = whole_base.n + 9'(contributes);
    whole_next.su = whole_base.su + (contributes ? 32'(signed'(phase)) : 32'd0);
  end

  prase_clock_gate u_whole_gate (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (whole_clk)
  );

  always_ff @(posedge whole_clk or negedge rst_n) begin
    if (!rst_n) begin
      whole <= '0;
      symbol_sum <= '0;
      magnitude_sum <= '0;
      energy_sum <= '0;
      last_symbol <= '0;
    end else begin
      whole <= whole_next;
      symbol_sum <= (group_first ? 16'd0 : symbol_sum) + (contributes ? 16'(group_symbol) : 16'd0);
      magnitude_sum <= (group_first ? 33'd0 : magnitude_sum) + (contributes ? 33'(group_magnitude) : 33'd0);
      energy_sum <= (group_first ? 27'd0 : energy_sum) + (contributes ? 27'(group_energy) : 27'd0);
      last_symbol <= group_symbol;
    end
  end

  // sums of half a
  sums_t half;
  sums_t half_next;
  logic  in_half_a;
  logic  half_enable;
  logic  half_clk;

  assign in_half_a = group_symbol < tm;
  assign half_enable = group_valid && (in_half_a || group_first || symbol_step);

  always_comb begin
    if (in_half_a) begin
      half_next = whole_next;
    end else if (group_first) begin
      half_next = '0;
    end else begin
      half_next = half;
      half_next.w1 = half.w1 + 16'(half.n);
      half_next.w2 = half.w2 + 24'({half.w1, 1'b0}) + 24'(half.n);
      half_next.wu = half.wu + 40'(signed'(half.su));
    end
  end

  prase_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) half <= '0;
    else half <= half_next;
  end

  // solve schedule
  localparam int K_SET_W = 0;
  localparam int K_SET_B = 17;
  localparam int K_SET_A = 50;
  localparam int K_NUMERATOR = 67;
  localparam int K_LEVEL = 67;
  localparam int K_INJECT = 75;
  localparam int K_RATE_DIVIDE = 80;
  localparam int K_LEVEL_DIVIDE = 80;
  localparam int K_RATE = 85;
  localparam int K_PRODUCT = 85;
  localparam int K_CURVE = 86;
  localparam int K_PHASE = 94;
  localparam int K_STEP = 95;
  localparam int K_LEVEL_LOW = 95;
  localparam int K_AMPLITUDE_DIVIDE = 96;
  localparam int K_START = 104;
  localparam int K_DONE = 105;

  logic       solving;
  logic [6:0] k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solving <= 1'b0;
      k <= '0;
      done <= 1'b0;
    end else begin
      done <= solving && k == 7'(K_DONE);
      if (group_valid && group_last) begin
        solving <= 1'b1;
        k <= '0;
      end else if (solving) begin
        solving <= k != 7'(K_DONE);
        k <= k + 7'd1;
      end
    end
  end

  assign busy = solving || done;

  // Every load below is qualified by solving, so they hold on a clock that
  // runs only while solving.
  logic solve_clk;

  if (SOLVE_GATE) begin : g_solve_gate
    prase_clock_gate u_solve_gate (
      .clk         (clk),
      .enable      (solving),
      .test_enable (scan_en),
      .gated_clk   (solve_clk)
    );
  end else begin : g_solve_free
    assign solve_clk = clk;
  end

  function automatic logic at(input logic [6:0] count, input int cycle);
    return count == 7'(cycle);
  endfunction

  function automatic logic between(input logic [6:0] count, input int first, input int last);
    return count >= 7'(first) && count <= 7'(last);
  endfunction

  // Sets run w (k 1 to 16), b (18 to 49, two cycles a digit) and a (51 to
  // 66). Half b's sums are never formed: each digit adds the whole bank's
  // terms in one cycle and takes half a's off in the next.
  logic set_step;
  logic set_b;
  logic set_b_odd;
  logic from_half;
  logic flip;

  assign set_b = between(k, K_SET_B + 1, K_SET_A - 1);
  assign set_b_odd = set_b && k[0] == 1'b1;
  assign set_step = solving && (between(k, K_SET_W + 1, K_SET_W + 16) || set_b
                                || between(k, K_SET_A + 1, K_SET_A + 16));
  assign from_half = between(k, K_SET_A + 1, K_SET_A + 16) || set_b_odd;
  assign flip = set_b_odd;

  // multiplier digits, most significant first
  logic [15:0] digits_n;
  logic [15:0] digits_v;
  logic        digit_n;
  logic        digit_v;
  logic        load_w;
  logic        load_b;
  logic        load_a;

  assign digit_n = digits_n[15];
  assign digit_v = digits_v[15];
  assign load_w = solving && at(k, K_SET_W);
  assign load_b = solving && at(k, K_SET_B);
  assign load_a = solving && at(k, K_SET_A);

  logic numerator_step;
  logic inject;
  logic product_step;
  logic curve_step;
  logic load_product;
  logic load_curve;

  assign numerator_step = solving && between(k, K_NUMERATOR + 1, K_NUMERATOR + 16);
  assign inject = solving && at(k, K_INJECT);
  assign product_step = solving && between(k, K_PRODUCT + 1, K_PRODUCT + 10);
  assign curve_step = solving && between(k, K_AMPLITUDE_DIVIDE + 1, K_AMPLITUDE_DIVIDE + 8);
  assign load_product = solving && (at(k, K_PRODUCT) || at(k, K_AMPLITUDE_DIVIDE));
  assign load_curve = solving && at(k, K_CURVE);

  // The level m = trunc(R / n), R = sum of t*(2*tm - t), is formed from the
  // whole bank, where d = T-1 - t: with c = (T-1) >> 1 and e = 1 for even T,
  // R = 2*c*(W1 + e*n) + e*n - W2. Seven digits of c (k 68 to 74) and a
  // last doubling step (75) leave R in sum_d, and the wide divider divides
  // it by n (k 81 to 88). r*m then runs as two products of 8 digits each,
  // the low digits on the D path (96 to 103) and the high ones on the N
  // path (97 to 104).
  logic [23:0] wide_quotient;
  logic       load_level;
  logic       level_step;
  logic       level_end;
  logic       load_low;
  logic       even;
  logic [7:0] last_symbol_index;

  assign load_level = solving && at(k, K_LEVEL);
  assign level_step = solving && between(k, K_LEVEL + 1, K_LEVEL + 7);
  assign level_end = solving && at(k, K_LEVEL + 8);
  assign load_low = solving && at(k, K_LEVEL_LOW);
  assign even = !symbols[0];
  assign last_symbol_index = 8'(symbols - 9'd1);

  logic rate_step;
  assign rate_step = solving && (between(k, K_CURVE + 1, K_CURVE + 8) || between(k, K_LEVEL_LOW + 1, K_LEVEL_LOW + 8));

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      digits_n <= '0;
      digits_v <= '0;
    end else begin
      if (load_w) digits_n <= 16'(whole.n);
      else if (load_b) digits_n <= 16'(whole.n - half.n);
      else if (load_a) digits_n <= 16'(half.n);
      else if (load_level) digits_n <= {last_symbol_index[7:1], 9'b0};
      else if (load_curve) digits_n <= {tm, 8'b0};
      else if (load_low) digits_n <= {wide_quotient[7:0], 8'b0};
      else if ((set_step && !(set_b && !set_b_odd)) || rate_step || level_step) digits_n <= digits_n << 1;

      if (load_w) digits_v <= whole.w1;
      else if (load_b) digits_v <= whole.w1 - half.w1;
      else if (load_a) digits_v <= half.w1;
      else if (solving && at(k, K_NUMERATOR)) digits_v <= symbol_sum;
      else if (solving && at(k, K_PRODUCT)) digits_v <= {10'd755, 6'b0};
      else if (solving && at(k, K_AMPLITUDE_DIVIDE)) digits_v <= {wide_quotient[15:8], 8'b0};
      else if ((set_step && !(set_b && !set_b_odd)) || numerator_step || product_step || curve_step)
        digits_v <= digits_v << 1;
    end
  end

  // D path: D = n*W2 - W1*W1, then R, r*tm and r*m's low digits
  logic [31:0] sum_d;
  logic [31:0] term_d_n;
  logic [31:0] term_d_v;
  logic        carry_d_n;
  logic        carry_d_v;
  logic        clear_d;

  always_comb begin
    logic [31:0] multiplicand;
    if (rate_step) multiplicand = 32'(rate);
    else if (level_step) multiplicand = 32'(whole.w1);
    else multiplicand = 32'(from_half ? half.w2 : whole.w2);
    if (level_end) term_d_n = even ? 32'(whole.n) : '0;
    else term_d_n = digit_n ? (flip ? ~multiplicand : multiplicand) : '0;
    carry_d_n = digit_n && flip;

    multiplicand = 32'(from_half ? half.w1 : whole.w1);
    if (level_step) term_d_v = (digit_n && even) ? 32'(whole.n) : '0;
    else if (level_end) term_d_v = ~32'(whole.w2);
    else term_d_v = (digit_v && set_step) ? (flip ? multiplicand : ~multiplicand) : '0;
    carry_d_v = (digit_v && set_step && !flip) || level_end;
  end

  assign clear_d = load_w || load_b || load_a || load_level || load_curve || load_low;

  prase_serial_multiplier #(
    .WIDTH (32)
  ) u_path_d (
    .clk     (solve_clk),
    .rst_n   (rst_n),
    .clear   (clear_d),
    .step    (set_step || rate_step || level_step || level_end),
    .double  (!set_b_odd),
    .term_a  (term_d_n),
    .carry_a (carry_d_n),
    .term_b  (term_d_v),
    .carry_b (carry_d_v),
    .sum     (sum_d)
  );

  // N path: N = W1*Su - n*Wu, then 256*Su - w*St, 755*X and r*m's high digits
  logic [47:0] sum_n;
  logic [47:0] term_n_n;
  logic [47:0] term_n_v;
  logic        carry_n_n;
  logic        carry_n_v;
  logic        clear_n;
  logic        step_n;

  always_comb begin
    logic [47:0] multiplicand;
    logic        subtract;
    if (inject) multiplicand = 48'(signed'(whole.su));
    else multiplicand = 48'(signed'(from_half ? half.wu : whole.wu));
    term_n_n = inject ? multiplicand : (digit_n && set_step) ? (flip ? multiplicand : ~multiplicand) : '0;
    carry_n_n = digit_n && set_step && !flip && !inject;

    subtract = 1'b0;
    if (numerator_step) begin
      multiplicand = 48'(offset);
      subtract = 1'b1;
    end else if (product_step) begin
      multiplicand = 48'(magnitude_sum);
    end else if (curve_step) begin
      multiplicand = 48'(rate);
    end else begin
      multiplicand = 48'(signed'(from_half ? half.su : whole.su));
      subtract = flip;
    end
    term_n_v = digit_v ? (subtract ? ~multiplicand : multiplicand) : '0;
    carry_n_v = digit_v && subtract;
  end

  assign clear_n = load_w || load_b || load_a || (solving && at(k, K_NUMERATOR)) || load_product;
  assign step_n = set_step || numerator_step || product_step || curve_step;

  prase_serial_multiplier #(
    .WIDTH (48)
  ) u_path_n (
    .clk     (solve_clk),
    .rst_n   (rst_n),
    .clear   (clear_n),
    .step    (step_n),
    .double  (!set_b_odd),
    .term_a  (term_n_n),
    .carry_a (carry_n_n),
    .term_b  (term_n_v),
    .carry_b (carry_n_v),
    .sum     (sum_n)
  );

  logic [46:0] sum_n_magnitude;
  assign sum_n_magnitude = sum_n[47] ? 47'(-sum_n) : sum_n[46:0];

  // slope and amplitude divider: q = trunc(512*V / divisor), 24 bits, of
  // which a slope keeps 23 and the amplitude, stopped after 16 steps, 15
  logic        slope_load;
  logic        wide_load;
  logic        wide_step;
  logic [55:0] wide_dividend;
  logic [29:0] wide_divisor;
  logic        wide_overflow;
  logic        amplitude_load;
  logic        level_load;

  assign slope_load = solving && (at(k, K_SET_B) || at(k, K_SET_A) || at(k, K_NUMERATOR));
  assign amplitude_load = solving && at(k, K_AMPLITUDE_DIVIDE);
  assign level_load = solving && at(k, K_LEVEL_DIVIDE);
  assign wide_load = slope_load || amplitude_load || level_load;
  assign wide_step = solving && (between(k, K_SET_B + 1, K_SET_B + 12) || between(k, K_SET_A + 1, K_SET_A + 12)
                                 || between(k, K_NUMERATOR + 1, K_NUMERATOR + 12)
                                 || between(k, K_LEVEL_DIVIDE + 1, K_LEVEL_DIVIDE + 8)
                                 || between(k, K_AMPLITUDE_DIVIDE + 1, K_AMPLITUDE_DIVIDE + 8));

  // The amplitude divides trunc(755*X / 16) by Qs, which is the same as
  // 755*X by 16*Qs. R < 2^23 is placed 8 bits up, so that 8 steps leave
  // m < 2^15 in the quotient's low 16 bits.
  always_comb begin
    if (amplitude_load) begin
      wide_dividend = {4'b0, sum_n[46:4], 9'b0};
      wide_divisor = 30'(energy_sum);
    end else if (level_load) begin
      wide_dividend = 56'({sum_d[22:0], 8'b0});
      wide_divisor = 30'(whole.n);
    end else begin
      wide_dividend = {sum_n_magnitude, 9'b0};
      wide_divisor = sum_d[29:0];
    end
  end

  prase_serial_divider #(
    .DIVIDEND_WIDTH (56),
    .DIVISOR_WIDTH  (30),
    .QUOTIENT_BITS  (24),
    .STEPS          (2)
  ) u_wide_divider (
    .clk      (solve_clk),
    .rst_n    (rst_n),
    .load     (wide_load),
    .step     (wide_step),
    .dividend (wide_dividend),
    .divisor  (wide_divisor),
    .quotient (wide_quotient),
    .overflow (wide_overflow)
  );

  // slope presence and sign of the set just finished, taken at the
  // divider's load
  logic               slope_present;
  logic               slope_negative;
  logic signed [23:0] slope;
  logic [8:0]         set_n;

  always_comb begin
    if (at(k, K_SET_B)) set_n = whole.n;
    else if (at(k, K_SET_A)) set_n = whole.n - half.n;
    else set_n = half.n;
  end

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_present <= 1'b0;
      slope_negative <= 1'b0;
    end else if (slope_load) begin
      slope_present <= set_n >= 9'd2 && sum_d != '0;
      slope_negative <= sum_n[47];
    end
  end

  always_comb begin
    logic [22:0] magnitude;
    magnitude = wide_overflow ? 23'h7fffff : wide_quotient[23:1];
    if (!slope_present) slope = '0;
    else slope = slope_negative ? -24'(magnitude) : 24'(magnitude);
  end

  logic signed [23:0] slope_b;
  logic               present_b;
  logic               present_a;

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      slope_b <= '0;
      present_b <= 1'b0;
      present_a <= 1'b0;
      amplitude <= '0;
    end else if (solving) begin
      if (at(k, K_SET_B + 13)) offset <= slope;
      if (at(k, K_SET_A + 13)) begin
        slope_b <= slope;
        present_b <= slope_present;
      end
      if (at(k, K_RATE_DIVIDE)) present_a <= slope_present;
      if (at(k, K_DONE)) begin
        if (energy_sum == '0) amplitude <= '0;
        else amplitude <= wide_overflow ? 15'h7fff : wide_quotient[15:1];
      end
    end
  end

  // rate and phase divider, by T or n (at most 256)
  logic               narrow_load;
  logic               narrow_step;
  logic [46:0]        narrow_dividend;
  logic [8:0]         narrow_divisor;
  logic [31:0]        narrow_quotient;
  logic               narrow_overflow;
  logic               narrow_negative;
  logic signed [24:0] slope_difference;
  logic [29:0]        rate_dividend;
  logic               rate_load;

  assign rate_load = solving && at(k, K_RATE_DIVIDE);
  assign narrow_load = rate_load || (solving && at(k, K_RATE));
  assign narrow_step = solving && (between(k, K_RATE_DIVIDE + 1, K_RATE_DIVIDE + 4)
                                   || between(k, K_RATE + 1, K_RATE + 8));
  assign slope_difference = 25'(slope_b) - 25'(slope);
  assign rate_dividend = {slope_difference[24] ? 25'(-slope_difference) : slope_difference, 5'b0};

  // The rate's 15 bits and one more come first from a dividend placed 17
  // bits up. The phase's quotient is below 2^32 because |256*Su| < n*2^31
  // and |w*St| < n*2^31, so its dividend's top never reaches n.
  assign narrow_dividend = rate_load ? {rate_dividend, 17'b0} : {7'b0, sum_n_magnitude[39:0]};
  assign narrow_divisor = rate_load ? symbols : whole.n;

  prase_serial_divider #(
    .DIVIDEND_WIDTH (47),
    .DIVISOR_WIDTH  (9),
    .QUOTIENT_BITS  (32),
    .STEPS          (4)
  ) u_narrow_divider (
    .clk      (solve_clk),
    .rst_n    (rst_n),
    .load     (narrow_load),
    .step     (narrow_step),
    .dividend (narrow_dividend),
    .divisor  (narrow_divisor),
    .quotient (narrow_quotient),
    .overflow (narrow_overflow)
  );

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) narrow_negative <= 1'b0;
    else if (narrow_load) narrow_negative <= rate_load ? slope_difference[24] : sum_n[47];
  end

  // rate, phase and the phasor's start values
  logic [23:0] phase_zero;

  always_ff @(posedge solve_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
      phase_zero <= '0;
      phase_start <= '0;
      phase_step <= '0;
    end else if (solving) begin
      if (at(k, K_RATE)) begin
        if (!(present_a && present_b && symbols >= 9'd4)) rate <= '0;
        else if (narrow_overflow) rate <= narrow_negative ? -16'sd32767 : 16'sd32767;
        else rate <= narrow_negative ? -16'(narrow_quotient[15:1]) : 16'(narrow_quotient[15:1]);
      end
      if (at(k, K_PHASE)) begin
        if (whole.n == '0) phase_zero <= '0;
        else phase_zero <= narrow_negative ? -narrow_quotient[23:0] : narrow_quotient[23:0];
      end
      if (at(k, K_STEP)) begin
        phase_step <= 31'(signed'({offset, 5'b0})) + 31'(rate) - {sum_d[29:0], 1'b0};
      end
      if (at(k, K_START)) begin
        phase_start <= 32'({phase_zero, 5'b0}) + sum_d;
      end
      if (at(k, K_DONE)) begin
        phase_start <= phase_start + {sum_n[23:0], 8'b0};
      end
    end
  end

endmodule
