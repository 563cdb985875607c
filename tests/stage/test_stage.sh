#!/bin/sh
# Test of the stage reuse in make signoff (scripts/stage.sh), in a scratch build folder
# A stage runs when it has no stamp, is reused when its stamp holds its key, runs again when the key changes (here
# by the thread count) or the stamp was altered, writes no stamp when its command fails, and clears the stamps of
# the stages after it when it runs.
set -eu
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export STAGE_BUILD=$scratch NUM_CORES=3
failures=0

# expect WHAT PATTERN COMMAND...: the command's output holds the pattern
expect() {
  what=$1 pattern=$2
  shift 2
  if output=$("$@" 2>&1) && printf '%s\n' "$output" | grep -q "$pattern"; then
    echo "pass: $what"
  else
    echo "FAIL: $what"
    printf '%s\n' "$output" | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

expect "a new stage runs" "stage handoff: running" scripts/stage.sh handoff touch "$scratch/ran"
expect "its stamp holds its key" "$(scripts/stage.sh --key handoff)" head -n 1 "$scratch/stamps/handoff"
expect "the same key is reused" "stage handoff: reused" scripts/stage.sh handoff false
expect "another thread count runs it again" "stage handoff: running" env NUM_CORES=4 scripts/stage.sh handoff true
sed -i '1s/^./x/' "$scratch/stamps/handoff"
expect "an altered stamp runs it again" "stage handoff: running" scripts/stage.sh handoff true
expect "a failing command writes no stamp" "no stamp" env NUM_CORES=5 sh -c \
  'scripts/stage.sh handoff false; test -f "$STAGE_BUILD/stamps/handoff" && echo stamp || echo no stamp'
scripts/stage.sh handoff true > /dev/null
expect "an earlier stage clears the later stamps" "later cleared" sh -c \
  'scripts/stage.sh final-gds true >/dev/null; test -f "$STAGE_BUILD/stamps/handoff" && echo kept || echo later cleared'
expect "each stage has its own key" "4" sh -c \
  'for s in layout closure final-gds handoff; do scripts/stage.sh --key $s; done | sort -u | wc -l'

echo "stage reuse: $failures failed"
test "$failures" = 0
