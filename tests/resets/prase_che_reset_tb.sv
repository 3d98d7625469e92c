// Reset checks at the AHB port on the two-lane block
`timescale 1ns / 1ps

module prase_che_reset_tb;

  localparam int LANES = 2;

  `include "prase_che_reset_bench.svh"

  prase_che dut (.*);

endmodule
