if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# CLOCKS
# In shift both clock pins carry the one tester clock, so the two clocks share period and phase
# and every path between them is timed as a path inside one clock.
if {$mode eq "shift"} {
    set core_period 10000
    set port_period 10000
} elseif {[info exists grade_period]} {
    set core_period $grade_period
    set port_period 5000
} else {
    set core_period 1250
    set port_period 5000
}
set period(clk) $core_period
set period(reg_clk) $port_period
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $port_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the margin of the cells.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# TEST PINS
# Functional mode holds scan and test low; shift holds both high, which bypasses the reset
# synchronizers and opens every clock gate.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each row: clock, direction, ports, outside delay in func (ps, or a share of the period). Shift
# gives every port half its period.
source /opt/signoff/sdc.tcl
set budgets {
    clk     input  {sym_valid sym_data*}                    810
    clk     output {sym_ready}                              810
    clk     input  {dec_ready}                              560
    clk     output {dec_valid dec_data*}                    560
    clk     input  {rst_n scan_en test_mode}               50%
    reg_clk input  {reg_req reg_write reg_addr* reg_wdata*} 2000
    reg_clk output {reg_ack reg_rdata*}                     2000
    reg_clk input  {reg_rst_n}                              2500
}
foreach {clock direction names outside} $budgets {
    if {$mode eq "shift"} {
        set outside [expr {0.5 * $period($clock)}]
    } elseif {[string match *% $outside]} {
        set outside [expr {[string trimright $outside %] / 100.0 * $period($clock)}]
    }
    set_${direction}_delay {*}[at_mean_arrival $clock] -max $outside [get_ports $names]
    set_${direction}_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $names]
}

# ASYNCHRONOUS RESETS
# In func rst_n and reg_rst_n reach only the first flop of their reset synchronizer, so each is
# bounded to one period of its own clock and has no hold check. The outside share is launched at the
# registers' mean clock arrival, so the capture keeps its clock latency too; ignoring it would take
# the tree's insertion delay out of the inside share a second time.
if {$mode eq "func"} {
    set_max_delay $core_period -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay $port_period -from [get_ports reg_rst_n]
    set_false_path -hold -from [get_ports reg_rst_n]
}

# SCAN PORTS
# In shift the scan ports are timed on the tester clock like every port. In func scan_en is held at
# 0, so every scan flop takes its D input and no value on an SI pin reaches a register, and the
# scan outputs carry no defined value. The scan ports then count as static, bounded to one core
# period from or to the pin with no hold check. The last chain ends on reg_clk flops, so this bound
# also covers the only clock change at a scan port.
if {$mode eq "shift"} {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $period(clk)}] [get_ports scan_in*]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
    set_output_delay {*}[at_mean_arrival clk] -max [expr {0.5 * $period(clk)}] [get_ports scan_out*]
    set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]
} else {
    set_max_delay -ignore_clock_latency $core_period -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay -ignore_clock_latency $core_period -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# CROSSINGS BETWEEN clk AND reg_clk
# In func the clocks are asynchronous. Request and acknowledge pass two-flop synchronizers, and
# address, data and read data are held for the whole handshake, so every path between the two
# clocks is bounded to one core period, latency aside, and has no hold check.
if {$mode eq "func"} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks clk]
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks reg_clk]
    set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
