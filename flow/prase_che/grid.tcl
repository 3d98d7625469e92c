# prase_che power grid

# global connections
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
foreach pin $macro_power_pins {
  add_global_connection -net $power_net -pin_pattern "^$pin\$" -power
}
foreach pin $macro_ground_pins {
  add_global_connection -net $ground_net -pin_pattern "^$pin\$" -ground
}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid
# Metal1 rails join the TopMetal1 stripes through stacked vias. The sparse
# Metal5 stripes tie the TopMetal1 stripes together across the channels. Each
# is centred on a rail of its own net (VSS rails every 7.56 um from the
# core's edge, VDD rails 3.78 um above them, and the offset counts to the
# stripe's centre) and is joined to it, because the stripe blocks that rail's
# stacked vias; a stripe between rails would cut off the rails on both sides.
# The TopMetal1 stripes are the block's supply pins, and TopMetal2 is left to
# the chip.
# Rail and stripe overlap along the whole core, and one via array there puts
# metal on Metal2 to Metal4 across the full width, which leaves no vertical
# track over that row (the overflow of the first placement). Split cuts give
# single vias every 7.2 um instead, one track lost in fifteen. A single cut
# is legal only on a stripe narrower than 1.4 um (MINIMUMCUT 2 above that),
# so these stripes are 1.2 um wide.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -spacing 2.58 -pitch 98.28 -offset 52.92
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 18.0
add_pdn_connect -grid core -layers {Metal1 Metal5} -split_cuts {Metal2 7.2 Metal3 7.2 Metal4 7.2}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! upright on Metal4, which the core
# grid never reaches. Dense Metal5 stripes cross them over each macro and
# meet the TopMetal1 stripes above.
# Its stripes stop 2 um past the macro, well inside the halo, so that the
# rails at the halo's edge keep their vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
