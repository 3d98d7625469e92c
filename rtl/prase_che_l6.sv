// Prase-CHE channel tracker, six-lane grade

module prase_che_l6
  import prase_pkg::*;
(
`include "prase_che_ports.svh"
);

  localparam int LANES = 6;

`define PRASE_ROWS_OF_SIX
`include "prase_che_body.svh"
`undef PRASE_ROWS_OF_SIX

endmodule
