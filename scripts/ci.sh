#!/bin/bash
# the landing test; every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

# the layouts repeat exactly only at a fixed thread count, which make signoff uses too
threads=4
levels="slc_data slc_tag slc_top"
status=0
failed=""
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    status=1
    failed="$failed $name"
  fi
}

# function checks of the sign-off command at every level, mutants and, since RTL freeze, coverage included,
# beside the flow
declare -A function_pid
for level in $levels; do
  signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 2 --out build/ci/function-$level \
    > build/ci/function-$level.log 2>&1 &
  function_pid[$level]=$!
done

# the flow at full size through detailed routing, partitions side by side, then their views and the top
step "layout-partitions" make -j2 slc_data-final slc_tag-final THREADS=$threads
step "views" make -j2 slc_data-views slc_tag-views THREADS=$threads
step "layout-top" make slc_top-final THREADS=$threads

# flow figures against the pending list, and floorplan and scan targets; the placed DEF and the gate
# figures of the last stage are written first
for level in $levels; do
  step "figures-$level" make $level-def THREADS=$threads
  step "gate-$level" python3 scripts/gate.py $level build/$level/gate.json signoff/pending
  step "floorplan-$level" make $level-check
done

# constraints and taps on each routed layout
for level in $levels; do
  step "early-$level" signoff run signoff/$level.toml --early build/$level/final.def --out build/ci/early-$level
done

# equivalence of each level's last netlist with its RTL
for level in $levels; do
  step "equiv-$level" make $level-equiv THREADS=$threads
done

for level in $levels; do
  echo "== function-$level"
  if ! wait ${function_pid[$level]}; then
    status=1
    failed="$failed function-$level"
  fi
  tail -n 25 build/ci/function-$level.log
done

if [ $status -ne 0 ]; then
  echo "CI FAIL:$failed"
else
  echo "CI PASS"
fi
exit $status
