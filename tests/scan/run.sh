#!/bin/sh
# usage: tests/scan/run.sh NETLIST CHAIN_LISTING OUT_DIR [ODB], from the project's root
# when NETLIST does not exist, OUT_DIR/from_odb.v is written from ODB and used instead
# exit 0 pass, 1 a chain failed, 2 the simulation could not be built or run
export TMPDIR=/tmp
netlist=$1
listing=$2
out=$3
odb=$4
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "SCAN FAIL $*"
  exit 2
}

[ -n "$out" ] || fail "usage: tests/scan/run.sh NETLIST CHAIN_LISTING OUT_DIR [ODB]"
for tool in iverilog vvp tclsh timeout sed; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/chains.svh" "$out/netlist.v" "$out/scan.vvp" "$out/run.log"

# netlist, written from the database when the flow left none
if [ ! -f "$netlist" ]; then
  [ -n "$odb" ] && [ -f "$odb" ] || fail "no netlist $netlist and no database ${odb:-given}"
  command -v openroad > /dev/null || fail "no openroad on PATH to write a netlist from $odb"
  netlist=$out/from_odb.v
  rm -f "$netlist"
  echo "writing $netlist from $odb"
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -exit -threads 1 tests/scan/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1 || fail "openroad could not write $netlist, see $out/write_netlist.log"
  [ -s "$netlist" ] || fail "openroad wrote no $netlist"
fi
[ -f "$listing" ] || fail "no chain listing $listing"

# chain listing against the netlist, and the testbench include
tclsh tests/scan/chains.tcl "$listing" "$netlist" "$out/chains.svh" || exit 2

# the kit models only the R flavour, so L and SL cells are renamed to it
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/netlist.v" || fail "cannot copy $netlist"

# kit models for combinational cells, the project's own for the sequential ones
for model in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020; do
  [ -f "$cells/asap7sc7p5t_$model.v" ] || fail "no ASAP7 cell models $cells/asap7sc7p5t_$model.v"
  models="$models $cells/asap7sc7p5t_$model.v"
done
[ -f "$cells/empty.v" ] || fail "no $cells/empty.v"
iverilog -g2012 -o "$out/scan.vvp" -s scan_tb -I "$out" tests/scan/scan_tb.sv "$out/netlist.v" \
  tests/scan/scan_cells.v $models "$cells/empty.v" macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v \
  > "$out/build.log" 2>&1 \
  || { grep -v 'sorry' "$out/build.log" | tail -20; fail "iverilog failed, see $out/build.log"; }

timeout 600 vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

# name the first wrong flop of each failed chain
grep '^chain [0-9]*: .*first wrong flop [0-9]' "$out/run.log" | while read -r word chain rest; do
  position=${rest##* }
  awk -v chain="${chain%:}" -v position="$position" \
    '$1 == chain && $3 == position { print "chain " chain ": flop at position " position " is " $4 }' "$listing"
done

result=$(grep '^SCAN ' "$out/run.log" | tail -1)
case "$result" in
  "SCAN PASS"*) exit 0 ;;
  "SCAN FAIL"*) exit 1 ;;
  *) fail "no result line in $out/run.log" ;;
esac
