#!/bin/bash
# lane_wait.sh RTL_DIR DEPTH WORK_DIR SEEDS
set -u
rtl=$1; depth=$2; work=$3; seeds=$4
mkdir -p $work
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module lane_wait_tb \
  -GDEPTH=$depth -Mdir $work/obj -o sim \
  $rtl/courser_pkg.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/clock_gate.sv $rtl/fifo_reset_bridge.sv \
  $rtl/elastic_buffer.sv $rtl/lane_rx.sv $rtl/lane_deskew.sv checks/cell_state.v $work/cells.v checks/lane_wait_tb.sv \
  > $work/build.log 2>&1 || { grep -m5 %Error $work/build.log; echo "FAIL lane-wait depth $depth: build"; exit 1; }

status=0
highest=0
for layout in 0 1 2; do
  for event in 0 1 2; do
    for seed in $(seq 1 $seeds); do
      log=$work/run_${layout}_${event}_$seed.log
      $work/obj/sim +layout=$layout +event=$event +seed=$seed > $log 2>&1
      result=$(grep '^RESULT' $log)
      if [ -z "$result" ] || grep -q '^FAIL\|%Error' $log || ! echo "$result" | grep -q ': 0 failures'; then
        echo "FAIL layout $layout event $event seed $seed"; grep -m3 '^FAIL\|%Error' $log; status=1
      fi
      peak=$(echo "$result" | sed -n 's/.*writer peak \([0-9]*\).*/\1/p')
      [ -n "$peak" ] && [ $peak -gt $highest ] && highest=$peak
    done
  done
done
echo "lane-wait depth $depth: $((3 * 3 * seeds)) runs, highest writer occupancy $highest of $depth"
[ $status = 0 ] && echo "PASS lane-wait depth $depth" || echo "FAIL lane-wait depth $depth"
exit $status
