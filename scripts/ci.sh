#!/bin/bash
# the landing test; every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-4}
levels="slc_data slc_tag slc_top"
status=0
failed=""

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    status=1
    failed="$failed $name"
  fi
}

# function checks of the sign-off command at every level
for level in $levels; do
  step "function-$level" signoff run signoff/$level.toml --only lock,design,bench --out build/ci/function-$level
done

# the flow at full size, partitions side by side, then their views and the top
step "place-partitions" make -j2 slc_data-place slc_tag-place THREADS=$threads
step "views" make -j2 slc_data-views slc_tag-views THREADS=$threads
step "place-top" make slc_top-place THREADS=$((2 * threads))

# flow figures against the pending list, and floorplan and scan targets
for level in $levels; do
  step "gate-$level" python3 scripts/gate.py $level build/$level/gate.json signoff/pending
  step "floorplan-$level" make $level-check
done

# constraints and taps on each placed layout
for level in $levels; do
  step "early-$level" signoff run signoff/$level.toml --early build/$level/placed.def --out build/ci/early-$level
done

# equivalence of each level's last netlist with its RTL
for level in $levels; do
  step "equiv-$level" make $level-equiv THREADS=$threads
done

if [ $status -ne 0 ]; then
  echo "CI FAIL:$failed"
else
  echo "CI PASS"
fi
exit $status
