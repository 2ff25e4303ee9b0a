#!/usr/bin/env bash
# Landing checks, in the order of their cost
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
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

# Reference model
step "reference model self-test" python3 model/cep_ref.py --self-test

# Background steps
# The sign-off command's bench runs are single-threaded and take most of CI, so they run side by
# side and are collected by name before the summary.
background=()

start() {
  local name=$1
  shift
  local log="$OUT/$(echo "$name" | tr ' ,.' '___').log"
  echo "=== $name (started in the background)"
  ( start=$SECONDS; "$@" > "$log" 2>&1; echo "$? $((SECONDS - start))" > "$log.status" ) &
  background+=("$name|$log|$!")
}

collect() {
  local entry name log pid status seconds
  for entry in "${background[@]}"; do
    IFS='|' read -r name log pid <<< "$entry"
    wait "$pid"
    echo "=== $name"
    cat "$log"
    if read -r status seconds < "$log.status" && [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "--- $name: pass ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name: FAIL (${seconds:-?} s)"
    fi
  done
  background=()
}

# Lock, design, benches and coverage at both levels, and mutants on the partition's fast bench
start "sign-off function, cep_part" \
  signoff run signoff/cep_part.toml --only lock,design,bench,coverage,mutants --out "$OUT/signoff/cep_part"
start "sign-off function, cep_top" \
  signoff run signoff/cep_top.toml --only lock,design,bench,coverage --out "$OUT/signoff/cep_top"

# The 133 MHz grade: its files against their sources, a drifted source that must stop the
# generator, and lock, design and bench of the grade's configurations (the benches at 7.5 ns)
step "133 MHz grade files" make --no-print-directory grade-check grade-bad
start "sign-off function, cep_part at 133 MHz" \
  signoff run signoff/cep_part_133.toml --only lock,design,bench --out "$OUT/signoff/cep_part_133"
start "sign-off function, cep_top at 133 MHz" \
  signoff run signoff/cep_top_133.toml --only lock,design,bench --out "$OUT/signoff/cep_top_133"
collect

# Mutants of the release 1.1 lines on the top testbench, and an unchanged line that must survive
step "mutants of the 1.1 lines" make --no-print-directory THREADS="$THREADS" mutants-1-1 mutants-1-1-bad

# Partition through placement, its checks, equivalence and early sign-off
step "partition flow and checks" make --no-print-directory THREADS="$THREADS" ci-part

# Top synthesis and early sign-off on its netlist
step "top synthesis and early sign-off" make --no-print-directory THREADS="$THREADS" early-top

# Reset clears behind the template SRAM's inputs, on the top's netlist and on a bad input
step "template reset check" make --no-print-directory THREADS="$THREADS" tpl-reset-check tpl-reset-check-bad

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
