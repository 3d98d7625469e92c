// Testbench of the tracker built with three lanes, outside sign-off
`timescale 1ns / 1ps

module prase_che_lanes3_tb;

  localparam int LANES = 3;

  `include "prase_che_bench.svh"
  `include "prase_che_more_runs.svh"

  prase_che #(
    .LANES(LANES)
  ) dut (.*);

endmodule
