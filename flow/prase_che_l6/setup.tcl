# prase_che_l6 layout settings: the four-lane grade's, with these changes

source [file join [file dirname [file dirname [file normalize [info script]]]] prase_che_l4 setup.tcl]

set design prase_che_l6

# macros
# Three columns of three. Each window's three banks stand in one row, bank
# 3p+k in column k, so that the two lanes that read column k sit beside both
# of its banks. The two posterior macros take the outer columns of the north
# row, each above the lanes that it serves, and the channel store the centre.
set macro_rows {
  bank_0      {west south MX}
  bank_1      {centre south MX}
  bank_2      {east south MX}
  bank_3      {west middle R0}
  bank_4      {centre middle R0}
  bank_5      {east middle R0}
  posterior_0 {west north R0}
  channel     {centre north R0}
  posterior_1 {east north R0}
}

# channels
# The free height is split at the grade's densities of 0.40 and 0.30, which
# gives the estimate channel 458 um under the posterior macros. At one
# density it would get 379 um, and the trial placement's worst bin rose
# from 72.3% to 76.9% with placed setup 0.1 ns worse.

# pins
# The north and south pins keep the two-lane block's spacing over the west
# spine, which holds about 244 um between its halos. The north span is
# 632.64 um only for ahb_htrans[0], which the slave never reads and which
# stands 549 um west of the rest: it is left out of the span, and the other
# 88 pins (84 um) sit over the spine. Centred on all 89, the 88 stood over
# the channel store, and the global route overflowed by 435 in the die's
# north margin. The 14 south pins span 631.68 um and reach up to 200 um over
# the banks beside the spine, with their wires in the south margin. Pins are
# judged idle before scan stitching, so the scan inputs stand further out,
# up to 329 um over bank 0.
set pin_spine 0
set pin_overhang 200.0
set pin_idle_free 1

# timing repair
# Sign-off's extraction gives the SRAM data inputs about 50 ps less hold
# than the router's (the compact derivative kept 0.039 ns of 0.092), so hold
# is repaired to 0.15 ns.
set hold_margin 0.15

# spare cells
# Islands stand where the placed registers need them, as in the compact
# derivative, with its island of six logic gates and two tie-low cells.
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
