#!/bin/bash
# Switching activity of the netlist for the power ratios
#
# Usage: tools/run_power_activity.sh [TILE_NETLIST TOP_NETLIST]
# Leaves the activity of each run in POWER_OUT for scripts/power_ratios.tcl.

set -u
cd "$(dirname "$0")/.."

poppy=${POPPY:-poppy}
threads=${THREADS:-4}
out_dir=${POWER_OUT:-build/own-checks/power}
runs=${POWER_RUNS:-idle quarter workload}
seed=${POWER_SEED:-1}
plusargs=("+seed=$seed")

# POWER_MAX_ERRORS lets a run go on past testbench errors, for a look at the figures while
# the bench still fails. The errors are recorded, and the power ratios then fail.
if [ -n "${POWER_MAX_ERRORS:-}" ]; then
    plusargs+=("+max_errors=$POWER_MAX_ERRORS")
fi
tile_netlist=${1:-build/zrop_tile/synth/synth.v}
top_netlist=${2:-build/zrop/synth/synth.v}

fail() {
    echo "run_power_activity: FAIL, $*"
    exit 1
}

command -v "$poppy" > /dev/null || fail "$poppy is not installed"
for netlist in "$tile_netlist" "$top_netlist"; do
    [ -f "$netlist" ] || fail "netlist $netlist is missing"
done

# Copy the netlists, so that the power analysis reads what was simulated
rm -rf "$out_dir"
mkdir -p "$out_dir/netlists"
cp "$tile_netlist" "$out_dir/netlists/zrop_tile.v"
cp "$top_netlist" "$out_dir/netlists/zrop.v"
echo "run_power_activity: netlists $tile_netlist and $top_netlist, copied to $out_dir/netlists"

# Collect the files of both views
scripts/cell_models.sh "$out_dir/models" pins || fail "no cell models"
bench=($(python3 -c "import json; print(' '.join(json.load(open('designs/zrop.json'))['bench']['files']))")) \
    || fail "no bench files in designs/zrop.json"
netlist_files=($(cat "$out_dir/models/cells.f") sim/fakeram7_128x64.v sim/fakeram_256x128.v
               "$out_dir/netlists/zrop_tile.v" "$out_dir/netlists/zrop.v" "${bench[@]}")
for file in "${netlist_files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

windows=$out_dir/windows.txt
: > "$windows"
for run in $runs; do

    # Find the window in the RTL run
    # The testbench prints it as FIGURE load_start_ns and load_end_ns, after reset and warm-up.
    # The design's assertions are left out in both runs: the testbench runs judge them, and
    # some fire on unknown state before reset has acted.
    rtl_log=$out_dir/${run}_rtl.log
    echo "run_power_activity: $run, RTL run for the window"
    "$poppy" sim -f tb/zrop_tb.f --top zrop_tb --seed "$seed" --threads "$threads" --no-assert \
        "+test=$run" "${plusargs[@]}" > "$rtl_log" 2>&1
    status=$?
    start_ns=$(awk '$1 == "FIGURE" && $2 == "load_start_ns" { print $3 }' "$rtl_log" | tail -n 1)
    end_ns=$(awk '$1 == "FIGURE" && $2 == "load_end_ns" { print $3 }' "$rtl_log" | tail -n 1)
    [ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "$run printed no window, see $rtl_log"
    rtl_errors=$(grep -c '^ERROR at' "$rtl_log")
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$rtl_log"; then
        echo "run_power_activity: $run fails on the RTL ($rtl_errors errors), see $rtl_log"
        rtl_errors=$((rtl_errors > 0 ? rtl_errors : 1))
    fi

    # Record the activity of every pin under zrop_tb.dut over the window, and stop at its end
    # Every time unit is forced to 1 ps, so that the activity start and the stop are given in ps.
    # Flops start at 1, not unknown: an unknown net records no toggles, and a clock gate with an
    # unknown enable would hide the clock power of its flops.
    start_ps=$(awk -v ns="$start_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
    end_ps=$(awk -v ns="$end_ns" 'BEGIN { printf "%.0f", ns * 1000 }')
    saif=$out_dir/$run.saif
    gate_log=$out_dir/${run}_netlist.log
    echo "run_power_activity: $run, netlist run from $start_ns ns to $end_ns ns, log in $gate_log"
    start_seconds=$SECONDS
    "$poppy" sim --timescale-override 1ns/1ps --top zrop_tb --seed "$seed" --threads "$threads" \
        --no-assert -nospecify -initreg 1 "${netlist_files[@]}" "+test=$run" "${plusargs[@]}" \
        --activity "$saif" --activity-scope zrop_tb.dut --activity-from "$start_ps" -timeout "$end_ps" \
        > "$gate_log" 2>&1
    echo "run_power_activity: $run, netlist run took $((SECONDS - start_seconds)) s"

    # Judge the netlist run by its messages and by the length of the activity
    # The stop at the window's end makes the exit status non-zero, so it is not read.
    gate_errors=$(grep -cE '^(ERROR at|BENCH FAIL)' "$gate_log")
    [ -s "$saif" ] || fail "$run wrote no activity, see $gate_log"
    duration=$(awk '/^\(DURATION/ { gsub(/[()]/, ""); print $2; exit }' "$saif")
    [ "$duration" = $((end_ps - start_ps)) ] \
        || fail "$run activity covers $duration ps, not the window's $((end_ps - start_ps)) ps, see $gate_log"

    # Drop the escapes before . and $ in names, which the power analysis reads literally
    sed -i 's/\\\([.$]\)/\1/g' "$saif"

    echo "$run $start_ns $end_ns $rtl_errors $gate_errors" >> "$windows"
    echo "run_power_activity: $run, window $start_ns to $end_ns ns, $rtl_errors RTL errors, $gate_errors netlist errors"
done
echo "run_power_activity: wrote $windows"
