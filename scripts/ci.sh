#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
MUTANTS=${MUTANTS:-1}
OUT=build/ci
mkdir -p "$OUT"

steps=()
verdicts=()
failed=0

# Each step logs to build/ci/NAME.log, and a failure fails the run but not the
# steps after it, so that one landing shows every broken step.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" 2>&1 | tee "$OUT/$name.log"; then
    verdicts+=("PASS $name ($((SECONDS - start)) s)")
  else
    verdicts+=("FAIL $name ($((SECONDS - start)) s)")
    failed=$((failed + 1))
  fi
  steps+=("$name")
}

# FUNCTION
for level in tsu tsu_bank; do
  step "$level-function" signoff run "signoff/$level.toml" --only lock,design,bench \
    -j "$THREADS" --out "$OUT/$level.function"
done

# COVERAGE
# On at every landing since the RTL freeze
for level in tsu tsu_bank; do
  step "$level-coverage" signoff run "signoff/$level.toml" --only coverage \
    -j "$THREADS" --out "$OUT/$level.coverage"
done

# On at every landing since the bench passes
if [[ $MUTANTS == 1 ]]; then
  for level in tsu tsu_bank; do
    step "$level-mutants" signoff run "signoff/$level.toml" --only mutants \
      -j "$THREADS" --out "$OUT/$level.mutants"
  done
fi

# CHAIN RUN
# The bench with its tap in every copy: each bus reaches every copy of its
# chain in the stated cycle.
step chain-run make NUM_THREADS="$THREADS" chain-run

# PARTITION THROUGH PLACEMENT
# Global placement fails on an unconstrained endpoint, an SDC name that
# matches nothing, an illegal macro or an unconnected supply pin. The
# floorplan check then places the partition in detail and holds it to the
# floorplan and scan targets.
step tsu_bank-global-place make NUM_THREADS="$THREADS" gpl-bank
step tsu_bank-floorplan make NUM_THREADS="$THREADS" check-floorplan

# EARLY SIGN-OFF
step tsu_bank-early signoff run signoff/tsu_bank.toml --early build/tsu_bank/placed.odb \
  -j "$THREADS" --out "$OUT/tsu_bank.early"
step tsu-synthesis make NUM_THREADS="$THREADS" synth-top
step tsu-early signoff run signoff/tsu.toml --early build/tsu/synth.v \
  -j "$THREADS" --out "$OUT/tsu.early"

# SUMMARY
echo "=== summary"
printf '%s\n' "${verdicts[@]}"
echo "ci: $((${#steps[@]} - failed)) passed, $failed failed"
[[ $failed == 0 ]]
