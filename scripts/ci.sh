#!/usr/bin/env bash
# runs each check of the landing, keeps going after a failure, and ends on a count
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# one line a check when it ends, since lanes run side by side
check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.result"
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of build/ci/$name.log"
    tail -15 "build/ci/$name.log" | sed 's/^/   /'
  fi
}

# a signoff run passes on PASS, PARTIAL or OPEN
run_signoff() {
  local out=$1
  shift
  signoff run "$@" --out "$out" | tee "$out.txt"
  tail -1 "$out.txt" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN) '
}

# Three lanes on 15 cores: the function checks on seven, the flow on eight
# (the top's layout at 8 threads, so that it repeats the committed runs),
# and the partition's layout checks on what the flow leaves while the top
# builds.
function_lane() {
  check model_tests python3 -m pytest -q tests
  check partition_function run_signoff build/ci/so_partition signoff/mvm_partition.toml -j 3 \
    --only lock,design,bench,coverage
  check four_state make sim4
}

# The partition's equivalence, the longest check after the flow, takes the
# function lane's cores once the top's mutants are done.
top_function_lane() {
  check top_function run_signoff build/ci/so_top signoff/levanzo_mvm.toml -j 4 \
    --only lock,design,bench,coverage,mutants
  while [ ! -f build/ci/partition_flow.result ]; do sleep 5; done
  if [ "$(cat build/ci/partition_flow.result)" = pass ]; then
    check partition_equiv make equiv-part THREADS=6
  fi
}

partition_lane() {
  check partition_check make part-check
  check partition_early run_signoff build/ci/so_partition_early signoff/mvm_partition.toml -j 2 \
    --early build/mvm_partition/place/place.def
  check partition_layout run_signoff build/ci/so_partition_layout signoff/mvm_partition.toml -j 2 \
    --only routing,slack
  check partition_shares make -s check-shares-part
}

# both levels to GDS, the partition first since the top reads its views
flow_lane() {
  check partition_flow make part-final THREADS=8
  if [ "$(cat build/ci/partition_flow.result)" = pass ]; then
    partition_lane &
    check top_flow make top-final THREADS=8
    check top_check make top-check
    check top_early run_signoff build/ci/so_top_early signoff/levanzo_mvm.toml -j 4 \
      --early build/levanzo_mvm/place/place.def
    check top_layout run_signoff build/ci/so_top_layout signoff/levanzo_mvm.toml -j 6 \
      --only routing,slack
    check top_equiv make equiv-top THREADS=6
    wait
  fi
}

function_lane &
top_function_lane &
flow_lane &
wait

checks="model_tests partition_function top_function four_state partition_flow partition_check partition_early
        partition_layout partition_shares partition_equiv top_flow top_check top_early top_layout top_equiv"
passed=0
failed=0
failures=()
for name in $checks; do
  if [ "$(cat "build/ci/$name.result" 2>/dev/null)" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
