#!/usr/bin/env bash
# Runs every check of a landing: sign-off's function and early checks at both levels, the tile flow
# through placement with its floorplan check, and the project's own checks with their fail-once cases.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# CHECK RUNNER
# A step passes when its command exits 0 and, where given, its log holds the expected line.
step() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1 && { [ -z "$expect" ] || grep -Eq "$expect" "$log"; }; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# A step that must fail: the own check shown failing once on a bad input.
step_fails() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log
  if "$@" >"$log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: the check passed on a bad input, see $log"
  elif grep -Eq "$expect" "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name (failed as it must)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: no '$expect' in $log"
  fi
}

# FUNCTION
step tile-function "^SIGNOFF (PASS|OPEN|PARTIAL)" \
  signoff run signoff/cgra_tile.toml --only lock,design,bench,mutants,coverage --out $out/signoff_tile_function
step top-function "^SIGNOFF (PASS|OPEN|PARTIAL)" \
  signoff run signoff/cgra_top.toml --only lock,design,bench,mutants,coverage --out $out/signoff_top_function

# FOUR-STATE RESET CHECK
step xcheck "^XCHECK PASS" make xcheck
step_fails xcheck-no-reset "XCHECK FAIL" make xcheck XCHECK_ARGS=+skip_reset

# TILE FLOW THROUGH PLACEMENT
step tile-place "" make ci-flow
step floorplan-fault "failed on the faulty database, as it must" make check-floorplan-fault CHECK_DB=build/cgra_tile/4_place.odb

# EARLY SIGN-OFF
step tile-early "^SIGNOFF (PASS|OPEN|PARTIAL)" \
  signoff run signoff/cgra_tile.toml --early build/cgra_tile/4_place.odb --out $out/signoff_tile_early
step top-synth "" make LEVEL=cgra_top synth
step top-early "^SIGNOFF (PASS|OPEN|PARTIAL)" \
  signoff run signoff/cgra_top.toml --early build/cgra_top/1_synth.v --out $out/signoff_top_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
