#!/usr/bin/env bash
# runs each check of the landing, keeps going after a failure, and ends on a count
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "   pass"
    passed=$((passed + 1))
  else
    echo "   FAIL (last lines of build/ci/$name.log)"
    tail -15 "build/ci/$name.log" | sed 's/^/   /'
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# a signoff run passes on PASS, PARTIAL or OPEN
run_signoff() {
  local out=$1
  shift
  signoff run "$@" --out "$out" | tee "$out.txt"
  tail -1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) '
}

check model_tests python3 -m pytest -q tests
check partition_function run_signoff build/ci/so_partition signoff/mvm_partition.toml --only lock,design,bench,coverage
check top_function run_signoff build/ci/so_top signoff/levanzo_mvm.toml --only lock,design,bench,coverage,mutants
check four_state make sim4

# both levels to GDS, the partition first since the top reads its views
check partition_flow make part-final
check partition_check make part-check
check partition_early run_signoff build/ci/so_partition_early signoff/mvm_partition.toml --early build/mvm_partition/place/place.def
check partition_layout run_signoff build/ci/so_partition_layout signoff/mvm_partition.toml --only routing,slack
check partition_shares make -s check-shares-part
check partition_equiv make equiv-part
check top_flow make top-final
check top_check make top-check
check top_early run_signoff build/ci/so_top_early signoff/levanzo_mvm.toml --early build/levanzo_mvm/place/place.def
check top_layout run_signoff build/ci/so_top_layout signoff/levanzo_mvm.toml --only routing,slack
check top_equiv make equiv-top

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
