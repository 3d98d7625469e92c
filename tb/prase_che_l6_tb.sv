// Top-level testbench of the tracker's six-lane grade
`timescale 1ns / 1ps

module prase_che_l6_tb;

  localparam int LANES = 6;

  `include "prase_che_bench.svh"

  prase_che_l6 dut (.*);

endmodule
