// Window SNR, usat16(trunc(256*(P - N) / N)), one quotient bit a cycle
//
// It has its own divider because the next window's first M pass can start
// while it runs.

module prase_snr_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] power,
  input  logic [42:0] noise,
  output logic        busy,
  output logic        done,
  output logic [15:0] snr
);

  localparam int STEPS = 16;

  logic       running;
  logic [4:0] count;
  logic       noise_zero;
  logic       power_above;
  logic [42:0] dividend;
  logic [15:0] quotient;
  logic        overflow;

  // P > N bounds N below 2^35, so the divisor keeps 35 bits
  assign dividend = (43'(power) - noise) << 8;

  prase_serial_divider #(
    .DIVIDEND_WIDTH (43),
    .DIVISOR_WIDTH  (35),
    .QUOTIENT_BITS  (16),
    .STEPS          (1)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (start),
    .step     (running),
    .dividend (dividend),
    .divisor  (noise[34:0]),
    .quotient (quotient),
    .overflow (overflow)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      noise_zero <= 1'b0;
      power_above <= 1'b0;
      done <= 1'b0;
      snr <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        count <= '0;
        noise_zero <= noise == '0;
        power_above <= 43'(power) > noise;
      end else if (running) begin
        count <= count + 5'd1;
        if (count == 5'(STEPS - 1)) running <= 1'b0;
      end else if (count == 5'(STEPS)) begin
        count <= '0;
        done <= 1'b1;
        if (noise_zero) snr <= 16'hffff;
        else if (!power_above) snr <= '0;
        else snr <= overflow ? 16'hffff : quotient;
      end
    end
  end

  assign busy = start || running || count != '0 || done;

endmodule
