#!/usr/bin/env bash
# Bank testbench runs

set -u
cd "$(dirname "$0")/../.."

build=${BANK_BUILD:-build/tb_units/bank}
rtl=${BANK_RTL:-rtl}

# Bind the skid probe into the bank when asked; it reads inside the bank, so the sign-off bench never has it
probe=
if [ "${SKID_PROBE:-0}" = 1 ]; then
  probe=tb/skid_probe.sv
  build=$build/probe
fi
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
period_ns=1.176

# Runs of the sign-off bench, at most twelve
runs=(
  "+test=reset"
  "+test=midreset +seed=1"
  "+test=midreset +seed=2"
  "+test=vectors"
  "+test=hazards"
  "+test=table"
  "+test=rate"
  "+test=streams"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3"
  "+test=random +seed=4"
)

# Run only the plusargs given, if any
if [ $# -gt 0 ]; then
  runs=("$*")
fi

# Build the bench
echo "building sau_bank_tb in $build"
mkdir -p $build
verilator --binary --timing -j 3 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module sau_bank_tb -Mdir $build/obj \
  tb/bank/sau_bank_tb_atomics.sv tb/bank/sau_bank_tb.sv \
  $rtl/sau_bank*.sv $rtl/sau_ram_128x64.sv $rtl/sau_clock_gate.sv macros/fakeregfile_128x64.v $probe \
  "$kit_cells" > $build/build.log 2>&1 || { tail -20 $build/build.log; echo "build failed"; exit 1; }

# Run each test from random register and memory contents, keeping its log
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$build/$name.log
  run_start=$(date +%s.%N)
  timeout 120 $build/obj/Vsau_bank_tb $run +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+7 \
    > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | grep -v '^probe ' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "PASS  %-28s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-28s %6.2f s  %s\n" "$name" "$seconds" "$log"
    grep -m 5 "ERROR" "$log"
    failed=$((failed + 1))
  fi
  grep '^probe ' "$log"
done
printf "%d runs, %d failed, %.1f s\n" ${#runs[@]} $failed "$(echo "$(date +%s.%N) - $start" | bc)"
[ $failed -eq 0 ]
