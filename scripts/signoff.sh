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

# the partitions first: the top's configuration reads their reports
for level in slc_data slc_tag slc_top; do
  signoff run signoff/$level.toml -j $threads $mode || status=1
done

# the ECO revision: the data partition's ECO layout, the top's GDS with it, then the partition before the top
if make slc_data-eco THREADS=4 && make slc_top-eco-gds; then
  for config in slc_data_eco slc_top_eco; do
    signoff run signoff/$config.toml -j $threads $mode || status=1
  done
else
  status=1
fi

make slc_data-def slc_tag-def slc_top-def THREADS=4 && make check || status=1
make checks || status=1
exit $status
