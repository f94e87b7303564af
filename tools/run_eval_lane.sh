#!/bin/bash
# Evaluator lane unit test in the simulator
#
# Usage: tools/run_eval_lane.sh [VECTOR_FILE] [SEED]
# Exits non-zero on any mismatch, a missing file or a run that ends early.

set -u
cd "$(dirname "$0")/.."

vectors=${1:-tests/cases/eval_vectors.txt}
seed=${2:-1}
log_dir=build/unit
log=$log_dir/eval_lane_seed$seed.log

# Check the inputs before the run
if [ ! -f "$vectors" ]; then
    echo "run_eval_lane: vector file $vectors is missing"
    exit 2
fi
if ! command -v poppy > /dev/null; then
    echo "run_eval_lane: poppy is not installed"
    exit 2
fi
mkdir -p "$log_dir"

# Run the testbench
echo "run_eval_lane: $vectors, seed $seed, log in $log"
poppy sim -f tests/unit/zrop_eval_lane.f --top zrop_eval_lane_tb --seed "$seed" "+vectors=$vectors" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge by the exit status and the summary line together
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$summary" ]; then
    echo "run_eval_lane: FAIL, exit status $status, summary '${summary}'"
    exit 1
fi
passed=${summary%% passed*}
failed=${summary#*, }
failed=${failed%% failed}
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "run_eval_lane: FAIL, $summary"
    exit 1
fi
echo "run_eval_lane: PASS, $summary"
