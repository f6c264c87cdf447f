#!/usr/bin/env bash
# Runs every check of a landing: sign-off's function checks and early checks at both levels, the tile flow through placement with its floorplan check, and the project's own
# checks with their fail-once cases.
set -u
cd "$(dirname "$0")/.."

out=build/ci
results=$out/results
mkdir -p "$out"
rm -rf "$results"
mkdir -p "$results"

# CHECK RUNNER
# A step passes when its command exits 0 and, where given, its log holds the expected line. Each step
# writes its verdict to a file of its own, so that steps can run in lanes side by side.
step() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1 && { [ -z "$expect" ] || grep -Eq "$expect" "$log"; }; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$results/$name"
  else
    { echo "FAIL  $name ($((SECONDS - start)) s), see $log"; tail -n 15 "$log" | sed 's/^/      /'; } | tee "$results/$name"
  fi
}

# A step that must fail: the own check shown failing once on a bad input.
step_fails() {
  local name=$1 expect=$2
  shift 2
  local log=$out/$name.log
  if "$@" >"$log" 2>&1; then
    echo "FAIL  $name: the check passed on a bad input, see $log" | tee "$results/$name"
  elif grep -Eq "$expect" "$log"; then
    echo "PASS  $name (failed as it must)" | tee "$results/$name"
  else
    echo "FAIL  $name: no '$expect' in $log" | tee "$results/$name"
  fi
}

# LANES
# The top's function check is the longest step, so it has eight cores to itself; the tile's function
# check and the flow steps share the rest.
top_lane() {
  step top-function "^SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/cgra_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $out/signoff_top_function
}

tile_lane() {
  step tile-function "^SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/cgra_tile.toml --only lock,design,bench,mutants,coverage -j 4 --out $out/signoff_tile_function
  step xcheck "^XCHECK PASS" make xcheck
  step_fails xcheck-no-reset "XCHECK FAIL" make xcheck XCHECK_ARGS=+skip_reset
}

# The tile flow through placement, and the early sign-off of both levels.
flow_lane() {
  step tile-place "" make ci-flow THREADS=3
  step floorplan-fault "failed on the faulty database, as it must" make check-floorplan-fault CHECK_DB=build/cgra_tile/4_place.odb
  step tile-early "^SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/cgra_tile.toml --early build/cgra_tile/4_place.odb -j 3 --out $out/signoff_tile_early
  step top-synth "" make LEVEL=cgra_top synth
  step top-early "^SIGNOFF (PASS|OPEN|PARTIAL)" \
    signoff run signoff/cgra_top.toml --early build/cgra_top/1_synth.v -j 3 --out $out/signoff_top_early
}

top_lane &
tile_lane &
flow_lane &
wait

# VERDICT
expected=(top-function tile-function xcheck xcheck-no-reset tile-place floorplan-fault tile-early top-synth top-early)
passed=0
failures=()
for name in "${expected[@]}"; do
  if [ -f "$results/$name" ] && head -n 1 "$results/$name" | grep -q '^PASS'; then
    passed=$((passed + 1))
  else
    failures+=("$name")
  fi
done
echo
if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
