#!/usr/bin/env bash
# Memory BIST with faulty macros

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 NETLIST|PROJECT_ROOT BUILD_DIRECTORY" >&2
  echo "  A file is simulated as the gate netlist of pxr_chip; a directory is read as a project root with design.json." >&2
  exit 2
fi
source=$1
build=$2
repository=$(cd "$(dirname "$0")/.." && pwd)
tests=$repository/tests/bist_fault
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
JOBS=${JOBS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
kit_sram="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fault_sram=$tests/faulty_sram.sv
clock_gates="$repository/tests/scan/sg13g2_slgcp_1.v $repository/tests/scan/sg13g2_lgcp_1.v"
bench="$tests/bist_fault_tb.sv $repository/tb/spi_master.sv"
runs=$tests/runs.txt
start=$(date +%s)

fail() {
  echo "fail: $1"
  exit 1
}

# Check tools and inputs
for tool in verilator yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
# shellcheck disable=SC2086
for file in $liberty $kit_sram $fault_sram $clock_gates $bench $runs; do
  [ -f "$file" ] || fail "missing input $file"
done

# Take the design from a netlist or from a project's source list
if [ -f "$source" ]; then
  kind=netlist
  design=$(realpath "$source")
  echo "bist_fault: gate netlist $design"
elif [ -f "$source/design.json" ]; then
  kind=rtl
  root=$(realpath "$source")
  design=$(cd "$root" && python3 -c 'import json, os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of $root/design.json"
  for file in $design; do
    [ -f "$file" ] || fail "missing RTL file $file"
  done
  echo "bist_fault: RTL of $root"
else
  fail "no netlist and no design.json at $source"
fi

mkdir -p "$build"
build=$(realpath "$build")

# Make cell and pad models from the kit's Liberty
# The clock gates have a state table that Yosys leaves out, so the scan check's hand-written models stand in.
echo "bist_fault: cell and pad models from the kit's Liberty"
# shellcheck disable=SC2086
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $build/cells.v" \
  || fail "yosys could not write the cell models (see $build/models.log)"

# Give the layout-only cells of a netlist empty models
# A routed netlist holds fill, filler pad and corner cells that have neither function nor Liberty view. The scan
# check's netlist reader lists them and fails on any other cell without a model.
stubs=
if [ "$kind" = netlist ]; then
  lef=$(ls "$FLOW_HOME"/platforms/ihp-sg13g2/lef/*.lef 2> /dev/null) || fail "no LEF under $FLOW_HOME/platforms/ihp-sg13g2/lef"
  stubs=$build/stubs.v
  # shellcheck disable=SC2086
  python3 - "$repository/tests/scan" "$design" "$stubs" "$build/cells.v" $clock_gates $kit_sram -- $lef << 'END' \
    || fail "cannot model every cell of the netlist"
import re
import sys
sys.path.insert(0, sys.argv[1])
from scan_trace import TraceError, read_netlist, model_ports, lef_macros, physical_stubs

# The reader takes no attributes, which a synthesized netlist carries.
plain = sys.argv[3] + ".netlist"
with open(sys.argv[2]) as source, open(plain, "w") as target:
    target.write(re.sub(r"\(\*.*?\*\)", "", source.read(), flags=re.S))
split = sys.argv.index("--")
try:
    stubbed = physical_stubs(read_netlist(plain), model_ports(sys.argv[4:split]), lef_macros(sys.argv[split + 1:]), sys.argv[3])
except TraceError as error:
    print(f"bist_fault: {error}")
    sys.exit(1)
print(f"bist_fault: empty models for {', '.join(stubbed)}" if stubbed else "bist_fault: no layout-only cells")
END
fi

# Build one simulation with the kit's SRAM model and one with the fault model
# The fault model takes the kit's module name, so the two never meet in one compile. The C++ is compiled without
# optimization: a netlist then takes about a minute to build and under a second to run.
for model in kit fault; do
  if [ $model = kit ]; then
    sram=$kit_sram
  else
    sram=$fault_sram
  fi
  echo "bist_fault: building with the $model SRAM model, $JOBS jobs"
  rm -rf "$build/obj_$model"
  # shellcheck disable=SC2086
  verilator --binary --timing --assert -j "$JOBS" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-TIMESCALEMOD --timescale 1ns/1ps -DFUNCTIONAL --top-module bist_fault_tb -Mdir "$build/obj_$model" -o simulation \
    $bench $design "$build/cells.v" $stubs $clock_gates $sram > "$build/build_$model.log" 2>&1 \
    || { tail -20 "$build/build_$model.log"; fail "Verilator could not build the $model simulation (see $build/build_$model.log)"; }
done
echo "bist_fault: built in $(( $(date +%s) - start )) s"

# Run each case from a random start
# A case with a fault must show that the fault model armed exactly that bank, and a good case must arm none.
total=0
failed=()
seed=0
while read -r name model plusargs; do
  case $name in
    ''|'#'*) continue ;;
  esac
  total=$((total + 1))
  seed=$((seed + 1))
  log=$build/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$build/obj_$model/simulation" +verilator+rand+reset+2 +verilator+seed+$seed $plusargs < /dev/null > "$log" 2>&1
  code=$?
  verdict=$(grep -E '^(pass|fail): ' "$log" | tail -1)
  bank=$(sed -n 's/.*+fault_bank=\([0-9]*\).*/\1/p' <<< "$plusargs")
  armed=$(grep -c '^fault: bank ' "$log")
  if [ -n "$bank" ] && { [ "$armed" != 1 ] || ! grep -q "^fault: bank $bank," "$log"; }; then
    verdict="fail: the fault model armed $armed macros, expected bank $bank alone"
  elif [ -z "$bank" ] && [ "$armed" != 0 ]; then
    verdict="fail: the fault model armed $armed macros in a good run"
  elif [ $code -ne 0 ] && [[ $verdict != fail:* ]]; then
    verdict="fail: the simulation exited with code $code"
  elif [ -z "$verdict" ]; then
    verdict="fail: no verdict line"
  fi
  echo "bist_fault: $name: $verdict"
  if [[ $verdict != pass:* ]]; then
    grep -E '^bist_fault: .* expected|BENCH FAIL|%Error|Assertion' "$log" | head -5 | sed 's/^/  /'
    failed+=("$name")
  fi
done < "$runs"
[ $total -gt 0 ] || fail "no runs in $runs"

echo "bist_fault: finished in $(( $(date +%s) - start )) s"
if [ ${#failed[@]} -eq 0 ]; then
  echo "pass: $total of $total runs, each faulty bank alone in BIST_FAIL, PASS with good macros"
else
  echo "fail: ${#failed[@]} of $total runs failed: ${failed[*]}"
  exit 1
fi
