# Prase-CHE timing constraints, modes func and shift

# mode and variant
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "prase_che.sdc: unknown mode '$mode', expected func or shift"
}

# The flow sets clock_tree_built to 1 once the clock tree is built and reads
# this file again, so that clocks are propagated and port budgets count from
# the registers' mean clock arrival. Sign-off reads it that way too.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# core_clk
if {$mode eq "func"} {
  set core_period 8.333
} else {
  set core_period 50.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

# hclk
if {$mode eq "func"} {
  set hclk_period 20.0
} else {
  set hclk_period 50.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Both test pins are static within a mode (0 in func, 1 in shift), and the
# flow times the layout with their func values. Shift paths are judged at
# sign-off in shift mode.
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# neighbours' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]
set_load 0.040 [get_ports ahb_*]
set_max_transition 1.2 [current_design]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# front end, west edge
set front_inputs [get_ports {in_valid in_data* in_pilot* in_first in_last in_tag*}]
set_input_delay {*}$core_outside -max 3.3 $front_inputs
set_input_delay {*}$core_outside -min 0.0 $front_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports in_ready]

# decoder, east edge
set decoder_outputs [get_ports out_*]
set_output_delay {*}$core_outside -max 3.75 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# fabric, north edge
# hresetn is released by the fabric on an hclk edge, so it is timed as an
# ordinary AHB input.
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* hresetn}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set fabric_budget 10.0
set_input_delay {*}$hclk_outside -max $fabric_budget $fabric_inputs
set_input_delay {*}$hclk_outside -min 0.0 $fabric_inputs
set_output_delay {*}$hclk_outside -max $fabric_budget $fabric_outputs
set_output_delay {*}$hclk_outside -min 0.0 $fabric_outputs

# scan chains
# Chains 0 to 3 hold core_clk registers and chain 4 the hclk registers. The
# tester's ports take 40% of the period each way.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set hclk_scan_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_in[4]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$hclk_outside -max $hclk_scan_budget [get_ports {scan_out[4]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[4]}]

# asynchronous core reset
# core_rst_n clears the core reset synchronizer (in test_mode every core
# register) and feeds the reset synchronizer on the hclk side. Its input delay
# only ties the port to a clock, so that no endpoint is left unconstrained in
# shift mode; the bound below takes the place of that timing.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
# An asynchronous input: its spread is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Its release passes a synchronizer in each domain, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# clock crossings
# Each crossing is bounded to about one period of its destination clock,
# from its source registers to whatever the other clock captures. A toggle
# then reaches its synchronizer within a cycle, and a held bus has settled
# long before the toggle that announces it has passed three stages.

# hclk to core: descriptor request toggle and its held bus, report acknowledge
set hclk_sources [get_cells {
  u_control/u_descriptor_crossing/request*
  u_control/u_ahb_slave/desc_last*
  u_control/u_report_crossing/acknowledge*
}]
# asynchronous crossing into core_clk, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from $hclk_sources -to [get_clocks core_clk]
# The core samples these asynchronously, so a hold check means nothing.
set_false_path -hold -from $hclk_sources -to [get_clocks core_clk]

# core to hclk: descriptor acknowledge, pop count, report request and its
# held word, engine busy, and the core reset seen by the fabric side
set core_sources [get_cells {
  u_control/u_descriptor_crossing/acknowledge*
  u_control/u_report_crossing/request*
  u_control/u_report_crossing/held*
  u_control/u_sequencer/engine_busy*
  u_control/u_core_reset_sync/second*
}]
# asynchronous crossing into hclk, bounded to one hclk period
set_max_delay $hclk_period -ignore_clock_latency -from $core_sources -to [get_clocks hclk]
# The fabric side samples these asynchronously, so a hold check means nothing.
set_false_path -hold -from $core_sources -to [get_clocks hclk]

# core to hclk: pop count
# Two pops can come two core cycles apart, a tag-ahead drop and the next
# descriptor's take. Each bit of the Gray count must reach the synchronizer
# before the next change is launched, or two pops can be read as three, so
# these paths are bounded to three quarters of a core period.
set pop_sources [get_cells u_control/u_pop_crossing/count_gray*]
set_max_delay [expr {0.75 * $core_period}] -ignore_clock_latency -from $pop_sources -to [get_clocks hclk]
# The fabric side samples the count asynchronously, so a hold check means
# nothing.
set_false_path -hold -from $pop_sources -to [get_clocks hclk]

# hresetn into the core's reset synchronizer
# The bound is the fabric's budget at the port, then one core period.
set_max_delay [expr {$fabric_budget + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
# The core samples hresetn asynchronously, so a hold check means nothing.
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]
