// Testbench of the tracker's four-lane grade, with the added runs
`timescale 1ns / 1ps

module prase_che_l4_full_tb;

  localparam int LANES = 4;

  `include "prase_che_bench.svh"
  `include "prase_che_more_runs.svh"

  prase_che_l4 dut (.*);

endmodule
