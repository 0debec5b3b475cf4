#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and keep its log
step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

# Judge a signoff report: the verdict line must be PASS, OPEN or PARTIAL
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# Function of both levels on the RTL
signoff_step port-function signoff/rua_port.toml --only lock,design,bench,mutants -j 4 --out build/ci/so_port
signoff_step top-function signoff/rua_top.toml --only lock,design,bench,mutants -j 4 --out build/ci/so_top

# Partition through global placement
step port-place make place DESIGN=rua_port

# Constraints of every level before routing
signoff_step port-early signoff/rua_port.toml --early build/rua_port/placed.odb -j 4 --out build/ci/so_port_early
step top-synth make synth DESIGN=rua_top
signoff_step top-early signoff/rua_top.toml --early build/rua_top/synth.v -j 4 --out build/ci/so_top_early

# Floorplan and scan targets, and the same check on a planted fault
step port-floorplan-targets make check-floorplan DESIGN=rua_port
step port-floorplan-planted bash -c '
  out=$(openroad -python -no_init -no_splash -exit tests/check_floorplan.py rua_port build/rua_port/placed.odb \
    --settings flow/rua_port.mk --plant cell_in_keepout 2>&1)
  status=$?
  echo "$out"
  [ $status -ne 0 ] && grep -q "FAIL  keep-out.*no cell inside (1 found" <<<"$out"'

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
