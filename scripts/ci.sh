#!/usr/bin/env bash
# Landing checks of the PNT block, in order; one line a step, logs in build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${THREADS:-8}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
routed=1

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS %-14s %5d s\n" "$name" $((SECONDS - start))
    return 0
  fi
  failed=$((failed + 1))
  printf "FAIL %-14s %5d s  see %s\n" "$name" $((SECONDS - start)) "$logs/$name.log"
  return 1
}

# Steps that read the routed layout would start the flow again after a failed route.
after_route() {
  local name=$1
  shift
  if [ "$routed" = 1 ]; then
    step "$name" "$@"
  else
    failed=$((failed + 1))
    printf "FAIL %-14s     - s  not run: the flow did not route\n" "$name"
  fi
}

step model make model-test
step function signoff run signoff/pnt_saturation.toml -j "$cores" --only lock,design,bench,mutants,coverage --out "$logs/function"
step route make route THREADS="$cores" || routed=0
after_route check-route make check-route THREADS="$cores"
after_route equiv make equiv THREADS="$cores"
after_route early signoff run signoff/pnt_saturation.toml -j "$cores" --early build/pnt/3_place.def --out "$logs/early"
after_route check-floorplan make check-floorplan THREADS="$cores"
after_route check-targets make check-targets THREADS="$cores"
after_route scan-flush make scan-flush THREADS="$cores"
after_route reset-x make reset-x THREADS="$cores"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
