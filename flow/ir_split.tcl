source $::env(FLOW_DIR)/kit.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET RESISTANCES
# Ohms a square for wires and ohms a cut for vias. A layer named in SHORTED is taken as ideal, so
# the drop that remains shows what the other layers add.
foreach {layer ohms} $::env(SHEET) {
    if {$layer in $::env(SHORTED)} {
        set ohms 1e-6
    }
    [$tech findLayer $layer] setResistance $ohms
}

# SUPPLIES AND POWER
set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
# The power report names instances without the layout's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] [$inst getName]
}
set powers [open $::env(POWERS)]
gets $powers
set count 0
while {[gets $powers line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $instances [lindex $fields 0]]} {
        error "power for [lindex $fields 0], which the layout does not hold"
    }
    set_pdnsim_inst_power -inst [dict get $instances [lindex $fields 0]] -power [lindex $fields end]
    incr count
}
close $powers
puts "instances with power: $count"

# BUMPS
# The net's own pins are turned into wires, and a pin made of the bump points feeds it instead.
set net [$block findNet $::env(NET)]
set dbu [$block getDbUnitsPerMicron]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $net bumps]
}
set pin [odb::dbBPin_create $port]
set half [expr {int($::env(BUMP_POINT) * $dbu / 2)}]
foreach {layer x y} $::env(SOURCES) {
    set x [expr {int(round($x * $dbu))}]
    set y [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
