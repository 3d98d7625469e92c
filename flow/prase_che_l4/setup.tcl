# prase_che_l4 layout settings: the two-lane block's, with these changes

source [file join [file dirname [file dirname [file normalize [info script]]]] prase_che setup.tcl]

set design prase_che_l4

# outline
# The grade's outline was frozen with its first netlist by the two-lane
# block's rule (run r12), so the core is given.
set core_size {2416.32 1496.88}

# pins
# The chip connects either grade the same way, so every pin keeps the
# two-lane block's edge, order and spacing. PIN_ORDER_DEF names that
# block's floorplan.
set pin_order_from PIN_ORDER_DEF

# clock tree
# An SRAM's clock leaf hung on a tree net far away loads a weak driver with
# a long wire. In the first layout bank 2's leaf went 242 um up to a buf_1,
# whose 0.74 ns slew made 27 registers below it 0.6 ns late. The tree net
# must lie within this reach of the leaf.
set macro_clock_reach 150.0

# limit repairs
# The first layout left six clock gates' test enables at 0.894 ns at
# sign-off, over the grade's 0.8 ns, on nets that only the test pins drive.
# The limit repairs therefore run with the test pins free.
set repair_free_pins {scan_en test_mode}

# routing
# The global route after timing and antenna repair left single gcell edges
# one wire over the reserve, on Metal4 beside bank 2's halo where the spine
# meets the middle row, and with Metal4 kept free, on Metal2 among lane 0's
# and lane 1's clock nets. Metal2 and Metal4 are 27% and 18% used over the
# core, so the router keeps 50% of Metal2 and none of Metal4 back, and the
# route has no overflow.
set route_adjustments {Metal2 0.50 Metal3 0.45 Metal4 0.0 Metal5 0.15}

# spare cells
# Every island holds the same gates. Islands stand on a grid of this pitch
# over the rows, and this far inside the core from the pins of the writer,
# the output stage and the control unit. The specification derives the
# mix, the pitch and the share of the cell area.
set spare_island {
  sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
  sg13g2_buf_1 sg13g2_buf_4 sg13g2_tiehi
  sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo
}
set spare_pitch 220.0
# The spine holds the control unit, the AHB slave, the sequencer and the
# crossings, whose registers are few and close together, so each grid point
# there gets this many islands. With one, the first layout left the AHB
# slave's registers 30 spare gates within 100 um.
set spare_spine_islands 2
set spare_offset 60.0
set spare_tie_low sg13g2_tielo
set spare_tie_fanout 8

# settings of a trial or a test case, over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
