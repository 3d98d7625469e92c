# prase_che_l6 layout settings: the four-lane grade's, with these changes

source [file join [file dirname [file dirname [file normalize [info script]]]] prase_che_l4 setup.tcl]

set design prase_che_l6

# outline
# The outline was frozen at the grade's RTL freeze (run r19). The clock gates
# added since for power grow the scan-inserted cells, and the rule at 52%
# would widen the die with them, so the core is given.
set core_size {2920.80 1810.62}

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

# placement
# The input writer's twelve-element gearbox packed the lane channel's west
# mouth beside the in_ pins to 69.0% (73.5% with the growth to routing). A
# site of padding each side of the writer's cells spreads it, and the worst
# bin of the trial placement is 65.6%, elsewhere; a lower placer density
# would spread the lanes too and cost their setup slack.
set place_padding {u_input_writer 1}

# pins
# The north and south pins keep the two-lane block's spacing over the west
# spine, which holds about 244 um between its halos. The north span is
# 632.64 um only for ahb_htrans[0], which the slave never reads and which
# stands 549 um west of the rest: it is left out of the span, and the other
# 88 pins (84 um) sit over the spine. Centred on all 89, the 88 stood over
# the channel store, and the global route overflowed by 435 in the die's
# north margin. The 14 south pins span 631.68 um and reach up to 200 um over
# the banks beside the spine, with their wires in the south margin. The scan
# inputs count as live although the chains are stitched only at placement,
# so they keep their place in the span, 174 um west of the spine at most.
set pin_spine 0
set pin_overhang 200.0
set pin_idle_free 1

# clock tree
# The tree builder drove every cluster of eight registers with a buf_8 (1,676
# of them) for an 84 ps edge, and the tree took 29.4 mW of the grade's 114.6.
# Leaves of buf_2 give edges of about 170 ps, well inside the 0.8 ns limit,
# and in the trial at the clock stage the tree fell from 31.5 to 20.4 mW with
# the registers' setup slack a little better. Leaves of buf_1 or buf_4, and
# trunks without buf_16, did no better.
set clock_leaf_buffer sg13g2_buf_2

# routing
# With every lane east of the east spine, the nets from lanes 4 and 5 to
# posterior macro 1 crossed the middle row in the die's 20 um margin beside
# bank 5, and the global route left 27 Metal2 edges one track over there. As
# in the compact derivative, Metal2 is closed in the margins beside the
# middle row, so these nets cross on Metal4 or in the east spine; the global
# route of that trial had no overflow and setup came out 0.738 ns routed.
set margin_blockage_layers {Metal2}
# Bank 5's first data, mask and test pins sit at its south-west corner, in
# the gcell row that the bank's edge cuts, where the east spine's wires also
# turn. There the global route left two to six edges a wire or two over the
# reserve, on Metal2 and Metal3, with any reserve from 40% to 55% on Metal2,
# with routability-driven placement and with the clocks kept off Metal2.
# Metal2 to Metal4 are 20% to 24% used over the core, so the router keeps
# back 40% of Metal2, 30% of Metal3 and none of Metal4, and the route has no
# overflow. Detailed routing then ends with no violation.
set route_adjustments {Metal2 0.40 Metal3 0.30 Metal4 0.0 Metal5 0.15}

# timing repair
# Sign-off's extraction gives the SRAM data inputs about 50 ps less hold
# than the router's (the compact derivative kept 0.039 ns of 0.092), so hold
# is repaired to 0.15 ns.
set hold_margin 0.15
# The timing repairs rebuffer long nets, and with the smaller reserves one of
# them, from out_rate[1]'s register round bank 5 to its pin, left its
# inverter's input at 0.83 ns after routing, over the 0.8 ns limit. The limit
# repairs run again after the setup repair, before the hold repair, whose
# buffers they would otherwise disturb. Sign-off's slow corner takes
# the extraction's capacitance 1.12 times, and with this repair at the
# first repairs' margin of 20% such nets, crossing the middle row in the
# die's east margin, came to 0.845 ns at five inverter inputs, so it keeps
# 35% of the limit free.
set limits_after_timing 35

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
