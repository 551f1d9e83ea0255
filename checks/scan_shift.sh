#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:?must point at the ORFS flow directory}"

mode=good
odb=build/flow/results/asap7/courser_spa/eco/6_final.odb
for arg in "$@"; do
  case $arg in
    --bad) mode=bad ;;
    --bad-scan-en) mode=bad_scan_en ;;
    -*) echo "usage: $0 [--bad | --bad-scan-en] [ODB]" >&2; exit 2 ;;
    *) odb=$arg ;;
  esac
done
if [[ ! -f $odb ]]; then
  echo "SCAN-SHIFT FAIL: no database $odb"
  exit 1
fi

work="${CHECKS_WORK:-build/checks}/scan_shift_$mode"
rm -rf "$work"
mkdir -p "$work/cells"
start=$SECONDS

# netlist, chain trace and disturbance lists
bad_chain=""
if [[ $mode == bad ]]; then
  bad_chain=${SCAN_BAD_CHAIN:-5}
fi
if ! SCAN_ODB="$odb" SCAN_NETLIST="$work/netlist.v" SCAN_CHAIN_REPORT="$work/chains.txt" \
    SCAN_BREAK_CHAIN="$bad_chain" SCAN_DISTURBANCE_DIR="$work" \
    openroad -exit -no_init -threads 3 checks/scan_chains.tcl > "$work/trace.log" 2>&1; then
  tail -20 "$work/trace.log"
  echo "SCAN-SHIFT FAIL: OpenROAD could not trace the chains or list the disturbed signals (log in $work/trace.log)"
  exit 1
fi
grep -E '^(chain|traced|swapped|listed)' "$work/trace.log"
if [[ ! -s $work/disturbance.svh ]]; then
  echo "SCAN-SHIFT FAIL: no disturbance list (log in $work/trace.log)"
  exit 1
fi
if grep -q ' broken ' "$work/chains.txt"; then
  echo "SCAN-SHIFT FAIL: $(grep ' broken ' "$work/chains.txt" | cut -d' ' -f1,2 | paste -sd, -) broken in the netlist"
  exit 1
fi

# cell models
# The ASAP7 models exist for RVT only, so the run-time copies take the LVT and SLVT names too.
# The sequential cells keep their state in the modules of checks/cell_state.v, and the X
# checker UDPs are dropped.
stdcell="$FLOW_HOME/platforms/asap7/verilog/stdcell"
for model in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for vt in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e '/^\s*altos_dff(_sr)?_err \(/d' \
      -e 's/^(\s*)(altos_dff|altos_dff_sr_0|altos_latch) \(/\1\2_nba u_state (/' \
      "$model" > "$work/cells/${vt}_$(basename "$model")"
  done
done
if grep -q '^\s*altos_[a-z0-9_]* (' "$work"/cells/*.v; then
  echo "SCAN-SHIFT FAIL: cell models use a UDP with no replacement in checks/cell_state.v"
  exit 1
fi

# simulation
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb -Mdir "$work/obj" +incdir+"$work" \
    checks/scan_shift_tb.sv "$work/netlist.v" sim/*.sv checks/cell_state.v "$work"/cells/*.v > "$work/verilator.log" 2>&1; then
  grep -E '%Error' "$work/verilator.log" | head -20
  echo "SCAN-SHIFT FAIL: Verilator could not build the netlist (log in $work/verilator.log)"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

plusargs=(+chains="$work/chains.txt")
if [[ $mode == bad_scan_en ]]; then
  plusargs+=(+drop_scan_en)
fi
"$work/obj/Vscan_shift_tb" "${plusargs[@]}" | tee "$work/sim.log"
echo "done in $((SECONDS - start)) s"
if ! grep -q '^SCAN-SHIFT PASS' "$work/sim.log"; then
  grep -q '^SCAN-SHIFT FAIL' "$work/sim.log" || echo "SCAN-SHIFT FAIL: the simulation ended without a verdict"
  exit 1
fi
