// Testbench of the tracker's six-lane grade, with the added runs
`timescale 1ns / 1ps

module prase_che_l6_full_tb;

  localparam int LANES = 6;

  `include "prase_che_bench.svh"
  `include "prase_che_more_runs.svh"

  prase_che_l6 dut (.*);

endmodule
