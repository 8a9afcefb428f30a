#!/usr/bin/env bash
# Scan shift simulation on a top netlist with two scan faults

set -u
cd "$(dirname "$0")/../.."

flow=${FLOW_BUILD_ROOT:-build/flow}
build=build/scan_sim/bad
mkdir -p "$build/netlist"

# Take the good netlists from the arguments, or write them from the placed databases
if [ $# -eq 3 ]; then
  top=$1
  bank=$2
  pack=$3
else
  for level in sau sau_bank sau_pack; do
    echo "catches: writing the netlist of $level from $flow/$level/place.odb"
    SCAN_ODB=$flow/$level/place.odb SCAN_NETLIST=$build/netlist/$level.v \
      openroad -exit -no_init -threads 2 tests/scan/write_netlist.tcl > "$build/netlist/$level.log" 2>&1 \
      || { echo "catches: openroad could not write the netlist of $level"; exit 1; }
  done
  top=$build/netlist/sau.v
  bank=$build/netlist/sau_bank.v
  pack=$build/netlist/sau_pack.v
fi

# Exchange the tails of chains 0 and 1 and cut chain 3 in a copy of the top
python3 tests/scan/break_netlist.py "$top" "$build/sau_broken.v" || { echo "catches: the faults were not applied"; exit 1; }

# Expect a completed simulation that fails on exactly these chains, for these reasons
if SCAN_BUILD=$build tests/scan/run.sh "$build/sau_broken.v" "$bank" "$pack" > "$build/run.log" 2>&1; then
  echo "catches: MISSED, the simulation passed on the broken netlist"
  exit 1
fi
grep "^scan\|^SCAN" "$build/run.log"
caught=1
for expected in "FAIL chain 3: no marker" "FAIL chain 0: .* bits of the random pattern wrong" \
    "FAIL chain 1: .* bits of the random pattern wrong" "^SCAN FAIL: [0-9]+ checks failed"; do
  if ! grep -q -E "$expected" "$build/sim.log"; then
    echo "catches: no line matching '$expected'"
    caught=0
  fi
done
for chain in 0 1; do
  grep -q -E "^scan: +$chain .* ok$" "$build/sim.log" || { echo "catches: chain $chain should keep its length"; caught=0; }
done
unexpected=$(grep "FAIL chain" "$build/sim.log" | grep -v -E "FAIL chain (0|1|3):")
if [ -n "$unexpected" ]; then
  echo "catches: failures on chains that were not broken"
  echo "$unexpected"
  caught=0
fi
if [ $caught -eq 1 ]; then
  echo "catches: CAUGHT, both faults fail the scan shift simulation"
  exit 0
fi
echo "catches: MISSED"
exit 1
