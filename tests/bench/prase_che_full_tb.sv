// Testbench of the tracker at the design's own lane count, with the added runs
`timescale 1ns / 1ps

module prase_che_full_tb;

  localparam int LANES = 2;

  `include "prase_che_bench.svh"
  `include "prase_che_more_runs.svh"

  prase_che dut (.*);

endmodule
