#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
cores=${CI_CORES:-8}
passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name: running"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED in $((SECONDS - start)) s; last lines of $out/$name.log:"
    tail -20 "$out/$name.log" | sed 's/^/    /'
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

# Check the locked limits
step lock signoff lock

# Test the reference model
step model python3 -m unittest model.test_model

# Run the testbenches and mutants at every level
for level in sau_bank sau_pack sau; do
  step "function-$level" signoff_step "$out/function-$level.out" "signoff/$level.toml" \
    --only lock,design,bench,mutants --out "build/signoff/ci-$level" -j "$cores"
done

# Simulate the whole unit in four states through reset
step xprop make -C tests/xprop xprop

# Place the bank and hold it to its constraints and floorplan
step flow-bank make ci-flow

# Show that the flow's gate and floorplan checks catch bad inputs
step catches make ci-catches

# Synthesize the pack and the top for their early checks
step synth make -j2 build/flow/sau_pack/synth.v build/flow/sau/synth.v

# Judge constraints before routing at every level
step early-sau_bank signoff_step "$out/early-sau_bank.out" signoff/sau_bank.toml \
  --early build/flow/sau_bank/global_place.odb --out build/signoff/early-sau_bank -j "$cores"
step early-sau_pack signoff_step "$out/early-sau_pack.out" signoff/sau_pack.toml \
  --early build/flow/sau_pack/synth.v --out build/signoff/early-sau_pack -j "$cores"
step early-sau signoff_step "$out/early-sau.out" signoff/sau.toml \
  --early build/flow/sau/synth.v --out build/signoff/early-sau -j "$cores"

echo "ci: ${failures[*]:-no step} failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
