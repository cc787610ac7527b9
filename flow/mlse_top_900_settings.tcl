source $::env(FLOW_DIR)/mlse_top_settings.tcl

# PLANNED TREES
# The step tree's root stays with placement, as in the grade's first full pass, whose branches kept
# the slew limit there. Fixed at the corridor crossing, it moved the tree and cost the sym_ready
# output 26 ps of setup; the grade's closure takes the root up again.
unset planned_step_root_fixed

# SYMBOL INPUT WINDOW
set symbol_capture_registers {u_input.data_q* u_input.valid_q*}
set symbol_capture_count 113
set symbol_capture_lead 35          ;# ps at SS ahead of the registers' mean, within the 55.6 ps of sign-off
set symbol_capture_leaves 6
set symbol_capture_leaf_buffer BUFx8_ASAP7_75t_L
set symbol_capture_driver BUFx12f_ASAP7_75t_L
set symbol_clock_spacing {M2:M7 *3} ;# capture branch, one free track at each side on every layer
set symbol_input_ports {sym_valid sym_data*}
set symbol_input_spacing {M2:M7 *2}
set input_hold_margin 18           ;# ps at FF at global route; extraction then takes 16 to 18 ps
set input_hold_buffer BUFx2_ASAP7_75t_SL ;# the pad costs about 2.1 times its FF delay at SS, against 2.5 for RVT
