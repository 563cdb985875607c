#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST BUILD_DIRECTORY" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "fail: no netlist at $1"
  exit 1
fi
netlist=$(realpath "$1")
build=$2
repository=$(cd "$(dirname "$0")/.." && pwd)
tests=$repository/tests/scan
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
JOBS=${JOBS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
clock_gates="$tests/sg13g2_slgcp_1.v $tests/sg13g2_lgcp_1.v"
start=$(date +%s)

fail() {
  echo "fail: $1"
  exit 1
}

mkdir -p "$build"
build=$(realpath "$build")

# Make cell and pad models from the kit's Liberty functions
# Yosys leaves out the clock gates, whose Liberty has a state table, so their models are written by hand.
echo "scan: cell and pad models from the kit's Liberty"
# shellcheck disable=SC2086
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $build/cells.v" \
  || fail "yosys could not write the cell models (see $build/models.log)"

# Trace the chains through the netlist
echo "scan: tracing $netlist"
rm -f "$build/chains.txt"
# shellcheck disable=SC2086
if ! python3 "$tests/scan_trace.py" --netlist "$netlist" --liberty $liberty \
  --models "$build/cells.v" $clock_gates $sram --lef "$FLOW_HOME"/platforms/ihp-sg13g2/lef/*.lef \
  --chains "$build/chains.txt" --stubs "$build/stubs.v" | tee "$build/trace.log"; then
  tail -1 "$build/trace.log" | grep -q '^fail: ' || fail "the trace stopped without a verdict"
  exit 1
fi

# Build the simulation
# Lint and style warnings are off, since neither the netlist nor the generated models follow lint rules. The C++ is
# compiled without optimization, because compiling it takes about a minute and the run well under a second.
echo "scan: building with Verilator, $JOBS jobs"
rm -rf "$build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j "$JOBS" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  "$tests/scan_shift_tb.sv" "$netlist" "$build/cells.v" "$build/stubs.v" $clock_gates $sram \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "Verilator could not build the simulation (see $build/build.log)"; }
echo "scan: built in $(( $(date +%s) - start )) s"

# Fail on any macro clock edge in shift when SRAM_IDLE is 1
options=()
if [ "${SRAM_IDLE:-0}" = 1 ]; then
  options+=(+sram_idle)
fi

# Shift every chain
# The verdict line is held back and printed last.
"$build/obj/scan_shift" +chains="$build/chains.txt" "${options[@]}" 2>&1 | tee "$build/scan.log" | grep -v -E '^(pass|fail): |^- ' || true
verdict=$(grep -E '^(pass|fail): ' "$build/scan.log" | tail -1 || true)
echo "scan: finished in $(( $(date +%s) - start )) s"
case $verdict in
  pass:*)
    echo "$verdict"
    ;;
  fail:*)
    echo "$verdict"
    exit 1
    ;;
  *)
    fail "the simulation gave no verdict (see $build/scan.log)"
    ;;
esac
