#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

# ARGUMENTS
patch_file=
if [ $# -eq 2 ] && [ "$1" = "--expect-fail" ]; then
  patch_file=$2
  [ -f "$patch_file" ] || fail "no patch $patch_file"
elif [ $# -ne 0 ]; then
  echo "usage: scripts/xcheck.sh [--expect-fail PATCH]"
  exit 2
fi

# RTL
scratch=${XCHECK_DIR:-build/xcheck}
rtl_root=
if [ -n "$patch_file" ]; then
  work=$scratch/patched
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  patch -s -p1 -d "$work" < "$patch_file" || fail "$patch_file does not apply to rtl/"
  rtl_root=$work/
else
  work=$scratch/current
  rm -rf "$work"
  mkdir -p "$work"
fi

sources=()
for file in $(python3 scripts/design_files.py design.json); do
  sources+=("$rtl_root$file")
done
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"

# BUILD
# The ICG model comes from the kit. Icarus skips the timing paths of some
# other cells in the same file with a "sorry" note, which is dropped from the printout.
kit_cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit_cells" ] || fail "kit cell models not found at $kit_cells"

if ! iverilog -g2012 -s gse_xcheck_tb -o "$work/xcheck.vvp" \
    tb/gse_xcheck_tb.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
    "${sources[@]}" -l "$kit_cells" > "$work/build.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/build.log" | grep -v "constant selects in always_" | head -30
  fail "Icarus could not build the bench, see $work/build.log"
fi

# RUN
start=$SECONDS
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep "^XCHECK" "$work/run.log"
echo "xcheck: simulation took $((SECONDS - start)) s"

[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -q "^XCHECK PASS\|^XCHECK FAIL" "$work/run.log" || fail "simulation gave no verdict, see $work/run.log"

# VERDICT
if [ -n "$patch_file" ]; then
  grep -q "^XCHECK FAIL" "$work/run.log" || fail "the check passed on the faulty RTL of $patch_file"
  grep -q "is X or Z at clk cycle" "$work/run.log" || fail "the check failed on $patch_file without an X on an output"
  echo "xcheck: PASS the check caught the fault of $patch_file"
else
  grep -q "^XCHECK ERROR\|^XCHECK FAIL" "$work/run.log" && fail "four-state reset check"
  echo "xcheck: PASS four-state reset check"
fi
