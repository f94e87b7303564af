#!/bin/bash
# Four-state check of control outputs after reset
#
# Usage: tools/run_xcheck.sh rtl [RTL_DIR]
#        tools/run_xcheck.sh netlist TILE_NETLIST TOP_NETLIST
# RTL_DIR holds common/, tile/ and top/ as rtl/ does, so that a changed copy can be run.
# Exits non-zero when an output is unknown, a file is missing or the run ends early.

set -u
cd "$(dirname "$0")/.."

poppy=${POPPY:-poppy}
threads=${THREADS:-4}
view=${1:-rtl}
out_dir=${XCHECK_OUT:-build/own-checks/xcheck}
mkdir -p "$out_dir"

fail() {
    echo "run_xcheck: FAIL, $*"
    exit 1
}

if ! command -v "$poppy" > /dev/null; then
    fail "$poppy is not installed"
fi

# Collect the design files of the view
files=()
options=()
case "$view" in
    rtl)
        rtl_dir=${2:-rtl}
        files+=(sim/ICGx1_ASAP7_75t_L.v sim/fakeram7_128x64.v sim/fakeram_256x128.v)
        for group in common tile top; do
            files+=($(ls "$rtl_dir"/$group/*.sv 2> /dev/null | sort))
        done
        ;;
    netlist)
        [ $# -eq 3 ] || fail "netlist needs the tile's and the top's netlist"
        scripts/cell_models.sh "$out_dir/models" > /dev/null || fail "no cell models"
        files+=($(cat "$out_dir/models/cells.f") sim/fakeram7_128x64.v sim/fakeram_256x128.v "$2" "$3")
        options+=(-nospecify)
        ;;
    *)
        fail "unknown view $view, use rtl or netlist"
        ;;
esac
for file in "${files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
[ "${#files[@]}" -gt 3 ] || fail "no design files found for $view"
files+=(tests/xcheck/zrop_xcheck_tb.sv)

# Run the testbench
# The design's assertions are left out: they belong to the testbench runs, and
# some fire on unknown state before reset has acted, which is what this run starts from.
log=$out_dir/$view.log
echo "run_xcheck: $view, ${#files[@]} files, log in $log"
"$poppy" sim --top zrop_xcheck_tb --seed 1 --threads "$threads" --no-assert "${options[@]}" "${files[@]}" 2>&1 | tee "$log"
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
echo "run_xcheck: PASS, $view, $summary"
