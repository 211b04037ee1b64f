#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

# ARGUMENTS
edit=
full=0
while [ $# -gt 1 ]; do
  case $1 in
    --edit) edit=$2; shift 2 ;;
    --full) full=1; shift ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: scripts/scan_shift.sh [--full] [--edit SCRIPT] NETLIST"
  exit 2
fi
netlist=$1
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -z "$edit" ] || [ -f "$edit" ] || fail "no edit script $edit"

work=${SCAN_DIR:-${BUILD_DIR:-build/gse}/scan_shift}
threads=${THREADS:-3}
rm -rf "$work"
mkdir -p "$work"

# NETLIST
# A bad input is a script that writes a damaged copy of the netlist.
if [ -n "$edit" ]; then
  python3 "$edit" "$netlist" "$work/netlist.v" || fail "$edit could not edit $netlist"
  netlist=$work/netlist.v
fi

# CHAINS
# Unless --full is given, only the shift cone of the netlist is simulated (see scan_chains.py).
start=$SECONDS
cone=()
[ $full -eq 1 ] || cone=(--cone "$work/cone.v")
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.args" "${cone[@]}" \
  || fail "chains of $netlist"
simulated=$netlist
[ $full -eq 1 ] || simulated=$work/cone.v
echo "scan_shift: chains traced in $((SECONDS - start)) s"

# MODELS
# The L and SL cells are copies of the kit's RVT models under their own names.
python3 scripts/cell_models.py "$simulated" "$work/cells.v" || fail "no cell models for $simulated"

# BUILD
start=$SECONDS
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module gse_scan_tb -Mdir "$work/obj" -o gse_scan_tb \
    tb/gse_scan_tb.sv "$simulated" "$work/cells.v" \
    tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv > "$work/build.log" 2>&1; then
  grep "%Error" "$work/build.log" | head -20
  fail "Verilator could not build the bench, see $work/build.log"
fi
echo "scan_shift: bench built in $((SECONDS - start)) s"

# RUN
# Flops and SRAM words start random, so a chain must flush its own contents.
start=$SECONDS
timeout 600 "$work/obj/gse_scan_tb" $(cat "$work/chains.args") +verilator+rand+reset+2 \
  +verilator+seed+7 > "$work/run.log" 2>&1
status=$?
grep "^SCAN" "$work/run.log"
echo "scan_shift: simulation took $((SECONDS - start)) s"

# VERDICT
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -q "^SCAN PASS\|^SCAN FAIL" "$work/run.log" || fail "simulation gave no verdict, see $work/run.log"
grep -q "^SCAN FAIL\|^SCAN ERROR" "$work/run.log" && fail "scan shift of $netlist"
echo "scan_shift: PASS scan shift of $netlist"
