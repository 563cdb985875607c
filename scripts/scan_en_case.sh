#!/usr/bin/env bash
# scan_en timed from its pad on release 1.1's layout
# Usage: scan_en_case.sh RELEASE_DIR OUT_DIR THREADS
# RELEASE_DIR holds a finished release 1.1 build. Its ECO configuration is run in capture mode alone, with the
# revision's capture constraints: once with scan_en changing at the clock edge, once within the tester's window.
set -euo pipefail

release=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
threads=$3
sdc=$(cd "$(dirname "$0")/.." && pwd)/flow/rev2/pxr_chip_capture.sdc

# Write a configuration for each case
for case in edge window; do
  window=$([ $case = edge ] && echo "0.0 0.0" || echo "5.0 10.0")
  config=$release/build/scan_en_$case.toml
  awk '/^\[\[mode\]\]/ {skip = 1; next} /^(\[|#)/ {skip = 0} !skip' "$release/signoff/pxr_chip_eco1.toml" > "$config"
  printf '\n[[mode]]\nname = "capture"\nsdc = ["%s"]\nvars = { SCAN_EN_WINDOW = "%s" }\n' "$sdc" "$window" >> "$config"
  echo "scan_en case $case: scan_en from $window ns after the clk edge"
  (cd "$release" && signoff run "$config" -j "$threads" --only slack -v --out "$out/$case" > "$out/$case.log" 2>&1) || true
  tail -3 "$out/$case.log"
done
