#!/bin/bash
# Four-state reset check of the synthesized ptx_top netlist in Icarus
# Usage: scripts/xcheck.sh [--netlist FILE] [--edit SCRIPT] [--work DIR]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$root/build/ptx_top/results/ihp-sg13g2/ptx_top/base/1_2_yosys.v
edit=""
work=$root/build/own_sim/xcheck

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "FAIL  xcheck: unknown argument $1"; exit 1 ;;
  esac
done

fail() {
  echo "FAIL  xcheck: $*"
  exit 1
}

# Tools and inputs
for tool in iverilog vvp perl; do
  command -v $tool > /dev/null || fail "$tool not found on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  $platform/sg13g2_io.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
for file in "$netlist" $platform/sg13g2_stdcell.v "${models[@]}" $root/tb/ptx_xcheck_tb.sv; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work" || fail "cannot create $work"
echo "xcheck: netlist $netlist"

# Variant netlist
if [ -n "$edit" ]; then
  [ -f "$edit" ] || fail "$edit not found"
  python3 "$edit" "$netlist" "$work/netlist_edited.v" || fail "$edit failed"
  netlist=$work/netlist_edited.v
fi

# Cell model for Icarus: the specify blocks go (Icarus cannot parse them), the delayed_ inputs of their
# timing checks become the pins, and every flop and latch output gets 0.1 ns so that a flop behind a
# clock gate does not take its neighbour's new value in the same time step
cells=$work/sg13g2_stdcell_icarus.v
perl -0pe 's/\n\s*specify\b.*?endspecify//gs; s/^\s*wire delayed_.*\n//gm; s/delayed_//g;
  s/\bbuf \((Q|Q_N), /buf #(0.1) ($1, /g' $platform/sg13g2_stdcell.v > "$cells" || fail "cannot write $cells"
grep -q "buf #(0.1) (Q, " "$cells" || fail "no flop output found to delay in the cell model"

# Build and run
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s ptx_xcheck_tb $root/tb/ptx_xcheck_tb.sv "$netlist" "$cells" \
  "${models[@]}" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed, see $work/compile.log"; }
vvp -n "$work/xcheck.vvp" > "$work/simulate.log" 2>&1 || { tail -20 "$work/simulate.log"; fail "vvp failed, see $work/simulate.log"; }
grep "^xcheck:" "$work/simulate.log"

if grep -q "^XCHECK PASS" "$work/simulate.log"; then
  echo "PASS  xcheck: every output pin known from core cycle 1 after rst_n rises, spi_miso floating while deselected"
  exit 0
fi
grep -q "^XCHECK FAIL" "$work/simulate.log" || fail "the simulation ended without a result, see $work/simulate.log"
fail "unknown output after reset, see $work/simulate.log"
