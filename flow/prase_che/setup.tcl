# prase_che layout settings

set design prase_che

# kit views
# The flow's platform holds the kit's views in the versions that synthesis
# and sign-off read. The kit's newer technology LEF names its via rules
# otherwise (viaTop1Array for viagen56), so a DEF made with it does not load
# against the platform's.
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
  set platform /opt/orfs/flow/platforms/ihp-sg13g2
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

# corners
# The slow corner sets up timing, the fast one hold. Each corner takes the
# cells' and the macros' views of the same process point.
set corners {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_macros(slow) slow_1p08V_125C
set corner_macros(fast) fast_1p32V_m55C
foreach corner $corners {
  set libs($corner) [list $platform/lib/$corner_cells($corner).lib]
  foreach master $macro_masters {
    lappend libs($corner) $platform/lib/${master}_$corner_macros($corner).lib
  }
}

# the kit's wire values and extraction rules, as the platform gives them
set rc_script $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules

# cells the optimizer leaves alone
# The clock gate sg13g2_slgcp_1 stays where the RTL instantiated it.
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# rows and tracks
# The platform's tracks miss the cells' pin grid. Vertical tracks at the site
# pitch and horizontal ones at 0.42 um, both counted from the core's corner,
# put every pin on a track.
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x_pitch 0.48
set track_y_pitch 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# outline
# The core holds the scan-inserted cells and the macros at 52%, 1.6 times as
# wide as it is tall. The die adds 20 um on every side. Both edges are whole
# sites and rows, so the die's size lies on the manufacturing grid.
set utilization 0.52
set aspect 1.6
set core_margin 20.0
set manufacturing_grid 0.005
# The outline was frozen with the first netlist by this rule (run r05), and
# RTL changes since leave it, so the core is given.
set core_size {2242.08 1387.26}

# macros
# Macros are found by their master, and the banks by the number in their
# name. Orientations keep the Metal4 supply pins upright: MX faces the pins
# north, R0 south.
set macro_rows {
  bank_0    {west south MX}
  bank_1    {east south MX}
  bank_2    {west middle R0}
  bank_3    {east middle R0}
  posterior {west north R0}
  channel   {east north R0}
}
set macro_orientations {R0 MX}
set macro_halo 20.0

# channels
# Units by the channel they sit in. The accumulator's first stage sits with
# the lanes and its last stages with the estimate unit, so its area counts
# half to each.
set lane_channel_units {g_lane u_input_writer u_output u_sample_store}
set estimate_channel_units {u_estimate u_posterior_store u_channel_store}
set shared_channel_units {u_accumulator}
set lane_channel_density 0.40
set estimate_channel_density 0.30

# channel mouths
# Every path between the channels runs through the spine past the inner
# ends of the middle row. Blockages of this width beside those ends, reaching
# this far into both channels, keep the placer's cells thin there (at most
# this density) and leave the tracks to the wires that turn the corner. A
# trial at 80 um left the crowding of the first placement where it was, so
# they are off.
set mouth_width 0.0
set mouth_reach 40.0
set mouth_density 20

# pins by edge and interface
set pin_edges {
  left   {in_*}
  right  {out_*}
  top    {ahb_* hclk hresetn}
  bottom {core_clk core_rst_n scan_* test_mode}
}

# north and south pins over the first spine from the west, within its halos
set pin_spine 0
set pin_overhang 0.0
set pin_idle_free 0

# placement
set place_density 0.55

# sites of padding on each side of the cells of a unit, by instance prefix
set place_padding {}

# regions that a unit's cells must stand in, by instance prefix: x0 y0 x1 y1 in um
set place_regions {}

set bin_size 40.0
set bin_density_limit 0.70

# scan
# Every register becomes its scan twin before the grid is built. Chains 0 to
# 3 take the core_clk registers, balanced, and chain 4 the hclk registers.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable scan_en
set scan_chain_clocks {core_clk core_clk core_clk core_clk hclk}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_out_buffer sg13g2_buf_2
# A chain never ends on a synchronizer's first stage: those are the registers
# whose data comes straight from the other clock or from a tie cell, and the
# first stages of the shared synchronizers by name.
set sync_first_stages {*stage\[0\]* *stage_0_* *first\$* *first_reg* */first *.first}

# clock tree
# The Liberty's fanout limit of 8 holds on clock nets too. The SRAMs' clock
# pins are hung earlier than the registers, which gives their read path and
# the hold checks at their inputs that much more room.
# Routing spreads the registers' arrivals by about 70% over the tree
# builder's estimate (0.169 ns routed at a bound of 0.15), so the bound is
# 0.07 ns for about 0.13 ns routed at the slow corner.
set clock_fanout 8
set clock_max_skew 0.07
# cell that drives the registers' clusters; empty lets the tree builder pick
set clock_leaf_buffer ""
set macro_clock_pin A_CLK
set macro_clock_lead 0.3
set macro_clock_reach ""

# timing repair
# The SRAMs' inputs ask up to 0.34 ns of hold at the fast corner, and a small
# margin left nothing at sign-off, so hold is repaired to 0.1 ns.
set setup_margin 0.05
set hold_margin 0.1

# slew margin of the limit repairs, in percent
# Extraction after routing read clock gates' test enable pins up to 6% over
# the placement estimate (1.272 ns against 1.2).
set slew_margin 20

# test pins let go for the limit repairs, none in this block
set repair_free_pins {}

# slew margin of the limit repairs run once more between the setup and the
# hold repairs, in percent; 0 runs none, as in this block
set limits_after_timing 0

# spare cells, none in this block
set spare_island {}
set spare_sites grid

# routing
# Metal2 is crowded by pin access, so the global router leaves it and Metal3
# more room than the upper layers. At 0.65 on Metal2 one gcell edge stayed
# over its adjusted capacity.
set route_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set margin_blockage_layers {}
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# power
set power_net VDD
set ground_net VSS
set macro_power_pins {VDD! VDDARRAY!}
set macro_ground_pins {VSS!}

# runs
set threads 8

# settings of a trial or a test case, over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
