#!/usr/bin/env bash
# Proves a netlist of gatesyn equal to its RTL with eqcheck.
#
# usage: tools/equiv.sh WORK_DIR TOP FILE_LIST NETLIST STAGES_DIR
#   WORK_DIR    folder of the job; made and emptied; a symbolic link in its path is resolved first,
#               because eqcheck refuses paths through links and inputs in its working folder
#   TOP         top module of both designs
#   FILE_LIST   the RTL sources, one path a line ('#' starts a comment), as given to tools/synth.tcl
#   NETLIST     the synthesized netlist
#   STAGES_DIR  the folder that synthesis wrote with STAGES (tools/synth.tcl), used as hints
# environment:
#   LIBS          Liberty files, separated by blanks, the same as for synthesis (required)
#   CLOCKS        clock inputs, separated by blanks (default: clk); with more than one, the control
#                 rule is turned off, so glitches and crossings are not checked by this job
#   CONSTANTS     inputs held during the proof, NAME=VALUE, separated by blanks (e.g. scan_en=0)
#   REMOVE_PORTS  outputs that the netlist lacks (e.g. scan outputs), removed from the reference
#   THREADS       threads (default 8)
#   BUDGET_S      wall-clock budget in seconds (default 1800)
# exit: that of eqcheck: 0 equivalent, 1 not equivalent, 2 no answer, 3..5 refused or could not run.
set -euo pipefail

if [ $# -ne 5 ]; then
    sed -n '3,9p' "$0" >&2
    exit 64
fi

work=$(realpath -m "$1")
top=$2
file_list=$3
netlist=$4
stages=$5
: "${LIBS:?LIBS must name the Liberty files}"
clocks=${CLOCKS:-clk}
threads=${THREADS:-8}
budget=${BUDGET_S:-1800}

rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $LIBS; do
    lib_args+=(--lib "$lib")
done
port_args=()
for port in ${REMOVE_PORTS:-}; do
    port_args+=(--remove-port "$port")
done
mapfile -t sources < <(sed -e 's/#.*//' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' -e '/^$/d' "$file_list")

gatesyn ref --top "$top" "${lib_args[@]}" "${port_args[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"
touch "$work/in/ref.v.boxes"
cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# Where the RTL leaves a value open (x, undriven nets, full_case, parallel_case), any value of the
# netlist may stand there; elsewhere the netlist has to agree whatever an x of the reference holds.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

quote_list() {
    local first=1
    printf '['
    for word in "$@"; do
        if [ $first -eq 0 ]; then
            printf ', '
        fi
        printf "'%s'" "$word"
        first=0
    done
    printf ']'
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    # shellcheck disable=SC2086
    echo "liberty_files: $(quote_list $LIBS)"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    # shellcheck disable=SC2086
    echo "clock: $(quote_list $clocks)"
    if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "${CONSTANTS:-}" ]; then
        printf 'constants: {'
        first=1
        for pair in $CONSTANTS; do
            if [ $first -eq 0 ]; then
                printf ', '
            fi
            printf '%s: %s' "${pair%%=*}" "${pair#*=}"
            first=0
        done
        echo '}'
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
exec eqcheck --config job.yaml
