#!/usr/bin/env bash
# ============================================================================
# signoff.sh    Sign-off runs and project checks of both levels
# ============================================================================
#
#   flow/signoff.sh tile      the tile's sign-off run, and the checks that read
#                             only the tile and the RTL
#   flow/signoff.sh array     the array's sign-off run, and the checks on the
#                             routed array, side by side
#   flow/signoff.sh summary   one line a step; exit 1 if any step failed
#   flow/signoff.sh           all three, one after the other
#
# Every step runs even when an earlier one fails, so that one pass shows all
# misses. The tile's phase must end before the array's, because the array's
# levels check reads the tile's verdict. The tile's phase can run while the
# array is built (make signoff does so). Each step writes its log, exit code
# and last verdict line under build/signoff_logs; the summary reads them, and
# a step with no exit code file counts as failed.
set -u
cd "$(dirname "$0")/.."

phase=${1:-all}
logs=build/signoff_logs
mkdir -p "$logs"

# Thread counts are pinned. The tile's run shares the machine with the
# array's build (four threads, eight in detailed route).
tile_threads=${SIGNOFF_TILE_THREADS:-4}
array_threads=${SIGNOFF_ARRAY_THREADS:-8}

# SIGNOFF_FLAGS=--release applies the release bars in both levels' runs.
flags=${SIGNOFF_FLAGS:-}

# step ORDER NAME COMMAND...
step() {
  local order=$1 name=$2
  shift 2
  local base="$logs/$order"
  rm -f "$base.code" "$base.log"
  echo "$name" >"$base.name"
  echo "=== start $name: $*"
  "$@" >"$base.log" 2>&1
  local code=$?
  echo "$code" >"$base.code"
  echo "=== end   $name: exit $code ($(date -u +%H:%M:%S))"
}

# Steps of one phase. The ORDER keys fix the summary's order.
tile_steps=(10 11 12 13)
array_steps=(20 21 22 23 24)

tile_phase() {
  step 10 "signoff eca_tile" signoff run signoff/eca_tile.toml -j "$tile_threads" $flags &
  {
    step 11 "scan chains, tile" make --no-print-directory scan-check-tile
    step 12 "four-state reset" make --no-print-directory xcheck
    step 13 "latency bounds" make --no-print-directory latency-check
  } &
  wait
}

array_phase() {
  step 20 "signoff eca_array" signoff run signoff/eca_array.toml -j "$array_threads" $flags &
  {
    step 21 "flat timing" make --no-print-directory flat-timing
    step 22 "routed workload" make --no-print-directory workload-routed
  } &
  {
    step 23 "scan chains, array" make --no-print-directory scan-check-array
    step 24 "floorplan" make --no-print-directory check-floorplan
  } &
  wait
}

summary() {
  local failed=0 order name code verdict
  echo
  for order in "${tile_steps[@]}" "${array_steps[@]}"; do
    name=$(cat "$logs/$order.name" 2>/dev/null || echo "step $order (not run)")
    code=$(cat "$logs/$order.code" 2>/dev/null || echo none)
    verdict=$(grep -E '^(SIGNOFF [A-Z]+|PASS|FAIL)' "$logs/$order.log" 2>/dev/null | tail -n 1 | cut -c1-40)
    # OPEN exits 0 but is not signed off; a missing exit code is a failure
    if [ "$code" = 0 ] && [[ "$verdict" != "SIGNOFF OPEN"* ]] && [[ "$verdict" != "SIGNOFF PARTIAL"* ]]; then
      printf "pass %-20s exit %-4s %s\n" "$name" "$code" "$verdict"
    else
      printf "FAIL %-20s exit %-4s %s\n" "$name" "$code" "$verdict"
      failed=1
    fi
  done
  return $failed
}

case $phase in
  tile) tile_phase ;;
  array) array_phase ;;
  summary) summary ;;
  all)
    rm -f "$logs"/*.code "$logs"/*.name "$logs"/*.log
    tile_phase
    array_phase
    summary
    ;;
  *)
    echo "usage: flow/signoff.sh [tile|array|summary]" >&2
    exit 2
    ;;
esac
