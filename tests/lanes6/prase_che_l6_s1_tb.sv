// S1 test of the tracker's six-lane grade: full windows of every tone size
`timescale 1ns / 1ps

module prase_che_l6_s1_tb;

  localparam int LANES = 6;

  `include "prase_che_s1_bench.svh"

  prase_che_l6 dut (.*);

endmodule
