# BRANCHES
# One line a scan flop: its name, its clock arrival at the fast corner in ps, then the clock nets
# from its leaf up to the clock port, through the tree's buffers and the clock gates. The arrival is
# taken midway between early and late, as the port budgets take the mean.
estimate_parasitics -placement
set out [open $::env(BRANCHES).new w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set branch {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lappend branch [$net getName]
        set port 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port 1
            }
        }
        if {$port} {
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [[$driver getInst] getName], which is no buffer or clock gate"
        }
        set net [$input getNet]
    }
    if {$depth == 64} {
        error "the clock of [$inst getName] is more than 64 nets deep"
    }
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable report {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "no rising clock arrival at [$inst getName]/CLK"
    }
    set arrival [format %.3f [expr {($early + $late) / 2}]]
    puts $out "[$inst getName] $arrival $branch"
    incr count
}
close $out
file rename -force $::env(BRANCHES).new $::env(BRANCHES)
puts "clock branches: $count scan flops"
