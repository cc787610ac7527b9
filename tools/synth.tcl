# Synthesis script for gatesyn (run as: gatesyn tools/synth.tcl).
#
# Everything comes from the environment, so that make can drive it (see tools/tools.mk):
#   TOP        top module (required)
#   FILES      a file that lists the RTL sources, one path a line; '#' starts a comment (required)
#   SDC        constraints (required)
#   OUT        the netlist to write (required)
#   LIBS       Liberty files, separated by blanks (required; tools/tools.mk gives the ASAP7 SS set:
#              RVT first, since the first file sets the units, then LVT and SLVT, then the macros)
#   DONT_USE   cell patterns that synthesis may not use; default: see DEFAULT_DONT_USE below
#   INCDIRS    include folders, separated by blanks
#   DEFINES    macros, NAME or NAME=VALUE, separated by blanks
#   PARAMS     parameters of the top, NAME=VALUE, separated by blanks
#   ENGINES    shortcut for PARAMS ENGINES=N, for trial runs of a reduced width; never for a hand-off netlist
#   KEEP       module names whose hierarchy is kept, separated by blanks; default: none (flat)
#   STAGES     folder for the inner stages that guide the equivalence checker; default: none
#   REPORTS    folder for reports (results, cell usage, estimate, removed registers); default: beside OUT
#   THREADS    threads; default 8
#   EFFORT     synthesis effort, 0..4 or low/medium/high/max; default medium

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc env_required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts stderr "synth.tcl: the environment variable $name is required"
        exit 2
    }
    return $::env($name)
}

set top [env_required TOP]
set file_list [env_required FILES]
set sdc [env_required SDC]
set out [env_required OUT]
set threads [env_or THREADS 8]
set effort [env_or EFFORT medium]
set stages [env_or STAGES ""]
set reports [env_or REPORTS [file dirname $out]]

set libs [env_required LIBS]

# Cells that synthesis must not use (clock gates are not barred: this script never infers one, and the
# gates that mlse_clock_gate instantiates would otherwise be reported as barred cells in the netlist):
#   *x1p* *xp*       the fractional-drive cells that the kit's platform bars from placement
#   SDF*             scan flops: the scan step swaps them in after the floorplan
#   DFFHQx4* DFFLQx4*  flops without a scan twin of the same form
#   DFFLQN*          falling-edge flops: the design has none
#   DFFASRHQN*       asynchronous set and reset: the design has none (the kit's scan flops have no such pins)
#   DHL* DLL*        latches: a lockup latch is instantiated by hand where a chain changes clock
set default_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set dont_use [env_or DONT_USE $default_dont_use]

proc read_list {path} {
    set channel [open $path r]
    set words {}
    foreach line [split [read $channel] "\n"] {
        regsub {#.*$} $line {} line
        set line [string trim $line]
        if {$line ne ""} {
            lappend words $line
        }
    }
    close $channel
    return $words
}

set_thread_count $threads

foreach lib $libs {
    read_liberty $lib
}
set_dont_use $dont_use

# Registers pair by name with those of the RTL, as the sign-off register check and eqcheck need:
# none is joined with an equal one or dropped for being constant, and none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module [env_or KEEP ""] {
    set_keep_hierarchy $module
}

set rtl_options [list -top $top]
foreach dir [env_or INCDIRS ""] {
    lappend rtl_options -include $dir
}
foreach define [env_or DEFINES ""] {
    lappend rtl_options -define $define
}
set params [env_or PARAMS ""]
if {[env_or ENGINES ""] ne ""} {
    lappend params "ENGINES=[env_or ENGINES {}]"
}
foreach param $params {
    lappend rtl_options -parameter $param
}
read_rtl {*}$rtl_options {*}[read_list $file_list]

read_sdc $sdc

# Instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

file mkdir $reports
set synth_options [list -effort $effort -removed [file join $reports synth_removed.txt]]
if {$stages ne ""} {
    lappend synth_options -stages $stages
}
synthesize {*}$synth_options

report_results > [file join $reports synth_results.txt]
report_cell_usage > [file join $reports synth_cells.txt]
report_estimate > [file join $reports synth_estimate.txt]
report_results
write_netlist $out
