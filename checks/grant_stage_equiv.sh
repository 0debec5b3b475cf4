#!/bin/sh
# Grant stage equivalence
#
# Proves the write windows, the write arbiter and the bin state of one revision
# equal, cycle for cycle, to those of the working tree (Yosys equiv_struct,
# equiv_simple and equiv_induct). Registers are matched by name, and every other
# named wire is proved but the request wires, whose meaning changed. Clock gates
# pass the clock, since the proof reads registers without their clocks.
#
# Usage: checks/grant_stage_equiv.sh REVISION [WORK_DIR [PATCH]]
# A PATCH is applied to the working tree's copy, to see the proof fail on a planted fault.
set -eu

revision=$1
work=${2:-build/checks/grant_stage_equiv}
patch_file=${3:-}
cases=tests/cases/grant_stage
units="rua_pkg.sv rua_bin_map.sv rua_bin_state.sv rua_write_window.sv rua_write_arbiter.sv"

# Collect both revisions
rm -rf "$work"
mkdir -p "$work/before" "$work/after"
before=
after=
for unit in $units; do
  git show "$revision:rtl/$unit" > "$work/before/$unit"
  cp "rtl/$unit" "$work/after/$unit"
  before="$before $work/before/$unit"
  after="$after $work/after/$unit"
done
if [ -n "$patch_file" ]; then
  patch -s -d "$work/after" -p2 < "$patch_file"
  echo "grant-stage-equiv: working tree with $patch_file"
fi
echo "grant-stage-equiv: $revision against the working tree"

# Leave out the request wires, which carry the voided requests before and the
# staged ones after
for port in 0 1 2 3 4; do
  echo "gen_window[$port].u_window.request"
done > "$work/renamed.txt"
echo "u_write_arbiter.request" >> "$work/renamed.txt"

# Read, flatten and prove
cat > "$work/prove.ys" <<YOSYS
read_slang -D SYNTHESIS --top grant_cluster -I $cases $before $cases/clock_gate.sv $cases/cluster_before.sv
proc; flatten; opt_clean; rename grant_cluster gold
design -stash gold
read_slang -D SYNTHESIS --top grant_cluster -I $cases $after $cases/clock_gate.sv $cases/cluster_after.sv
proc; flatten; opt_clean; rename grant_cluster gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $work/renamed.txt gold gate equiv
hierarchy -top equiv
async2sync
equiv_struct
equiv_simple
equiv_status
equiv_induct
equiv_status -assert
YOSYS
if TMPDIR=/tmp yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1; then
  grep "Found .* \$equiv cells" "$work/prove.log" || true
  grep "Of those cells" "$work/prove.log" || true
  echo "grant-stage-equiv: PASS"
else
  grep -i "unproven\|error" "$work/prove.log" | head -20
  echo "grant-stage-equiv: FAIL (log $work/prove.log)"
  exit 1
fi
