// Reset checks at the AHB port on the four-lane grade
`timescale 1ns / 1ps

module prase_che_l4_reset_tb;

  localparam int LANES = 4;

  `include "prase_che_reset_bench.svh"

  prase_che_l4 dut (.*);

endmodule
