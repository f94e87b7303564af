#!/bin/sh
# Testbench runs in Verilator and Poppy
#
# usage: tools/run_bench.sh [verilator|poppy|eval] [test ...]

set -u
cd "$(dirname "$0")/.."

tool=${1:-verilator}
[ $# -gt 0 ] && shift
tests=${*:-"workload quarter idle misses functions planes apb core_reset apb_reset backpressure random latency"}
out=build/bench
mkdir -p "$out"

run_args() {
  if [ "$1" = random ]; then
    echo "+test=random +seed=1"
  else
    echo "+test=$1"
  fi
}

status=0
case "$tool" in
  eval)
    echo "run_bench: evaluator vectors"
    python3 scripts/gen_eval_vectors.py --output "$out/eval_vectors.txt" || exit 1
    cmp -s "$out/eval_vectors.txt" tests/cases/eval_vectors.txt || { echo "run_bench: tests/cases/eval_vectors.txt is stale"; status=1; }
    verilator --binary --timing -j 4 --top-module ref_eval_check --Mdir "$out/eval" -o ref_eval_check \
      model/zrop_ref_pkg.sv tests/model/ref_eval_check.sv > "$out/eval_build.log" 2>&1 || { cat "$out/eval_build.log"; exit 1; }
    "$out/eval/ref_eval_check" | tee "$out/eval_verilator.log" | grep -E "passed|CHECK"
    grep -q "CHECK PASS" "$out/eval_verilator.log" || status=1
    poppy sim model/zrop_ref_pkg.sv tests/model/ref_eval_check.sv --top ref_eval_check --seed 1 \
      > "$out/eval_poppy.log" 2>&1 || status=1
    grep -E "passed|CHECK" "$out/eval_poppy.log"
    grep -q "CHECK PASS" "$out/eval_poppy.log" || status=1
    ;;

  verilator)
    echo "run_bench: building with Verilator"
    verilator --binary --timing -j 4 --top-module zrop_tb -f tb/zrop_tb.f --Mdir "$out/verilator" -o zrop_tb \
      > "$out/verilator_build.log" 2>&1 || { tail -40 "$out/verilator_build.log"; exit 1; }
    total=0
    for test in $tests; do
      log="$out/verilator_$test.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2046
      timeout 600 "$out/verilator/zrop_tb" $(run_args "$test") +period_ns=0.889 > "$log" 2>&1
      end=$(date +%s.%N)
      seconds=$(echo "$end - $start" | bc)
      total=$(echo "$total + $seconds" | bc)
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
      [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
      [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] || status=1
      printf "run_bench: %-13s %-26s %6.2f s  %s\n" "$test" "$verdict" "$seconds" \
        "$(grep FIGURE "$log" | grep -v _ns | tr '\n' ' ')"
    done
    printf "run_bench: all runs %.2f s\n" "$total"
    ;;

  poppy)
    for test in $tests; do
      log="$out/poppy_$test.log"
      start=$(date +%s.%N)
      # shellcheck disable=SC2046
      timeout 3600 poppy sim -f tb/zrop_tb.f --top zrop_tb $(run_args "$test") --seed 1 > "$log" 2>&1
      end=$(date +%s.%N)
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
      [ -n "$verdict" ] || verdict="BENCH FAIL (no verdict)"
      [ "$verdict" = "BENCH PASS" ] || status=1
      printf "run_bench: %-13s %-26s %6.1f s\n" "$test" "$verdict" "$(echo "$end - $start" | bc)"
    done
    ;;

  *)
    echo "usage: tools/run_bench.sh [verilator|poppy|eval] [test ...]"
    exit 2
    ;;
esac
exit $status
