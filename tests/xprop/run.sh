#!/usr/bin/env bash
# Four-state reset simulation of sau

set -u
cd "$(dirname "$0")/../.."

# Read the RTL from another folder when given, as the fault demonstration does
rtl=${1:-rtl}
build=${2:-build/tb_units/xprop}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Compile with Icarus
mkdir -p "$build"
echo "xprop: compiling $rtl/*.sv with Icarus"
if ! iverilog -g2012 -o "$build/sau_xprop.vvp" -s sau_xprop_tb \
    tests/xprop/sau_xprop_tb.sv tests/xprop/sau_xprop_link.sv \
    "$rtl"/*.sv macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v "$kit_cells" \
    > "$build/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|sorry: constant selects" "$build/compile.log" | head -20
  echo "XPROP FAIL: the design does not compile in Icarus"
  exit 1
fi

# Simulate and judge the last line
echo "xprop: simulating"
timeout 600 vvp -n "$build/sau_xprop.vvp" > "$build/sim.log" 2>&1
grep "^xprop\|^XPROP" "$build/sim.log"
last=$(grep -v '^$' "$build/sim.log" | grep -v "\$finish" | tail -1)
[ "$last" = "XPROP PASS" ]
