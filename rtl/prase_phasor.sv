// Fitted phase generator, for the prediction in the M pass and the model
// channel in the E pass
//
// P(t) = 32*f + 32*w*t + r*(t - tm)^2 is stepped from the solve's start
// values, carried mod 2^37 so that the M pass can read it unwrapped in its
// top 24 bits. In the E pass a symbol change of the token starts a rotation
// of (a, 0) by P's bits 28:13 in the shared CORDIC, and h_model takes the
// result exactly LEAD + 2 cycles after token_lead. Symbols change at most
// as often as the CORDIC takes a new item: every other cycle below the full
// group rate, every cycle at it. With LOAD_GATES the phase and h_model
// registers are clocked only when they load.

module prase_phasor
  import prase_pkg::*;
#(
  parameter bit LOAD_GATES = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  row_token_t         token_lead,
  input  logic [14:0]        amplitude,
  input  logic signed [15:0] rate,
  input  logic [31:0]        phase_start,
  input  logic [30:0]        phase_step,

  // M pass: restart at the first group, move on with each new symbol
  input  logic               group_load,
  input  logic               group_step,
  output logic [23:0]        predicted,

  // rotation in the shared CORDIC
  output logic               busy,
  output logic               rotate_start,
  output logic [14:0]        rotate_amplitude,
  output logic [15:0]        rotate_angle,
  input  logic               rotate_done,
  input  logic signed [25:0] rotate_x,
  input  logic signed [25:0] rotate_y,
  output logic [31:0]        h_model
);

  // token to generator (DELAY), generator to CORDIC (1), CORDIC (8),
  // h_model register (1)
  localparam int DELAY = LEAD + 2 - 10;

  typedef struct packed {
    logic valid;
    logic first;
    logic change;
  } control_t;

  function automatic logic [15:0] saturate(input logic signed [25:0] v);
    if (v > 26'sd32767) return 16'sh7fff;
    if (v < -26'sd32767) return 16'sh8001;
    return v[15:0];
  endfunction

  // E pass tokens
  logic       token_e;
  logic [7:0] last_symbol;
  control_t   control [1:DELAY+1];

  assign token_e = token_lead.valid && token_lead.pass_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_symbol <= '0;
      control[1] <= '0;
    end else begin
      if (token_e) last_symbol <= token_lead.symbol;
      control[1].valid <= token_e;
      control[1].first <= token_lead.pass_first;
      control[1].change <= token_lead.symbol != last_symbol;
    end
  end

  for (genvar d = 2; d <= DELAY + 1; d++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) control[d] <= '0;
      else control[d] <= control[d-1];
    end
  end

  always_comb begin
    busy = token_e;
    for (int d = 1; d <= DELAY + 1; d++) busy |= control[d].valid;
  end

  // phase recurrence, mod 2^37
  logic [36:0] phase;
  logic [36:0] phase_delta;
  logic        load;
  logic        advance;

  logic        phase_clk;
  logic        model_clk;

  assign load = group_load || (control[DELAY].valid && control[DELAY].first);
  assign advance = group_step || (control[DELAY].valid && control[DELAY].change);

  if (LOAD_GATES) begin : g_load_gates
    prase_clock_gate u_phase_gate (
      .clk         (clk),
      .enable      (load || advance),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    prase_clock_gate u_model_gate (
      .clk         (clk),
      .enable      (rotate_done),
      .test_enable (scan_en),
      .gated_clk   (model_clk)
    );
  end else begin : g_free
    assign phase_clk = clk;
    assign model_clk = clk;
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      phase_delta <= '0;
    end else if (load) begin
      phase <= 37'(signed'(phase_start));
      phase_delta <= 37'(signed'(phase_step));
    end else if (advance) begin
      phase <= phase + phase_delta;
      phase_delta <= phase_delta + 37'(signed'({rate, 1'b0}));
    end
  end

  assign predicted = phase[36:13];

  // rotation
  assign rotate_start = control[DELAY+1].valid && (control[DELAY+1].first || control[DELAY+1].change);
  assign rotate_amplitude = amplitude;
  assign rotate_angle = phase[28:13];

  always_ff @(posedge model_clk or negedge rst_n) begin
    if (!rst_n) h_model <= '0;
    else if (rotate_done) h_model <= {saturate(rotate_y), saturate(rotate_x)};
  end

endmodule
