// Testbench of the tracker built with five lanes, outside sign-off
`timescale 1ns / 1ps

module prase_che_lanes5
  import prase_pkg::*;
(
`include "prase_che_ports.svh"
);

  localparam int LANES = 5;

`define PRASE_ROWS_OF_SIX
`include "prase_che_body.svh"
`undef PRASE_ROWS_OF_SIX

endmodule

module prase_che_lanes5_tb;

  localparam int LANES = 5;

  `include "prase_che_bench.svh"

  prase_che_lanes5 dut (.*);

endmodule
