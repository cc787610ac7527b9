source $::env(FLOW_DIR)/kit.tcl
read_def $::env(IN)

# Macros and blocks outlined; standard cells, too small to draw at this scale, shown as their density.
set options {}
foreach control {"Instances/Physical/*" "Nets/*" "Misc/Instances/names"} {
    lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image {*}$options -width $::env(WIDTH) $::env(OUT)
