#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
: "${FLOW_HOME:?must point at the ORFS flow directory}"

mode=good
if [[ "${1:-}" == "--bad" ]]; then
  mode=bad
elif [[ $# -gt 0 ]]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

work="${CHECKS_WORK:-build/checks}/four_state_$mode"
rm -rf "$work"
mkdir -p "$work/rtl"

# rtl copy
# Icarus cannot parse concurrent assertions, so the copy drops every "assert property" statement.
# The immediate assertions stay and still report through $error.
# FOUR_STATE_RTL names another RTL folder, such as a patched copy
rtl_dir="${FOUR_STATE_RTL:-rtl}"
for file in "$rtl_dir"/*.sv; do
  awk '
    /^[[:space:]]*assert property/ { skipping = 1; depth = 0 }
    skipping {
      line = $0
      depth += gsub(/\(/, "", line) - gsub(/\)/, "", line)
      if (depth <= 0 && $0 ~ /;[[:space:]]*$/) skipping = 0
      print ""
      next
    }
    { print }
  ' "$file" > "$work/rtl/$(basename "$file")"
done

# bad input: the transmit FIFO read pointer loses its reset, so tx_ctl must go X
if [[ $mode == bad ]]; then
  sed -i "/rd_gray <= '0;/d" "$work/rtl/tx_fifo.sv"
  if cmp -s "$rtl_dir/tx_fifo.sv" "$work/rtl/tx_fifo.sv" || grep -q "rd_gray <= '0;" "$work/rtl/tx_fifo.sv"; then
    echo "FOUR-STATE FAIL: could not remove the read pointer reset from tx_fifo" >&2
    exit 1
  fi
fi

# compile and run
cells="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
sources=(checks/four_state_tb.sv "$work/rtl/courser_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [[ $(basename "$file") == courser_pkg.sv ]] || sources+=("$file")
done
sources+=(sim/*.sv "$cells")

if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v '^.*: sorry: ' "$work/compile.log" | head -40 >&2
  echo "FOUR-STATE FAIL: iverilog could not compile the bench (log in $work/compile.log)"
  exit 1
fi

vvp -n "$work/four_state.vvp" | tee "$work/sim.log"

if grep -q "^ERROR:" "$work/sim.log"; then
  echo "FOUR-STATE FAIL: RTL assertions fired ($work/sim.log)"
  exit 1
fi
if ! grep -q "^FOUR-STATE PASS" "$work/sim.log"; then
  grep -q "^FOUR-STATE FAIL" "$work/sim.log" || echo "FOUR-STATE FAIL: the simulation ended without a verdict"
  exit 1
fi
