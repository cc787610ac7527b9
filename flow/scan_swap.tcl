source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/procs.tcl
read_db $::env(IN)

# SWAP
# The swap builds each scan flop anew, because swapMaster refuses a master with more pins.
# SE goes to scan_en now and SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "$name.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect

# SCAN SHARE
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    incr flops
    if {[$master findMTerm SE] ne "NULL"} {
        incr scan_flops
    }
}
puts "scan swap: $swapped flops swapped, $scan_flops of $flops sequential cells are scan flops"

write_db $::env(OUT)
