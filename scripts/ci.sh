#!/usr/bin/env bash
# Runs every CI step, the independent ones side by side, and ends on a pass/fail count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
rm -rf "$log_dir/tile_views"

# STEPS
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$log_dir/$name.status"
  else
    echo "fail $((SECONDS - start))" > "$log_dir/$name.status"
  fi
}

# One job at a time: with four, a mutant's bench once failed to start (prlimit: Text file busy),
# a race between the command's own jobs that fails the step.
signoff_function() {
  signoff run signoff/neva_mac.toml -j 1 --only "$SIGNOFF_FUNCTION_CHECKS" --out build/signoff/neva_mac.function
}

signoff_tile_lock() {
  signoff run signoff/mac_tile.toml -j 2 --only lock,design --out build/signoff/mac_tile.function
}

tile_flow() {
  make ci-tile
}

tile_early() {
  signoff run signoff/mac_tile.toml -j 4 --early build/tile/ci/placed.odb --out build/signoff/mac_tile.early
}

top_synth() {
  make ci-top-synth
}

# The top's early run reads views of the tile written from the CI tile's placed database.
tile_views() {
  make tile-abstract TILE_VIEW_SOURCE=3_place TILE_VIEW_DB="$PWD/build/tile/ci/placed.odb" TILE_VIEWS="$PWD/build/ci/tile_views"
}

top_early() {
  signoff run signoff/neva_mac.toml -j 4 -D tile_views=build/ci/tile_views --early build/top/ci/results/asap7/neva_mac/base/1_2_yosys.v --out build/signoff/neva_mac.early
}

SIGNOFF_FUNCTION_CHECKS=${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}

# GROUPS
( step signoff_function signoff_function ) &
# The own checks' bad inputs that CI can build: the RTL patch and the CI tile database.
checks_fail_once() {
  make checks-fail-once CHECKS_FAULT_NAMES="reset-xcheck slvt-share" CHECKS_TILE_DB=build/tile/ci/placed.odb
}

(
  step top_synth top_synth
  step tile_flow tile_flow && step tile_views tile_views
  step tile_early tile_early
  step top_early top_early
  step checks_fail_once checks_fail_once
) &
step signoff_tile_lock signoff_tile_lock
step tile_sim make tile-sim
step reset_xcheck make reset-xcheck
wait

# SUMMARY
passed=0
failed=0
for name in signoff_function signoff_tile_lock tile_sim reset_xcheck top_synth tile_flow tile_views tile_early top_early checks_fail_once; do
  if [ ! -f "$log_dir/$name.status" ]; then
    echo "FAIL  $name (not run)"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds < "$log_dir/$name.status"
  if [ "$verdict" = pass ]; then
    printf 'PASS  %-20s %5d s\n' "$name" "$seconds"
    passed=$((passed + 1))
  else
    printf 'FAIL  %-20s %5d s  see %s\n' "$name" "$seconds" "$log_dir/$name.log"
    tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
for name in signoff_function signoff_tile_lock tile_early top_early; do
  verdict=$(grep -h '^SIGNOFF' "$log_dir/$name.log" 2>/dev/null | tail -1)
  echo "verdict $name: ${verdict:-none}"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
