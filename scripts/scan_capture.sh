#!/usr/bin/env bash
# Scan capture test

set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST REFERENCE BUILD_DIRECTORY" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "fail: no netlist at $1"
  exit 1
fi
if [ ! -f "$2" ]; then
  echo "fail: no reference netlist at $2"
  exit 1
fi
netlist=$(realpath "$1")
reference_source=$(realpath "$2")
build=$3
repository=$(cd "$(dirname "$0")/.." && pwd)
tests=$repository/tests/scan
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
JOBS=${JOBS:-4}
PATTERNS=${PATTERNS:-16}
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
echo "capture: cell and pad models from the kit's Liberty"
# shellcheck disable=SC2086
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $build/cells.v" \
  || fail "yosys could not write the cell models (see $build/models.log)"

# Rename the reference so that it sits beside the netlist under test
# Its attribute lines go too, since the trace reader does not parse them.
echo "capture: reference $reference_source"
grep -q '^module pxr_chip\b' "$reference_source" || fail "the reference has no module pxr_chip"
sed -e '/^[[:space:]]*(\*.*\*)[[:space:]]*$/d' -e 's/^module pxr_chip\b/module pxr_reference/' "$reference_source" \
  > "$build/reference.v"

# Trace the chains and match the registers of both netlists
echo "capture: tracing $netlist"
rm -f "$build/chains.txt" "$build/registers.txt" "$build/gates.txt" "$build/capture_access.svh"
# shellcheck disable=SC2086
if ! python3 "$tests/capture_tables.py" --netlist "$netlist" --reference "$build/reference.v" --liberty $liberty \
  --models "$build/cells.v" $clock_gates $sram --lef "$FLOW_HOME"/platforms/ihp-sg13g2/lef/*.lef \
  --stubs "$build/stubs.v" --chains "$build/chains.txt" --registers "$build/registers.txt" --gates "$build/gates.txt" \
  --access "$build/capture_access.svh" | tee "$build/tables.log"; then
  tail -1 "$build/tables.log" | grep -q '^fail: ' || fail "the tables stopped without a verdict"
  exit 1
fi

# Build the simulation
# Lint and style warnings are off, since neither netlist nor the generated models follow lint rules. The C++ is
# compiled without optimization, because compiling it takes minutes and the run well under one.
echo "capture: building with Verilator, $JOBS jobs"
rm -rf "$build/obj"
# shellcheck disable=SC2086
verilator --binary --timing -j "$JOBS" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module scan_capture_tb -Mdir "$build/obj" -o scan_capture -I"$build" \
  "$tests/scan_capture_tb.sv" "$netlist" "$build/reference.v" "$build/cells.v" "$build/stubs.v" $clock_gates $sram \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "Verilator could not build the simulation (see $build/build.log)"; }
echo "capture: built in $(( $(date +%s) - start )) s"

# Load, capture and unload every pattern
# The verdict line is held back and printed last.
"$build/obj/scan_capture" +chains="$build/chains.txt" +registers="$build/registers.txt" +gates="$build/gates.txt" \
  +patterns="$PATTERNS" 2>&1 | tee "$build/capture.log" | grep -v -E '^(pass|fail): |^- ' || true
verdict=$(grep -E '^(pass|fail): ' "$build/capture.log" | tail -1 || true)
echo "capture: finished in $(( $(date +%s) - start )) s"
case $verdict in
  pass:*)
    echo "$verdict"
    ;;
  fail:*)
    echo "$verdict"
    exit 1
    ;;
  *)
    fail "the simulation gave no verdict (see $build/capture.log)"
    ;;
esac
