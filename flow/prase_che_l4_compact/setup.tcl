# prase_che_l4_compact layout settings: the four-lane grade's, with these changes

source [file join [file dirname [file dirname [file normalize [info script]]]] prase_che_l4 setup.tcl]

# views
# The derivative's views carry their own file names, so that they can't be
# taken for the grade's. The cell inside them is still prase_che_l4.
set view_name prase_che_l4_compact

# outline
# The derivative is the grade's cost-down: 60% at the floorplan instead of
# the first specification's 52%. Its outline was frozen with its first
# netlist by that rule (run r17), so the core is given.
set utilization 0.60
set core_size {2251.68 1391.04}

# channels
set lane_channel_density 0.60
set estimate_channel_density 0.55

# placement
set place_density 0.56

# routing
# The first layout's global route left 26 Metal2 gcell edges one track
# over, all in the die's 20 um margin west of bank 2. Only the two margins
# and the spine pass the middle row, and the input writer and the sequencer
# send some 35 wires through the west margin to their cells in the estimate
# channel's west end. The margins beside the middle row are closed to
# Metal2, so that those wires take Metal4 there. Closed to Metal4 as well,
# they went round bank 2's north-east corner into the spine, where one edge
# stayed over with any of the adjustments below.
set margin_blockage_layers {Metal2}
# Metal2 and Metal3 are 27% and 32% used over the core, so the router keeps
# less of both back than in the grade. Metal4 is kept back by 5%, as in the
# grade: with 10% the repaired route left one spine edge south of the middle
# row one wire over, among the clock trunks.
set route_adjustments {Metal2 0.50 Metal3 0.40 Metal4 0.05 Metal5 0.15}

# timing repair
# The first routed layout kept 0.092 ns of hold at bank 3's A_DIN[2] on the
# router's extraction and 0.039 ns at sign-off, 31 ps less than the grade,
# since the sign-off's extraction adds some 50 ps there. Hold is repaired
# to 0.15 ns, for about 1% more cell area.
set hold_margin 0.15

# spare cells
# Islands stand where the placed registers need them, not on a grid: every
# register gets an island within the reach less a margin for the island's
# own width and legalization, and every unit gets enough islands in reach
# for the logic gates it needs. An island is smaller than the grade's, so
# that the count which the reach asks for stays near 2% of the cell area.
# Its NAND2 with inputs low gives the constant 1, so it holds no tie-high.
set spare_sites registers
set spare_island {
  sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
  sg13g2_tielo sg13g2_tielo
}
set spare_reach 100.0
set spare_margin 15.0
set spare_unit_need 50

# settings of a trial or a test case, over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
