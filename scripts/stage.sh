#!/bin/sh
# Run a stage of make signoff, or reuse its outputs from an earlier run of the same inputs
#
# usage: scripts/stage.sh STAGE COMMAND...   run COMMAND unless build/stamps/STAGE holds the stage's key
#        scripts/stage.sh --key STAGE        print the stage's key
# STAGE_BUILD names the build folder (build by default).
#
# A stage's key is a SHA-256 over the thread count, the tools' executables, the flow's own scripts and platform, the
# content of the committed files that the stage reads, and the key of the stage before it. The flow gives the same
# result for the same key (it repeats exactly at a fixed thread count), so a stage whose stamp holds its key is not
# run again, whatever the files' dates. A stage that runs first clears its outputs, its own stamp and the stamps of
# the stages after it, and writes its stamp only when its command succeeds.
set -eu

STAGES="layout closure final-gds handoff"
BUILD=${STAGE_BUILD:-build}
STAMPS=$BUILD/stamps
WORK=$BUILD/flow
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
NUM_CORES=${NUM_CORES:?NUM_CORES must be set}

# Digest of the named files and folders, each file by its path and content
digest() {
  for item in "$@"; do
    test -e "$item" || { echo "stage: $item is missing" >&2; exit 1; }
  done
  find "$@" -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1
}

# Committed files under the given paths, with the closure, hand-off and reuse files left out where asked
tracked() {
  git ls-files -- "$@"
}

key() {
  case $1 in
    layout)
      files=$(tracked rtl flow | grep -v -e '^flow/eco_' -e '^flow/handoff' -e '^flow/closure.mk$')
      previous="threads $NUM_CORES"
      inputs="$(command -v openroad) $(command -v yosys) $FLOW_HOME/Makefile $FLOW_HOME/scripts $FLOW_HOME/util \
        $FLOW_HOME/platforms/ihp-sg13g2"
      ;;
    closure)
      files=$(tracked flow | grep -e '^flow/eco_' -e '^flow/closure.mk$' -e '^flow/def_')
      previous=$(key layout)
      inputs=""
      ;;
    final-gds)
      files="flow/handoff.mk scripts/finish_gds.py"
      previous=$(key closure)
      inputs="$(command -v klayout) $PDK_ROOT/ihp-sg13g2/libs.tech/klayout"
      ;;
    handoff)
      files=$(tracked flow | grep -e '^flow/handoff')
      previous=$(key final-gds)
      inputs=""
      ;;
    *)
      echo "stage: unknown stage $1" >&2
      exit 1
      ;;
  esac
  test -n "$files" || { echo "stage: no files for $1" >&2; exit 1; }
  # shellcheck disable=SC2086
  { echo "$1 $previous"; digest $files; test -z "$inputs" || digest $(readlink -f $inputs); } | sha256sum | cut -d' ' -f1
}

# Outputs that a stage clears before it runs
clear_outputs() {
  case $1 in
    layout) rm -rf $WORK/results/ihp-sg13g2/pxr_chip/rev2 $WORK/logs/ihp-sg13g2/pxr_chip/rev2 \
      $WORK/reports/ihp-sg13g2/pxr_chip/rev2 $WORK/objects/ihp-sg13g2/pxr_chip/rev2 ;;
    closure) rm -rf $WORK/results/ihp-sg13g2/pxr_chip/rev2_eco $WORK/logs/ihp-sg13g2/pxr_chip/rev2_eco \
      $WORK/reports/ihp-sg13g2/pxr_chip/rev2_eco $WORK/objects/ihp-sg13g2/pxr_chip/rev2_eco ;;
    final-gds) rm -rf $BUILD/final ;;
    handoff) rm -rf $BUILD/handoff $BUILD/handoff_logs ;;
  esac
}

if [ "$1" = --key ]; then
  key "$2"
  exit 0
fi

stage=$1
shift
current=$(key "$stage")
stamp=$STAMPS/$stage
if [ -f "$stamp" ] && [ "$(head -n 1 "$stamp")" = "$current" ]; then
  echo "stage $stage: reused, key $current, $(sed -n 2p "$stamp")"
  exit 0
fi

# Clear this stage's stamp and every later one, then the stage's outputs
mkdir -p $STAMPS
later=0
for name in $STAGES; do
  [ "$name" = "$stage" ] && later=1
  [ $later = 1 ] && rm -f "$STAMPS/$name"
done
clear_outputs "$stage"
echo "stage $stage: running, key $current"
start=$(date -u +%Y-%m-%dT%H:%M:%SZ)
"$@"
printf '%s\nbuilt %s to %s from commit %s on %s threads\n' "$current" "$start" "$(date -u +%Y-%m-%dT%H:%M:%SZ)" \
  "$(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl flow scripts Makefile || echo ' with changes')" \
  "$NUM_CORES" > "$stamp"
echo "stage $stage: done, key $current"
