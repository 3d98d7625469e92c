// Estimate unit: channel and phase of each M pass group, the line fit and its
// solve, the phase generator of the E pass, and the window SNR
//
// Below the full group rate groups come at most every other cycle, so the
// divider takes a group's I part on its group_sum cycle and its Q part on the
// next, and the CORDIC core runs two iterations a cycle on half as many
// stages. At the full rate (six lanes) a second divider takes the Q part and
// the core has a stage for every two iterations. The core vectors group
// sums in the M pass and rotates the model channel in the E pass, which never
// overlap. The channel word leaves 10 cycles after group_sum, solve_done 116
// cycles after the pass's last group_sum, h_model LEAD + 2 cycles after
// token_lead, and result_valid 18 cycles after window_sums_valid. At the
// full rate most datapath registers also sit behind gates of their own,
// which open only for the loads that are read.

module prase_estimate
  import prase_pkg::*;
#(
  parameter bit FULL_GROUP_RATE = 1'b0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  window_config_t config_window,

  // M pass
  input  group_sum_t     group_sum,
  output logic           chan_wr_en,
  output logic [7:0]     chan_wr_group,
  output channel_word_t  chan_wr_data,
  output logic           solve_done,

  // E pass
  input  row_token_t     token_lead,
  output logic [31:0]    h_model,

  // window results
  input  logic [34:0]    window_power,
  input  logic [42:0]    window_noise,
  input  logic           window_sums_valid,
  output logic           result_valid,
  output logic [15:0]    result_offset,
  output logic [15:0]    result_rate,
  output logic [15:0]    result_snr
);

  localparam int STREAM = 9;
  localparam int INFO_STAGES = FULL_GROUP_RATE ? 9 : 5;
  localparam int STEP_STAGE = FULL_GROUP_RATE ? 7 : 4;

  typedef struct packed {
    logic       first;
    logic       last;
    logic       has_ref;
    logic       candidate;
    logic [7:0] group;
    logic [7:0] symbol;
  } group_info_t;

  // clock gates
  logic work_clk;
  logic work_enable;
  logic stream_busy;
  logic fit_busy;
  logic phasor_busy;
  logic cordic_busy;
  logic snr_clk;
  logic snr_busy;

  assign work_enable = group_sum.valid || stream_busy || fit_busy || phasor_busy || cordic_busy;

  prase_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  prase_clock_gate u_snr_gate (
    .clk         (clk),
    .enable      (snr_busy),
    .test_enable (scan_en),
    .gated_clk   (snr_clk)
  );

  // group arrival
  // The valid chain times the stream. The sums themselves are needed only
  // on the cycle after group_sum, so their register loads every cycle below
  // the full rate and only with group_sum at it.
  logic [STREAM:1]    valid;
  logic signed [23:0] held_corr_i;
  logic signed [23:0] held_corr_q;
  logic [18:0]        held_energy;
  logic               held_clk;

  if (FULL_GROUP_RATE) begin : g_held_gate
    prase_clock_gate u_held_gate (
      .clk         (work_clk),
      .enable      (group_sum.valid),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );
  end else begin : g_held_free
    assign held_clk = work_clk;
  end

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) valid <= '0;
    else valid <= {valid[STREAM-1:1], group_sum.valid};
  end

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_corr_i <= '0;
      held_corr_q <= '0;
      held_energy <= '0;
    end else begin
      held_corr_i <= group_sum.corr_i;
      held_corr_q <= group_sum.corr_q;
      held_energy <= group_sum.energy;
    end
  end

  assign stream_busy = valid != '0;

  // group information, kept two cycles a register below the full rate
  group_info_t info [1:INFO_STAGES];
  group_info_t arriving;

  always_comb begin
    arriving.first = group_sum.group == '0;
    arriving.last = group_sum.pass_last;
    arriving.has_ref = group_sum.energy != '0;
    arriving.candidate = arriving.has_ref && (group_sum.corr_i != '0 || group_sum.corr_q != '0);
    arriving.group = group_sum.group;
    arriving.symbol = group_sum.symbol;
  end

  for (genvar s = 1; s <= INFO_STAGES; s++) begin : g_info
    logic info_clk;
    logic take;

    if (s == 1) begin : g_first
      assign take = group_sum.valid;
    end else begin : g_later
      assign take = valid[FULL_GROUP_RATE ? s - 1 : 2*s - 2];
    end

    prase_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk or negedge rst_n) begin
      if (!rst_n) info[s] <= '0;
      else info[s] <= (s == 1) ? arriving : info[s-1];
    end
  end

  // least-squares channel, I part then Q part
  logic signed [15:0] h;
  logic signed [15:0] h_first;
  logic [18:0]        energy;

  // At the full rate a divider stage loads only behind a group's I part.
  prase_group_divider #(
    .STAGE_GATES(FULL_GROUP_RATE)
  ) u_group_divider (
    .clk        (work_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       ({valid[7:1], group_sum.valid}),
    .corr       (group_sum.valid ? group_sum.corr_i : held_corr_q),
    .energy     (group_sum.valid ? group_sum.energy : held_energy),
    .h          (h),
    .energy_out (energy)
  );

  // At the full rate h_first and predicted_late are read only with
  // valid[STREAM], so they load only a cycle before it.
  logic late_clk;

  if (FULL_GROUP_RATE) begin : g_late_gate
    prase_clock_gate u_late_gate (
      .clk         (work_clk),
      .enable      (valid[STREAM-1]),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );
  end else begin : g_late_free
    assign late_clk = work_clk;
  end

  always_ff @(posedge late_clk or negedge rst_n) begin
    if (!rst_n) h_first <= '0;
    else h_first <= h;
  end

  // at the full rate the Q part has a divider of its own
  logic signed [15:0] h_second;
  logic [18:0]        energy_second;

  if (FULL_GROUP_RATE) begin : g_second_divider
    prase_group_divider #(
      .STAGE_GATES(1'b1)
    ) u_group_divider (
      .clk        (work_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (valid[8:1]),
      .corr       (held_corr_q),
      .energy     (held_energy),
      .h          (h_second),
      .energy_out (energy_second)
    );
  end else begin : g_shared_divider
    assign h_second = '0;
    assign energy_second = '0;
  end

  // shared CORDIC: vectoring of the held sums, or rotation for the phasor
  logic               rotate_start;
  logic [14:0]        rotate_amplitude;
  logic [15:0]        rotate_angle;
  logic               cordic_start;
  logic               fold;
  logic signed [25:0] x_raw;
  logic signed [25:0] y_raw;
  logic signed [25:0] x_in;
  logic signed [25:0] y_in;
  logic [15:0]        z_in;
  logic               cordic_done;
  logic               cordic_rotated;
  logic signed [25:0] x_out;
  logic signed [25:0] y_out;
  logic [15:0]        z_out;

  // Vectoring folds the left half plane over with z at half a turn, and
  // rotation folds an angle outside a quarter turn with x negated.
  always_comb begin
    if (rotate_start) begin
      fold = rotate_angle[15] != rotate_angle[14];
      x_raw = 26'(rotate_amplitude);
      y_raw = '0;
      z_in = {rotate_angle[15] ^ fold, rotate_angle[14:0]};
    end else begin
      fold = held_corr_i[23];
      x_raw = 26'(held_corr_i);
      y_raw = 26'(held_corr_q);
      z_in = {fold, 15'b0};
    end
    x_in = fold ? -x_raw : x_raw;
    y_in = fold ? -y_raw : y_raw;
  end

  assign cordic_start = valid[1] || rotate_start;

  prase_cordic_vector #(
    .FULL_RATE(FULL_GROUP_RATE)
  ) u_cordic (
    .clk     (work_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .rotate  (rotate_start),
    .x_in    (x_in),
    .y_in    (y_in),
    .z_in    (z_in),
    .busy    (cordic_busy),
    .done    (cordic_done),
    .rotated (cordic_rotated),
    .x_out   (x_out),
    .y_out   (y_out),
    .z_out   (z_out)
  );

  // channel word, at the full rate loaded only with the write
  logic word_clk;

  if (FULL_GROUP_RATE) begin : g_word_gate
    prase_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (valid[STREAM]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );
  end else begin : g_word_free
    assign word_clk = clk;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) chan_wr_en <= 1'b0;
    else chan_wr_en <= valid[STREAM];
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_wr_group <= '0;
      chan_wr_data <= '0;
    end else begin
      chan_wr_group <= info[INFO_STAGES].group;
      chan_wr_data.spare <= '0;
      chan_wr_data.has_ref <= info[INFO_STAGES].has_ref;
      chan_wr_data.angle <= z_out;
      chan_wr_data.h_q <= FULL_GROUP_RATE ? h_second : h;
      chan_wr_data.h_i <= h_first;
    end
  end

  // iteration of the M pass
  logic first_iteration;
  logic last_iteration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_iteration <= 1'b1;
      last_iteration <= 1'b0;
    end else if (token_lead.valid && !token_lead.pass_e) begin
      first_iteration <= token_lead.first_iter;
      last_iteration <= token_lead.last_iter;
    end
  end

  // fit and solve
  logic signed [23:0] offset;
  logic signed [15:0] rate;
  logic [14:0]        amplitude;
  logic [31:0]        phase_start;
  logic [30:0]        phase_step;
  logic [23:0]        predicted;
  logic [23:0]        predicted_late;

  prase_regression #(
    .SOLVE_GATE(FULL_GROUP_RATE)
  ) u_regression (
    .clk             (work_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .symbols         (config_window.symbols),
    .first_iteration (first_iteration),
    .group_valid     (valid[STREAM]),
    .group_first     (info[INFO_STAGES].first),
    .group_last      (info[INFO_STAGES].last),
    .group_candidate (info[INFO_STAGES].candidate),
    .group_symbol    (info[INFO_STAGES].symbol),
    .group_angle     (z_out),
    .group_magnitude (x_out[24:0]),
    .group_energy    (FULL_GROUP_RATE ? energy_second : energy),
    .predicted       (FULL_GROUP_RATE ? predicted_late : predicted),
    .busy            (fit_busy),
    .done            (solve_done),
    .offset          (offset),
    .rate            (rate),
    .amplitude       (amplitude),
    .phase_start     (phase_start),
    .phase_step      (phase_step)
  );

  // offset and rate of the last iteration's solve
  logic signed [19:0] offset_coarse;
  logic               result_load;
  logic               result_clk;

  assign offset_coarse = offset[23:4];
  assign result_load = solve_done && last_iteration;

  if (FULL_GROUP_RATE) begin : g_result_gate
    prase_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_load),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );
  end else begin : g_result_free
    assign result_clk = clk;
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_offset <= '0;
      result_rate <= '0;
    end else if (result_load) begin
      if (offset_coarse > 20'sd32767) result_offset <= 16'h7fff;
      else if (offset_coarse < -20'sd32767) result_offset <= 16'h8001;
      else result_offset <= offset_coarse[15:0];
      result_rate <= rate;
    end
  end

  // phase generator
  // In the M pass it moves with the group two cycles before the unwrap,
  // when the previous group's information still stands in the next stage.
  // At the full rate the next group moves it a cycle before the unwrap, so
  // the fit reads the prediction a cycle late from a register.
  logic group_load;
  logic group_step;

  assign group_load = valid[STREAM-2] && info[STEP_STAGE].first;
  assign group_step = valid[STREAM-2] && !info[STEP_STAGE].first
                    && info[STEP_STAGE].symbol != info[STEP_STAGE+1].symbol;

  if (FULL_GROUP_RATE) begin : g_predicted_late
    always_ff @(posedge late_clk or negedge rst_n) begin
      if (!rst_n) predicted_late <= '0;
      else predicted_late <= predicted;
    end
  end else begin : g_predicted
    assign predicted_late = '0;
  end

  prase_phasor #(
    .LOAD_GATES(FULL_GROUP_RATE)
  ) u_phasor (
    .clk              (work_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .token_lead       (token_lead),
    .amplitude        (amplitude),
    .rate             (rate),
    .phase_start      (phase_start),
    .phase_step       (phase_step),
    .group_load       (group_load),
    .group_step       (group_step),
    .predicted        (predicted),
    .busy             (phasor_busy),
    .rotate_start     (rotate_start),
    .rotate_amplitude (rotate_amplitude),
    .rotate_angle     (rotate_angle),
    .rotate_done      (cordic_done && cordic_rotated),
    .rotate_x         (x_out),
    .rotate_y         (y_out),
    .h_model          (h_model)
  );

  // window SNR
  prase_snr_divider u_snr (
    .clk    (snr_clk),
    .rst_n  (rst_n),
    .start  (window_sums_valid),
    .power  (window_power),
    .noise  (window_noise),
    .busy   (snr_busy),
    .done   (result_valid),
    .snr    (result_snr)
  );

endmodule
