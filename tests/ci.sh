#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and keep its log and status
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "0 $((SECONDS - start))" >"$out/$name.status"
  else
    echo "1 $((SECONDS - start))" >"$out/$name.status"
  fi
}

# Report a finished step
report() {
  local name=$1
  local status seconds
  read -r status seconds <"$out/$name.status"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "== $name: pass ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($seconds s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Run a step in the foreground
step() {
  echo "-- $1"
  run_step "$@"
  report "$1"
}

# Accept a signoff verdict of PASS, OPEN or PARTIAL only
signoff_ok() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Start both levels' function checks beside the partition's flow. Bound the top's to 24 GB, so that
# a mutant proof that outgrows it stops on its own, since the kernel's OOM killer could pick the
# placement or the top's synthesis.
echo "-- top-function, in the background"
(
  ulimit -v 25165824
  run_step top-function signoff_ok signoff/rua_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/so_top
) &
top_function=$!
echo "-- port-function, in the background"
run_step port-function signoff_ok signoff/rua_port.toml --only lock,design,bench,coverage,mutants -j 4 \
  --out build/ci/so_port &
port_function=$!

# Take the partition through placement and scan stitching, and write its placed views
step port-place make place stitch abstract-placed DESIGN=rua_port THREADS=4

# Synthesize the top on the placed partition's views while the partition's checks run
echo "-- top-synth, in the background"
run_step top-synth make synth DESIGN=rua_top THREADS=4 &
top_synth=$!

# Hold the placed partition to the floorplan and scan targets, and see the check fail on a planted fault
step port-floorplan-targets make check-floorplan DESIGN=rua_port
step port-floorplan-planted bash -c '
  out=$(openroad -python -no_init -no_splash -exit tests/check_floorplan.py rua_port build/rua_port/placed.odb \
    --settings flow/rua_port.mk --plant cell_in_keepout 2>&1)
  status=$?
  echo "$out"
  [ $status -ne 0 ] && grep -q "FAIL  keep-out.*no cell inside (1 found" <<<"$out"'

# Judge the partition's constraints before routing
step port-early signoff_ok signoff/rua_port.toml --early build/rua_port/placed.odb -j 4 --out build/ci/so_port_early

# Collect the background steps, then judge the top's synthesized netlist
wait "$port_function"
report port-function
wait "$top_function"
report top-function
wait "$top_synth"
report top-synth
step top-early signoff_ok signoff/rua_top.toml --early build/rua_top/synth.v -j 4 --out build/ci/so_top_early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
