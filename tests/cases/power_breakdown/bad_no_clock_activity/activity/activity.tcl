set "::so::activity(in_data)" {3e+07 0.5}
set "::so::activity(out_data)" {4e+07 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2e+08 0.5}
set "::so::activity(clkbuf_0_core_clk.X)" {2e+08 0.5}
set "::so::activity(clkbuf_1_0__f_core_clk.X)" {2e+08 0.5}
set "::so::activity(clkbuf_1_1__f_core_clk.X)" {2e+08 0.5}
set "::so::activity(u_alpha.u_clock_gate.u_cell.CLK)" {2e+08 0.5}
set "::so::activity(u_alpha.u_clock_gate.u_cell.GATE)" {4e+06 0.25}
set "::so::activity(u_alpha.u_clock_gate.u_cell.GCLK)" {5e+07 0.125}
set "::so::activity(clkbuf_0_u_alpha_gclk.X)" {5e+07 0.125}
set "::so::activity(u_alpha.u_core.state\[0\]\$_DFF_PN0_.CLK)" {5e+07 0.125}
set "::so::activity(u_alpha.u_core.state\[0\]\$_DFF_PN0_.Q)" {1e+07 0.5}
set "::so::activity(u_alpha.u_core.state\[1\]\$_DFF_PN0_.CLK)" {5e+07 0.125}
set "::so::activity(u_alpha.u_core.state\[1\]\$_DFF_PN0_.Q)" {1e+07 0.5}
set "::so::activity(u_alpha.u_core.state\[2\]\$_DFF_PN0_.CLK)" {5e+07 0.125}
set "::so::activity(u_alpha.u_core.state\[2\]\$_DFF_PN0_.Q)" {1e+07 0.5}
set "::so::activity(u_alpha.count\$_DFFE_PN0P_.CLK)" {5e+07 0.125}
set "::so::activity(u_alpha.count\$_DFFE_PN0P_.Q)" {2e+06 0.5}
set "::so::activity(u_beta.data\[0\]\$_DFF_PN0_.CLK)" {2e+08 0.5}
set "::so::activity(u_beta.data\[0\]\$_DFF_PN0_.Q)" {4e+07 0.5}
set "::so::activity(u_beta.data\[1\]\$_DFF_PN0_.CLK)" {2e+08 0.5}
set "::so::activity(u_beta.data\[1\]\$_DFF_PN0_.Q)" {2e+07 0.2}
set "::so::activity(u_mem.request\$_DFF_PN0_.CLK)" {2e+08 0.5}
set "::so::activity(u_mem.request\$_DFF_PN0_.Q)" {1e+08 0.3}
set "::so::activity(u_mem.u_sram.A_CLK)" {2e+08 0.5}
set "::so::activity(u_mem.u_sram.A_MEN)" {5e+06 0.5}
set "::so::activity(u_mem.u_sram.A_REN)" {4e+06 0.3}
set "::so::activity(u_mem.u_sram.A_WEN)" {2e+06 0.2}
set "::so::activity(spare_i0_tielo.L_LO)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
