// Reset checks at the AHB port on the six-lane grade
`timescale 1ns / 1ps

module prase_che_l6_reset_tb;

  localparam int LANES = 6;

  `include "prase_che_reset_bench.svh"

  prase_che_l6 dut (.*);

endmodule
