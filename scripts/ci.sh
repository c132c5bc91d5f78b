#!/bin/bash
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "build/ci/$name.log"
  fi
}

# a sign-off verdict line that is not PASS, OPEN or PARTIAL fails the step
signoff_step() {
  signoff run -j "${THREADS:-4}" "$@"
  local status=$?
  return $status
}

# Coverage and mutants count cycles, not time, so they run at one grade: the 1228.8 MHz one, at
# which both levels are built.
step lock_design_bench_coverage_mutants_1228 signoff_step signoff/gondomar_1228.toml --only lock,design,bench,coverage,mutants \
  --out build/ci/function_1228
step lock_design_bench_1105 signoff_step signoff/gondomar.toml --only lock,design,bench --out build/ci/function_1105

# the sign-off bench takes twelve runs, so the locked bench's third random seed runs here at both periods
step random_11_1228 make --no-print-directory -f tools/bench.mk bench-run BENCH_DESIGN=designs/gondomar_1228.json \
  BENCH_PERIOD_NS=0.8138 BENCH_PLUSARGS="+test=random +seed=11"
step random_11_1105 make --no-print-directory -f tools/bench.mk bench-run BENCH_DESIGN=designs/gondomar.json \
  BENCH_PERIOD_NS=0.904 BENCH_PLUSARGS="+test=random +seed=11"

# every bench run again with memory models whose read data goes unknown after a closed gate, and the
# same on a copy that takes held read data, which must fail
step strict_memories_1228 make --no-print-directory -f tools/bench.mk bench-strict BENCH_DESIGN=designs/gondomar_1228.json \
  BENCH_PERIOD_NS=0.8138
step strict_memories_1105 make --no-print-directory -f tools/bench.mk bench-strict BENCH_DESIGN=designs/gondomar.json \
  BENCH_PERIOD_NS=0.904
step strict_memories_selftest make --no-print-directory -f tools/bench.mk bench-strict-selftest \
  BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138

# the directed bench at both periods, and each test on a copy with its planted fault, which must fail
for test in leakage core_reset; do
  step directed_${test}_1228 make --no-print-directory -f tools/bench.mk bench-directed DIRECTED_TEST=$test \
    BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138
  step directed_${test}_1105 make --no-print-directory -f tools/bench.mk bench-directed DIRECTED_TEST=$test \
    BENCH_DESIGN=designs/gondomar.json BENCH_PERIOD_NS=0.904
done
step directed_selftest_leakage make --no-print-directory -f tools/bench.mk bench-directed-selftest DIRECTED_TEST=leakage \
  DIRECTED_FAULT=tests/cases/coefficient_doubled.patch BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138
step directed_selftest_core_reset make --no-print-directory -f tools/bench.mk bench-directed-selftest DIRECTED_TEST=core_reset \
  DIRECTED_FAULT=tests/cases/live_core_reset.patch BENCH_DESIGN=designs/gondomar_1228.json BENCH_PERIOD_NS=0.8138

step partition_lock_design_1228 signoff_step signoff/antenna_partition_1228.toml --only lock,design --out build/ci/partition_design_1228
step partition_lock_design_1105 signoff_step signoff/antenna_partition.toml --only lock,design --out build/ci/partition_design_1105
step xcheck make --no-print-directory -f tools/xcheck.mk xcheck
step partition_place make --no-print-directory partition-place
step targets make --no-print-directory targets
step equivalence make --no-print-directory equivalence
step top_synth make --no-print-directory top-synth

# early runs
step early_partition_1228 signoff_step signoff/antenna_partition_1228.toml --early build/antenna_partition/10_place.def \
  --out build/ci/early_partition_1228
step early_partition_1105 signoff_step signoff/antenna_partition.toml --early build/antenna_partition/10_place.def \
  --out build/ci/early_partition_1105
step early_top_1228 signoff_step signoff/gondomar_1228.toml --early build/gondomar/synth/gondomar.v --out build/ci/early_top_1228
step early_top_1105 signoff_step signoff/gondomar.toml --early build/gondomar/synth/gondomar.v --out build/ci/early_top_1105

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
