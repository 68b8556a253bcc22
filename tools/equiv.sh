#!/bin/bash
# ------------------------------------------------------------------------------
# equiv.sh  Equivalence of a flow netlist against the RTL
# ------------------------------------------------------------------------------
# Usage: equiv.sh FOLDER TOP NETLIST STAGES "LIBS" "RTL" "PARAMETERS" "CLOCKS" "SCAN_OUTPUTS"
# The check runs in the real folder behind FOLDER, with its inputs one folder
# below, since eqcheck refuses paths through links and inputs beside it.
set -euo pipefail

folder=$1
top=$2
netlist=$3
stages=$4
libs=$5
rtl=$6
parameters=$7
clocks=$8
scan_outputs=$9
root=$(pwd)

rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# ==============================================================================
# Reference and candidate
# ==============================================================================
lib_flags=()
for lib in $libs; do
    lib_flags+=(--lib "$(realpath "$lib")")
done
remove_flags=()
for port in $scan_outputs; do
    remove_flags+=(--remove-port "$port")
done
parameter_flags=()
for assignment in $parameters; do
    parameter_flags+=(-G "$assignment")
done

gatesyn ref --top "$top" --threads 8 "${lib_flags[@]}" "${remove_flags[@]}" \
    "${parameter_flags[@]}" --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $rtl
python3 scripts/drop_ports.py "$netlist" "$folder/in/net.v" "$top" $scan_outputs
cp -rL "$stages" "$folder/in/stages"

# ==============================================================================
# Job
# ==============================================================================
# Scan enable is held low, so the scan flops act as the RTL's registers.
# With more than one clock the pulse rule is off, and crossings are left to
# the crossing check of sign-off.
quote_list() {
    local out=""
    for word in "$@"; do
        out+="${out:+, }'$word'"
    done
    printf '[%s]' "$out"
}
set -- $clocks
clock_count=$#
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quote_list $(for lib in $libs; do realpath "$lib"; done))"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quote_list $clocks)"
    echo "hints: ['in/stages']"
    echo "constants: {scan_en: 0}"
    if [ "$clock_count" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "threads: 8"
    echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: equiv.log"
} > "$folder/job.yaml"

# ==============================================================================
# Check
# ==============================================================================
# Only exit 0 is a proof; 1 is a difference and 2 no answer.
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "equivalence: $top FAILED (exit $status), see $folder/equiv.log"
    exit 1
fi
echo "equivalence: $top PASSED"
