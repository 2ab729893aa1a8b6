set "::so::activity(clk)" {1.70068e+09 0.49957}
set "::so::activity(u_pde.u_fill_gate.u_icg.CLK)" {1.70068e+09 0.49957}
set "::so::activity(u_pde.u_fill_gate.u_icg.ENA)" {2.33971e+07 0.0137575}
set "::so::activity(u_pde.u_fill_gate.u_icg.GCLK)" {2.33971e+07 -0.00687876}
set "::so::activity(u_pde.u_fill_gate.u_icg.SE)" {0 0}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
