#!/usr/bin/env bash
# Hand-off views check
set -uo pipefail

views=${1:-build/handoff}
work=${2:-build/check_handoff}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_256x48_c2_bm_bist
sram_libs=${SRAM_LIB_DIR:-build/flow/lib}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.tcl

passed=0
failed=0
verdict() {
  if [ "$1" = 0 ]; then
    echo "pass: $2"
    passed=$((passed + 1))
  else
    echo "fail: $2"
    failed=$((failed + 1))
  fi
}

# Kit views of each corner
declare -A kit_libs
kit_libs[slow]="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $sram_libs/${sram}_slow_1p08V_125C.lib"
kit_libs[typ]="$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $sram_libs/${sram}_typ_1p20V_25C.lib"
kit_libs[fast]="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $sram_libs/${sram}_fast_1p32V_m55C.lib"
corners="slow typ fast"
modes="func shift capture"

# Check that every view is there
echo "check-handoff: views in $views"
missing=0
for view in pxr_chip.gds pxr_chip.lef pxr_chip.v $(for corner in $corners; do echo pxr_chip_$corner.lib pxr_chip_$corner.spef; done) \
    $(for mode in $modes; do echo pxr_chip_$mode.sdc; done); do
  if [ ! -s "$views/$view" ]; then
    echo "check-handoff: $view is missing or empty"
    missing=$((missing + 1))
  fi
done
verdict $missing "$missing of 13 views missing"

# Read the abstract and the netlist together in OpenROAD
echo "check-handoff: LEF and netlist in OpenROAD"
cat > "$work/lef_netlist.tcl" <<EOF
if {[catch {
  foreach lef {$platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef
      $platform/lef/bondpad_70x70.lef $platform/lef/$sram.lef} {
    read_lef \$lef
  }
  read_lef $views/pxr_chip.lef
  read_verilog $views/pxr_chip.v
  link_design pxr_chip
} message]} {
  puts "fail: \$message"
  exit 1
}
set macro [[ord::get_db] findMaster pxr_chip]
set block [ord::get_db_block]
if {\$macro eq "NULL" || \$block eq "NULL"} {
  puts "fail: no pxr_chip abstract or no linked netlist"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "size %.3f %.3f" [expr {[\$macro getWidth] / double(\$dbu)}] [expr {[\$macro getHeight] / double(\$dbu)}]]
set faults 0
set pins [dict create]
foreach pin [\$macro getMTerms] {
  dict set pins [\$pin getName] [\$pin getIoType]
}
foreach port [\$block getBTerms] {
  set name [\$port getName]
  if {![dict exists \$pins \$name]} {
    puts "netlist port \$name has no abstract pin"
    incr faults
  } elseif {[dict get \$pins \$name] ne [\$port getIoType] && [\$port getSigType] ni {POWER GROUND}} {
    puts "port \$name is [\$port getIoType] in the netlist and [dict get \$pins \$name] in the abstract"
    incr faults
  }
  dict unset pins \$name
}
foreach name [dict keys \$pins] {
  if {[\$macro findMTerm \$name] ne "NULL" && [[\$macro findMTerm \$name] getSigType] ni {POWER GROUND}} {
    puts "abstract pin \$name is no netlist port"
    incr faults
  }
}
set instances [llength [\$block getInsts]]
puts "instances \$instances, ports [llength [\$block getBTerms]], abstract pins [llength [\$macro getMTerms]]"
if {\$faults || \$instances == 0} {
  puts "fail: \$faults pin differences"
  exit 1
}
EOF
openroad -no_splash -threads 1 -exit "$work/lef_netlist.tcl" > "$work/lef_netlist.log" 2>&1
status=$?
grep -E '^(size|instances|netlist port|port|abstract pin|fail:)|ERROR' "$work/lef_netlist.log" | head -20 | sed 's/^/check-handoff:   /'
if [ $status = 0 ] && grep -q '^size ' "$work/lef_netlist.log" && ! grep -q '^fail:' "$work/lef_netlist.log"; then
  status=0
else
  status=1
fi
verdict $status "abstract and netlist link with the kit's LEFs, pins agree with the ports"
lef_size=$(sed -n 's/^size //p' "$work/lef_netlist.log")

# Read each Liberty view in OpenSTA, against its corner's kit library
condition() {
  sed -n "s/^ *$1 *: *\([-0-9.]*\) *;.*/\1/p" "$2" | head -1
}
for corner in $corners; do
  echo "check-handoff: Liberty at $corner"
  lib=$views/pxr_chip_$corner.lib
  printf 'if {[catch {read_liberty %s} message]} {puts "fail: $message"; exit 1}\nputs "cells [llength [get_lib_cells pxr_chip/*]]"\n' \
    "$lib" > "$work/liberty_$corner.tcl"
  sta -no_splash -threads 1 -exit "$work/liberty_$corner.tcl" > "$work/liberty_$corner.log" 2>&1
  status=$?
  if ! grep -q '^cells 1$' "$work/liberty_$corner.log" || grep -qE '^fail:|^Error' "$work/liberty_$corner.log"; then
    status=1
  fi
  grep -E '^(fail:|Error)' "$work/liberty_$corner.log" | head -3 | sed 's/^/check-handoff:   /'
  kit=$(echo ${kit_libs[$corner]} | cut -d' ' -f1)
  for item in nom_voltage nom_temperature; do
    own=$(condition $item "$lib")
    wanted=$(condition $item "$kit")
    if [ -z "$own" ] || ! awk -v a="$own" -v b="$wanted" 'BEGIN {exit !(a - b < 1e-6 && b - a < 1e-6)}'; then
      echo "check-handoff: $item is '$own' in pxr_chip_$corner.lib and $wanted in the kit's $corner library"
      status=1
    fi
  done
  verdict $status "pxr_chip_$corner.lib reads in OpenSTA, at the kit's $corner conditions"
done

# Compare the clock-to-output delays of the three corners
# Every rising_edge or falling_edge arc must be slowest at slow and fastest at fast.
echo "check-handoff: clock-to-output delays by corner"
$python - "$views" "$work" > "$work/corner_order.log" 2>&1 <<'EOF'
import re
import sys

loads = {}


def arcs(path):
    text = open(path).read()
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            kind = re.search(r'timing_type : (\w+);', timing).group(1)
            if kind not in ("rising_edge", "falling_edge"):
                continue
            related = re.search(r'related_pin : "([^"]+)"', timing).group(1)
            for table, index, values in re.findall(
                    r'(cell_rise|cell_fall)\(\w+\)\s*\{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing, re.S):
                found[(pin, related, kind, table)] = [float(value) for value in values.split(",")]
                loads[(pin, related, kind, table)] = [float(value) for value in index.split(",")]
    return found

views = sys.argv[1]
delays = {corner: arcs(f"{views}/pxr_chip_{corner}.lib") for corner in ("slow", "typ", "fast")}
common = set(delays["slow"]) & set(delays["typ"]) & set(delays["fast"])
wrong = 0
for arc in sorted(common):
    slow, typ, fast = (delays[corner][arc] for corner in ("slow", "typ", "fast"))
    for index in range(len(slow)):
        # Entries at or below zero (a falling-edge model of a rising output) carry no corner order.
        if min(slow[index], typ[index], fast[index]) <= 0:
            continue
        if slow[index] <= typ[index] or typ[index] <= fast[index]:
            wrong += 1
            print(f"order: {arc} entry {index}: slow {slow[index]}, typ {typ[index]}, fast {fast[index]}")
    print(f"arc {' '.join(arc)}: slow {slow[0]}, typ {typ[0]}, fast {fast[0]}")
print(f"arcs {len(common)} out of order {wrong}")

# List the first and last entry of each rising clock-to-output arc, for the timing of the netlist
for corner in delays:
    with open(f"{sys.argv[2]}/arcs_{corner}.txt", "w") as listing:
        for (pin, related, kind, table), values in sorted(delays[corner].items()):
            if kind == "rising_edge" and table == "cell_rise" and related != pin:
                for index in (0, -1):
                    listing.write(f"{pin} {loads[(pin, related, kind, table)][index]} {values[index]}\n")
sys.exit(1 if wrong or not common else 0)
EOF
status=$?
grep -E '^(arc|arcs|order)' "$work/corner_order.log" | head -12 | sed 's/^/check-handoff:   /'
verdict $status "clock-to-output delays fall from slow to typ to fast"

# Read the netlist with each corner's SPEF
for corner in $corners; do
  echo "check-handoff: netlist and SPEF at $corner"
  {
    for lib in ${kit_libs[$corner]}; do
      echo "read_liberty $lib"
    done
    echo "read_verilog $views/pxr_chip.v"
    echo "link_design pxr_chip"
    echo "if {[catch {read_spef $views/pxr_chip_$corner.spef} message]} {puts \"fail: \$message\"; exit 1}"
    echo "report_parasitic_annotation"
    echo "puts \"spef read\""
    echo "set ::clock_tree_built 1"
    echo "read_sdc $views/pxr_chip_func.sdc"
    echo "set_propagated_clock [all_clocks]"
    echo "set_timing_derate -early 1.0"
    echo "set_timing_derate -late 1.0"
    if [ -f "$work/arcs_$corner.txt" ]; then
      while read -r port load value; do
        echo "set_load $load [get_ports {$port}]"
        echo "foreach end [find_timing_paths -rise_to [get_ports {$port}] -path_delay max] {"
        echo "  puts [format \"model %s %s %s %.5f\" {$port} $load $value [expr {[\$end data_arrival_time] * 1e9}]]"
        echo "}"
      done < "$work/arcs_$corner.txt"
    fi
  } > "$work/spef_$corner.tcl"
  sta -no_splash -threads 1 -exit "$work/spef_$corner.tcl" > "$work/spef_$corner.log" 2>&1
  status=$?
  warnings=$(grep -c "Warning.*pxr_chip_$corner.spef" "$work/spef_$corner.log")
  partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers.*/\1/p' "$work/spef_$corner.log")
  open=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$work/spef_$corner.log")
  grep -E '^(fail:|Error)' "$work/spef_$corner.log" | head -3 | sed 's/^/check-handoff:   /'
  if [ $status != 0 ] || ! grep -q '^spef read$' "$work/spef_$corner.log" || [ "$warnings" != 0 ] || [ "${partial:-1}" != 0 ]; then
    status=1
  fi
  verdict $status "pxr_chip_$corner.spef against pxr_chip.v: $warnings unknown names, ${partial:-?} partly annotated drivers, ${open:-?} drivers without wires"

  # Hold the Liberty's clock-to-output delays against the netlist timed at the same loads, without derating
  # The model is written from the nominal extraction, so slow and fast differ by the corner's wire scaling.
  grep '^model ' "$work/spef_$corner.log" | sed 's/^/check-handoff:   /'
  awk '/^model / {
      total++
      gap = $4 - $5
      if (gap < 0) gap = -gap
      if (gap > 0.02 + 0.03 * $5) wrong++
    }
    END {exit !(total > 0 && wrong == 0)}' "$work/spef_$corner.log"
  verdict $? "pxr_chip_$corner.lib clock-to-output delays against the netlist at the table's loads (model: port, load pF, Liberty ns, netlist ns)"
done

# Read each mode's constraints on the netlist
for mode in $modes; do
  echo "check-handoff: constraints of $mode"
  {
    for lib in ${kit_libs[slow]}; do
      echo "read_liberty $lib"
    done
    echo "read_verilog $views/pxr_chip.v"
    echo "link_design pxr_chip"
    echo "if {[catch {read_sdc $views/pxr_chip_$mode.sdc} message]} {puts \"fail: \$message\"; exit 1}"
    echo "puts \"clocks [llength [all_clocks]]\""
  } > "$work/sdc_$mode.tcl"
  sta -no_splash -threads 1 -exit "$work/sdc_$mode.tcl" > "$work/sdc_$mode.log" 2>&1
  status=$?
  clocks=$(sed -n 's/^clocks //p' "$work/sdc_$mode.log")
  grep -E '^(fail:|Error|Warning)' "$work/sdc_$mode.log" | grep -v 'bondpad_70x70' | head -3 | sed 's/^/check-handoff:   /'
  if [ $status != 0 ] || [ -z "$clocks" ] || [ "$clocks" = 0 ] || grep -qE '^(fail:|Error)' "$work/sdc_$mode.log"; then
    status=1
  fi
  verdict $status "pxr_chip_$mode.sdc reads on the netlist, ${clocks:-no} clocks"
done

# Open the GDS and hold its top cell against the abstract
echo "check-handoff: GDS"
$python - "$views/pxr_chip.gds" "$lef_size" > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print(f"top cells {tops}")
if tops != ["pxr_chip"]:
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
print(f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
size = [float(value) for value in sys.argv[2].split()] if sys.argv[2] else None
names = {cell.name for cell in layout.each_cell()}
pads = sorted(name for name in names if name.startswith("sg13g2_IOPad"))
fill = sum(top.dbbox_per_layer(index).area() > 0 for index in layout.layer_indexes() if layout.get_info(index).datatype == 22)
print(f"pad cells {pads}, seal ring {'sealring' in names}, layers with fill {fill}")
faults = []
if size is None:
    faults.append("no abstract size to compare")
elif abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
    faults.append(f"box {box.width():.3f} x {box.height():.3f} against the abstract's {size[0]:.3f} x {size[1]:.3f}")
if not pads or "sealring" not in names or not fill:
    faults.append("pad ring, seal ring or fill missing")
for fault in faults:
    print(f"fault: {fault}")
sys.exit(1 if faults else 0)
EOF
status=$?
grep -E '^(top|bounding|pad cells|fault)|Error|error' "$work/gds.log" | head -8 | sed 's/^/check-handoff:   /'
verdict $status "pxr_chip.gds has the one top cell pxr_chip, the abstract's size ${lef_size:-unknown}, pads, seal ring and fill"

echo "check-handoff: $passed passed, $failed failed (logs in $work)"
if [ $failed = 0 ]; then
  echo "pass: $passed hand-off checks, every view read"
else
  echo "fail: $failed of $((passed + failed)) hand-off checks failed"
  exit 1
fi
