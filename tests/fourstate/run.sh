#!/bin/sh
# usage: tests/fourstate/run.sh OUT_DIR [RTL_FILE=REPLACEMENT ...], from the project's root
# exit 0 pass, 1 a miss, 2 the simulation could not be built or run
export TMPDIR=/tmp
out=${1:?usage: tests/fourstate/run.sh OUT_DIR [RTL_FILE=REPLACEMENT ...]}
shift
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FOURSTATE FAIL $*"
  exit 2
}

# tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -f "$cells" ] || fail "no ASAP7 sequential cell models at $cells"
for macro in macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v; do
  [ -f "$macro" ] || fail "no macro model $macro"
done
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json not readable"
[ -n "$files" ] || fail "design.json lists no RTL"

# a replacement stands in for one RTL file, for the self-test
for swap in "$@"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  [ -f "$replacement" ] || fail "no replacement $replacement"
  case " $files " in
    *" $original "*) ;;
    *) fail "$original is not an RTL file of design.json" ;;
  esac
  files=$(echo " $files " | sed "s| $original | $replacement |")
  echo "$original replaced by $replacement"
done
for file in $files; do
  [ -f "$file" ] || fail "no RTL file $file"
done

# build
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/fourstate.vvp" "$out/run.log"
# the clock gate wrapper instantiates the kit cell, so its own model is read from the platform
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv \
  $files macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v "$cells" > "$out/build.log" 2>&1 \
  || { grep -v 'sorry' "$out/build.log" | tail -20; fail "iverilog failed, see $out/build.log"; }

# run
timeout 300 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
result=$(grep '^FOURSTATE ' "$out/run.log" | tail -1)
case "$result" in
  "FOURSTATE PASS") exit 0 ;;
  "FOURSTATE FAIL"*) exit 1 ;;
  *) fail "no result line in $out/run.log" ;;
esac
