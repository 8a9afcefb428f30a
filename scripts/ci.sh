#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

# Run one step, log it, and leave its status in a file
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: running"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ci: $name: passed in $((SECONDS - start)) s"
    echo passed > "$out/$name.status"
  else
    echo "ci: $name: FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -20 "$out/$name.log" | sed 's/^/    /'
    echo failed > "$out/$name.status"
    return 1
  fi
}

# Judge a signoff run by its verdict line, since PARTIAL exits 0 with failed items too
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log" && ! grep -q "^FAIL" "$log"
}

# Run the steps of one chain in order, stopping the chain at its first failure
chain() {
  local name
  for name in "$@"; do
    "step_$name" || return 1
  done
}

step_lock() { step lock signoff lock; }
step_model() { step model python3 -m unittest model.test_model; }
step_xprop() { step xprop make -C tests/xprop xprop; }

# Testbenches, coverage and mutants of one level
function_step() {
  local level=$1 jobs=$2
  step "function-$level" signoff_step "$out/function-$level.out" "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage --out "build/signoff/ci-$level" -j "$jobs"
}
step_function_bank() { function_step sau_bank 3; }
step_function_pack() { function_step sau_pack 3; }
step_function_top() { function_step sau 4; }

# Place the bank, hold it to its constraints and floorplan, and show that both checks catch bad inputs
step_flow_bank() { step flow-bank make ci-flow FLOW_THREADS=2; }
step_catches() { step catches make ci-catches FLOW_THREADS=2; }
step_early_bank() {
  step early-sau_bank signoff_step "$out/early-sau_bank.out" signoff/sau_bank.toml \
    --early build/flow/sau_bank/global_place.odb --out build/signoff/early-sau_bank -j 2
}

# Synthesize the pack and the top for their early checks
step_synth_pack() { step synth-pack make build/flow/sau_pack/synth.v; }
step_synth_top() { step synth-top make build/flow/sau/synth.v; }
step_early_pack() {
  step early-sau_pack signoff_step "$out/early-sau_pack.out" signoff/sau_pack.toml \
    --early build/flow/sau_pack/synth.v --out build/signoff/early-sau_pack -j 1
}
step_early_top() {
  step early-sau signoff_step "$out/early-sau.out" signoff/sau.toml \
    --early build/flow/sau/synth.v --out build/signoff/early-sau -j 1
}

# Check the lock first, since every other step reads the limits
chain lock || { echo "ci: the lock check failed"; exit 1; }

# Run the independent chains side by side on about 14 threads
# The kit's Liberty files are unzipped first, so that two chains never write them at once.
make build/flow/lib/.unzipped > "$out/lib.log" 2>&1 || { echo "ci: unzipping the kit's Liberty files failed"; exit 1; }
chain model xprop &
chain function_bank function_pack &
chain function_top &
chain flow_bank catches early_bank &
chain synth_pack early_pack &
chain synth_top early_top &
wait

# Count the steps
names=(lock model xprop function-sau_bank function-sau_pack function-sau flow-bank catches early-sau_bank synth-pack
       early-sau_pack synth-top early-sau)
passed=0
failures=()
for name in "${names[@]}"; do
  if [ "$(cat "$out/$name.status" 2>/dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
