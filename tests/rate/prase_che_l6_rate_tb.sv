// Rate test of the tracker at 6 lanes
`timescale 1ns / 1ps

module prase_che_l6_rate_tb;

  localparam int LANES = 6;

  `include "prase_che_rate_bench.svh"

  prase_che_l6 dut (.*);

endmodule
