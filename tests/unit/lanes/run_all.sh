#!/bin/sh
# unit benches of the lane side, from the project's root
set -e
export TMPDIR=/tmp
here=tests/unit/lanes
build=${LANES_BUILD:-build/lanes}
export LANES_BUILD=$build

rm -rf $build/eb_tb_*
$here/run.sh wrappers_tb > /dev/null

# a pipe would hide the exit status of run.sh, so its output is kept and shown
# whole only when the bench fails
for depth in 12 16 20 24; do
  $here/run.sh eb_tb -GEB_DEPTH=$depth > $build/eb_tb.out || { cat $build/eb_tb.out; exit 1; }
  grep "^EB_DEPTH" $build/eb_tb.out
  mv $build/eb_tb $build/eb_tb_$depth
done
$here/run.sh lanes_tb > $build/lanes_tb.out || { cat $build/lanes_tb.out; exit 1; }
grep "^sustained\|^regions\|^repairs" $build/lanes_tb.out

# four-state start from reset
out=$build/xcheck_tb
mkdir -p $out
iverilog -g2012 -o $out/xcheck.vvp -s xcheck_tb $here/icg_model.sv rtl/sync_cell.sv rtl/reset_sync.sv \
  rtl/clock_gate.sv rtl/lane_rx.sv rtl/elastic_buffer.sv rtl/deskew.sv rtl/descrambler.sv rtl/scrambler.sv \
  rtl/striper.sv rtl/tx_fifo.sv rtl/burst_framer.sv $here/xcheck_tb.sv
timeout 60 vvp -n $out/xcheck.vvp > $out/run.log
grep -q '^BENCH PASS$' $out/run.log

echo "lane benches pass"
