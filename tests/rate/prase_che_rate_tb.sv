// Rate test of the tracker at 2 lanes
`timescale 1ns / 1ps

module prase_che_rate_tb;

  localparam int LANES = 2;

  `include "prase_che_rate_bench.svh"

  prase_che dut (.*);

endmodule
