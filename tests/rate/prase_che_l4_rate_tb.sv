// Rate test of the tracker at 4 lanes
`timescale 1ns / 1ps

module prase_che_l4_rate_tb;

  localparam int LANES = 4;

  `include "prase_che_rate_bench.svh"

  prase_che_l4 dut (.*);

endmodule
