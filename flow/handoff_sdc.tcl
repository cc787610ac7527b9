source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
read_spef $::env(SPEF)

# CONSTRAINTS OF ONE MODE
# Written with the tree built, so each port budget names the register pin that stands for the
# clock's mean arrival, and the file needs none of the project's procedures.
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -digits 4 $::env(OUT)
