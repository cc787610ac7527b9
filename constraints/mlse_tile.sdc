if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}

# CLOCK
if {$mode eq "shift"} {
    set period 10000
} elseif {[info exists grade_period]} {
    set period $grade_period
} else {
    set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Functional mode holds scan and test low; shift holds both high, which opens every clock gate.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
# Timing views are written without the driver, which write_timing_model would fold into every arc.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# PORT BUDGETS
# Every input is registered at its pin and every output leaves a flop, so the tile keeps 40% of
# the period for the wire to or from its first or last flop and gives 60% to the top's side.
source /opt/signoff/sdc.tcl
set outside [expr {0.6 * $period}]
set_input_delay {*}[at_mean_arrival clk] -max $outside $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside [all_outputs]
set_output_delay {*}[at_mean_arrival clk] -min 0 [all_outputs]
