#!/bin/bash
# Scan shift simulation of a stitched netlist
#
# Usage: tools/run_scan_shift.sh tile [TILE_NETLIST]
#        tools/run_scan_shift.sh top [TILE_NETLIST TOP_NETLIST]
# The netlists default to the placed ones, which the flow writes after stitching.
# Exits non-zero when a chain fails, a file is missing or the run ends early.

set -u
cd "$(dirname "$0")/.."

poppy=${POPPY:-poppy}
sta=${STA:-sta}
threads=${THREADS:-4}
level=${1:-tile}
out_dir=${SCAN_OUT:-build/own-checks/scan}
mkdir -p "$out_dir"

fail() {
    echo "run_scan_shift: FAIL, $*"
    exit 1
}

for command in "$poppy" "$sta"; do
    command -v "$command" > /dev/null || fail "$command is not installed"
done

# Pick the netlists and the testbench's view of the level
case "$level" in
    tile)
        netlists=("${2:-build/zrop_tile/place.v}")
        top=zrop_tile
        defines=(+define+ZROP_SCAN_TILE)
        ;;
    top)
        netlists=("${2:-build/zrop_tile/place.v}" "${3:-build/zrop/place.v}")
        top=zrop
        defines=()
        ;;
    *)
        fail "unknown level $level, use tile or top"
        ;;
esac
for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
done

# Count the flops that each chain must hold
chains=$out_dir/${level}_chains.txt
rm -f "$chains"
echo "run_scan_shift: counting chain lengths of $top in ${netlists[*]}"
SCAN_TOP=$top SCAN_NETLISTS="${netlists[*]}" SCAN_CHAINS=$chains \
    "$sta" -no_init -exit scripts/scan_chains.tcl > "$out_dir/${level}_chains.log" 2>&1
status=$?
grep '^scan_chains:' "$out_dir/${level}_chains.log"
[ "$status" -eq 0 ] && [ -s "$chains" ] || fail "chain lengths not found, see $out_dir/${level}_chains.log"
plusargs=($(awk '$1 == "chain" || $1 == "tile" { printf "+%s%d=%d\n", $1, $2, $3 }' "$chains"))

# Shift through every chain
scripts/cell_models.sh "$out_dir/models" > /dev/null || fail "no cell models"
files=($(cat "$out_dir/models/cells.f") sim/fakeram7_128x64.v sim/fakeram_256x128.v "${netlists[@]}"
       tests/scan/zrop_scan_tb.sv)
log=$out_dir/$level.log
echo "run_scan_shift: $level, ${plusargs[*]}, log in $log"
"$poppy" sim --top zrop_scan_tb --seed 1 --threads "$threads" -nospecify "${defines[@]}" \
    "${files[@]}" "${plusargs[@]}" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge by the exit status and the summary line together
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    fail "exit status $status, summary '${summary}'"
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    fail "$summary"
fi
echo "run_scan_shift: PASS, $level, $summary"
