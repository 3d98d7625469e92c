// Descriptor pop count from core_clk to hclk, as a 2-bit Gray counter.
// At most two pops are outstanding (the queue depth), so the count never
// laps the hclk copy. Pops are at least two core cycles apart and the
// constraints bound the count's paths to the synchronizer to less than one
// core period, so every sampled value is one of the counter's states.

module prase_pop_crossing (
  // core end
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       core_clear,
  input  logic       pop,

  // fabric end
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       hclk_clear,
  output logic [1:0] pops
);

  logic [1:0] count_gray;
  logic [1:0] seen_gray;
  logic [1:0] last_gray;

  function automatic logic [1:0] gray_to_binary(logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [1:0] binary_to_gray(logic [1:0] binary);
    return {binary[1], binary[1] ^ binary[0]};
  endfunction

  // core counter
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_gray <= '0;
    end else if (core_clear) begin
      count_gray <= '0;
    end else if (pop) begin
      count_gray <= binary_to_gray(gray_to_binary(count_gray) + 2'd1);
    end
  end

  prase_sync #(
    .STAGES(3),
    .WIDTH(2)
  ) u_count_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .clear (hclk_clear),
    .d     (count_gray),
    .q     (seen_gray)
  );

  // fabric difference
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      last_gray <= '0;
    end else if (hclk_clear) begin
      last_gray <= '0;
    end else begin
      last_gray <= seen_gray;
    end
  end

  assign pops = gray_to_binary(seen_gray) - gray_to_binary(last_gray);

endmodule
