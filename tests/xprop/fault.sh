#!/usr/bin/env bash
# Four-state simulation on a copy with an unreset control register

set -u
cd "$(dirname "$0")/../.."

build=build/tb_units/xprop/fault
rm -rf "$build"
mkdir -p "$build/rtl"
cp rtl/*.sv "$build/rtl/"

# Remove the reset of the bank's walk flag, which then stays unknown and with it xb_ready and req_ready
echo "fault: removing the reset of reset_walk in a copy of the RTL"
sed -i "/^\s*reset_walk <= 1'b1;\s*$/d" "$build/rtl/sau_bank_walk.sv"
if diff -q rtl/sau_bank_walk.sv "$build/rtl/sau_bank_walk.sv" > /dev/null; then
  echo "fault: the patch did not apply to rtl/sau_bank_walk.sv"
  exit 1
fi
diff rtl/sau_bank_walk.sv "$build/rtl/sau_bank_walk.sv"

# Expect the simulation to run and report unknown outputs; a compile error or a pass is no catch
tests/xprop/run.sh "$build/rtl" "$build/sim"
if grep -q "is unknown" "$build/sim/sim.log" 2>/dev/null && grep -q "^XPROP FAIL" "$build/sim/sim.log"; then
  echo "fault: caught, the unreset register shows as unknown control outputs"
  exit 0
fi
echo "fault: not caught"
exit 1
