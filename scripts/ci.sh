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
  signoff run "$@"
  local status=$?
  return $status
}

step lock_design_bench_coverage_mutants signoff_step signoff/gondomar.toml --only lock,design,bench,coverage,mutants --out build/ci/function
step eco_source make --no-print-directory eco-source
step eco_lock_design_bench signoff_step signoff/gondomar_start_guard.toml --only lock,design,bench --out build/ci/eco_function
# the sign-off bench takes twelve runs, so the ECO's configuration leaves out one of the three random seeds
step eco_random_11 make --no-print-directory -f tools/bench.mk bench-run BENCH_PLUSARGS="+test=random +seed=11"
step partition_lock_design signoff_step signoff/antenna_partition.toml --only lock,design --out build/ci/partition_design
step xcheck make --no-print-directory -f tools/xcheck.mk xcheck
step partition_place make --no-print-directory partition-place
step targets make --no-print-directory targets
step equivalence make --no-print-directory equivalence
step top_synth make --no-print-directory top-synth
step early_partition signoff_step signoff/antenna_partition.toml --early build/antenna_partition/10_place.def --out build/ci/early_partition
step early_top signoff_step signoff/gondomar.toml --early build/gondomar/synth/gondomar.v --out build/ci/early_top

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
