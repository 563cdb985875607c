#!/usr/bin/env bash
# Project sign-off checks
#
# Usage: scripts/own_checks.sh OUT_DIR SIGNOFF_DIR [KEY...]
# Runs each check under its key, logs it to OUT_DIR/KEY.log and writes OUT_DIR/summary.tsv. A failing check whose
# key stands in signoff/pending is open; any other failure, or a check that cannot run, fails the script.
set -uo pipefail

out=$1
signoff_dir=$2
shift 2
mkdir -p "$out"

# Take the closure stage's database unless an ECO's variant is named
# An ECO also names its hand-off folder, the spare cells that it used, and the reference netlist of its capture test.
variant=${OWN_VARIANT:-eco}
handoff=${OWN_HANDOFF:-build/handoff}
results=build/flow/results/ihp-sg13g2/pxr_chip/$variant
floorplan=${OWN_FLOORPLAN:-build/flow/results/ihp-sg13g2/pxr_chip/base/2_floorplan.odb}
export ODB=$results/6_final.odb

# Name each check and its command
declare -A command
command[scan_shift]="env SRAM_IDLE=${OWN_SRAM_IDLE:-0} scripts/scan_shift.sh $results/6_final.v $out/scan"
command[scan_capture]="scripts/scan_capture.sh $results/6_final.v ${OWN_CAPTURE_REFERENCE:-none} $out/capture"
command[fourstate]="make --no-print-directory fourstate FOURSTATE_NETLIST=$results/6_final.v && sed -n 's/^fourstate: \\(.* checks, 0 failed\\)$/pass: \\1/p' build/fourstate/sim.log"
command[decap]="openroad -exit -no_splash scripts/check_decap.tcl"
command[spares]="env OUT=$out/spares USED=${OWN_USED_SPARES:-} openroad -exit -no_splash scripts/check_spares.tcl"
command[utilization]="env FLOORPLAN_ODB=$floorplan openroad -exit -no_splash scripts/check_utilization.tcl"
command[signal_layers]="python3 scripts/check_signal_layers.py $results/6_final.def"
command[dead_gates]="openroad -exit -no_splash scripts/check_dead_gates.tcl"
for mode in func shift; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    command[clock_${mode}_${corner%%_*}]="env ODB=$signoff_dir/layout/final.odb MODE=$mode CORNER=${corner%%_*} SPEF=$signoff_dir/parasitics/$corner.spef openroad -exit -no_splash scripts/clock_report.tcl"
  done
done
command[power_scaled]="python3 scripts/check_power.py $signoff_dir"
command[handoff]="scripts/check_handoff.sh $handoff $out/check_handoff"
command[bist_fault_rtl]="scripts/bist_fault.sh . $out/bist_fault_rtl"
command[bist_fault]="scripts/bist_fault.sh $results/6_final.v $out/bist_fault"
order="scan_shift fourstate bist_fault_rtl bist_fault decap spares utilization signal_layers dead_gates clock_func_slow clock_func_fast clock_shift_slow clock_shift_fast power_scaled handoff"
if [ -n "${OWN_CAPTURE_REFERENCE:-}" ]; then
  order="scan_shift scan_capture ${order#scan_shift }"
fi
if [ $# -gt 0 ]; then
  order="$*"
fi

# Run each check and sort the result by the pending list
status=0
printf 'key\tresult\tlast line\n' > "$out/summary.tsv"
for key in $order; do
  if [ -z "${command[$key]:-}" ]; then
    echo "own: no check named $key"
    exit 2
  fi
  echo "own: $key: ${command[$key]}"
  listed=0
  if grep -qE "^$key[[:space:]]" signoff/pending 2>/dev/null; then
    listed=1
  fi
  if bash -c "${command[$key]}" > "$out/$key.log" 2>&1; then
    result=pass
    if [ $listed = 1 ]; then
      echo "own: $key passes but stands in signoff/pending; remove its row"
      status=1
    fi
  elif [ $listed = 1 ]; then
    result=open
  else
    result=fail
    status=1
  fi
  last=$(grep -E '^(pass|fail):' "$out/$key.log" | tail -1)
  if [ -z "$last" ]; then
    last="no verdict line; see $out/$key.log"
    if [ "$result" = pass ]; then
      result=fail
      status=1
    fi
  fi
  echo "own: $key: $result: $last"
  printf '%s\t%s\t%s\n' "$key" "$result" "$last" >> "$out/summary.tsv"
done
exit $status
