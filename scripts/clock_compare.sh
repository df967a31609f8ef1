#!/bin/bash
# Clock arrival and skew of two layouts of the partition at SS and FF, and what moved between them:
# insertion delay, the spread of register arrivals, skew over timed pairs, the sinks that moved most and
# the clock nets whose load or coupling changed.
# Usage: clock_compare.sh BEFORE_DIR AFTER_DIR OUT_DIR [BEFORE_NAME AFTER_NAME]
# Each folder holds irl_pipe.def and irl_pipe.spef. Four sessions run side by side at two threads each.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
before=$1
after=$2
out=$3
before_name=${4:-before}
after_name=${5:-after}
sdc=${SDC:-$root/sdc/irl_pipe/func.sdc}
mkdir -p "$out"
rm -f "$out"/*.tsv "$out/clock_compare.rpt"

# ARRIVALS
pids=()
for side in before after; do
  dir=${!side}
  for corner in SS FF; do
    DEF=$dir/irl_pipe.def SPEF=$dir/irl_pipe.spef SDC=$sdc CORNER=$corner OUT=$out/${side}_$corner.tsv \
      openroad -no_init -no_splash -exit -threads 2 "$root/flow/clock_arrivals.tcl" > "$out/${side}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
if [ $status -ne 0 ]; then
  grep -h "^Error" "$out"/*.log >&2 || true
  echo "clock_compare: a timing session failed, see $out/*.log" >&2
  exit 1
fi

# COMPARISON
python3 "$here/clock_compare.py" --before "$out/before" --after "$out/after" --before-name "$before_name" --after-name "$after_name" \
  --coupling --report "$out/clock_compare.rpt"
