#!/bin/bash
# every level from a clean checkout to GDS, one whole sign-off run at a time, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
status=0

# a release run holds every level to its recorded figures in runs/signoff.csv
mode=""
if [ "${RELEASE:-0}" = 1 ]; then
  mode="--release"
fi

# the layouts repeat exactly only at one thread count, the landing test's four
make -j2 slc_data-final slc_tag-final THREADS=4 || exit 1
make -j2 slc_data-views slc_tag-views THREADS=4 || exit 1
make slc_top-final THREADS=4 || exit 1

# the ECO revision's layouts: the data partition's ECO stage on its routed base, and the top's GDS with it
eco_built=1
make slc_data-eco THREADS=4 && make slc_top-eco-gds || eco_built=0

# the partitions of both revisions first, side by side, since the tops' configurations read their reports. Three
# partition runs fit in memory together (9 GB at most each, run r20), and a top run needs the machine alone.
partition_threads=$(( (threads + 7) / 3 ))
signoff run signoff/slc_data.toml -j $partition_threads $mode > build/signoff_slc_data.log 2>&1 &
data_pid=$!
signoff run signoff/slc_tag.toml -j $partition_threads $mode > build/signoff_slc_tag.log 2>&1 &
tag_pid=$!
if [ $eco_built = 1 ]; then
  signoff run signoff/slc_data_eco.toml -j $partition_threads $mode > build/signoff_slc_data_eco.log 2>&1 &
  eco_pid=$!
fi
wait $data_pid || status=1
wait $tag_pid || status=1
tail -n 3 build/signoff_slc_data.log build/signoff_slc_tag.log
if [ $eco_built = 1 ]; then
  wait $eco_pid || status=1
  tail -n 3 build/signoff_slc_data_eco.log
else
  status=1
fi
signoff run signoff/slc_top.toml -j $threads $mode || status=1
if [ $eco_built = 1 ]; then
  signoff run signoff/slc_top_eco.toml -j $threads $mode || status=1
fi

# the threshold share of every final layout, once both revisions are laid out
make slvt || status=1

make slc_data-def slc_tag-def slc_top-def THREADS=4 && make check || status=1
make checks || status=1
exit $status
