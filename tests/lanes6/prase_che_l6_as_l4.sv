// The six-lane grade under the four-lane grade's module name, so that the
// stepping testbench instantiates it unchanged

module prase_che_l4
  import prase_pkg::*;
(
`include "prase_che_ports.svh"
);

  prase_che_l6 grade (.*);

endmodule
