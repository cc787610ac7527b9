set ::timing_view 1
source $::env(FLOW_DIR)/flat_design.tcl

# TIMING VIEW
# The setup and hold arcs carry the constraints' derates. The delay arcs carry none, so the
# derates of whoever reads the view apply to them.
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) $::env(OUT)
