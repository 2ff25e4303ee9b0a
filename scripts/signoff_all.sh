#!/usr/bin/env bash
# Whole sign-off from a clean checkout: both levels to GDS, the sign-off command on each at 115 MHz
# and at 133 MHz, the project's own checks at both grades, then the hand-off views. Every step
# runs, and the summary line counts them.
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Background steps
# The strict antenna deck runs on one core for up to 40 minutes a level, so it starts as soon as a
# level's GDS exists. The sign-off runs themselves go one at a time: the DRC decks of one top's run
# take most of the machine's memory (in a run of the ECO's sign-off beside the partition's, the
# kernel stopped five of its KLayout processes for want of memory). Each background step is
# collected by name.
checks=build/extras/checks
background=()

start() {
  local name=$1
  local target=$2
  local threads=${3:-1}
  mkdir -p "$checks"
  echo "=== $name (started in the background)"
  ( start=$SECONDS
    make --no-print-directory THREADS="$threads" "$target" > "$checks/$target.out" 2>&1
    echo "$? $((SECONDS - start))" > "$checks/$target.status" ) &
  background+=("$name:$target:$!")
}

# collect [TARGET ...] waits for the named background steps, or for all that are left.
collect() {
  local entry name target pid status seconds left=()
  for entry in "${background[@]}"; do
    IFS=: read -r name target pid <<< "$entry"
    if [ "$#" -gt 0 ] && [[ " $* " != *" $target "* ]]; then
      left+=("$entry")
      continue
    fi
    wait "$pid"
    echo "=== $name"
    grep -v '^make' "$checks/$target.out" | tail -n 3
    if read -r status seconds < "$checks/$target.status" && [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "--- $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL (${seconds:-?} s)"
    fi
  done
  background=("${left[@]}")
}

# Partition to GDS and its sign-off at both grades
step "cep_part to GDS" make --no-print-directory THREADS="$THREADS" route-part
start "strict antenna deck, partition" antenna-strict-part
step "cep_part sign-off, 115 MHz" make --no-print-directory THREADS="$THREADS" signoff-part
step "cep_part sign-off, 133 MHz" make --no-print-directory THREADS="$THREADS" signoff-part-133

# Top on the routed partition's views, to GDS, and its sign-off at both grades
step "cep_top to GDS" make --no-print-directory THREADS="$THREADS" route-top
start "strict antenna deck, top" antenna-strict-top
step "cep_top sign-off, 115 MHz" make --no-print-directory THREADS="$THREADS" signoff-top
step "cep_top sign-off, 133 MHz" make --no-print-directory THREADS="$THREADS" signoff-top-133

# The project's own checks
step "scan shift, both levels" make --no-print-directory THREADS="$THREADS" scan-shift-part scan-shift-top
step "reset check, RTL and routed netlists" make --no-print-directory THREADS="$THREADS" xcheck xcheck-layout
step "own checks, 115 MHz" make --no-print-directory THREADS="$THREADS" own-checks-quick
step "own checks, 133 MHz" make --no-print-directory THREADS="$THREADS" own-checks-133
step "mutants of the 1.1 lines" make --no-print-directory THREADS="$THREADS" mutants-1-1
step "timing by class of path, both grades" make --no-print-directory THREADS="$THREADS" timing-classes timing-classes-133
collect

# Hand-off views, with the SDC of each grade, the spare-cell lists and the comparison with release 1.2
step "hand-off views" make --no-print-directory THREADS="$THREADS" handoff

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
