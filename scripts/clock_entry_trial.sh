#!/bin/bash
# Clock entry trial, judged at global routing
# Usage: scripts/clock_entry_trial.sh [FLOW_BUILD]

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=$(cd "${1:-build}" && pwd) || exit 1
threads=${FLOW_THREADS:-4}
log=$build/clock_entry_trial.log
: > "$log"
fail() {
  echo "entry: $1 (see $log)"
  echo "ENTRY FAIL"
  exit 1
}
for level in tdi_partition marapi_tdi; do
  [ -e "$build/$level/place.done" ] || fail "$build/$level is not placed"
done

flow() {
  make -C "$root" --no-print-directory CLOCK_ENTRY=1 FLOW_BUILD="$build" FLOW_THREADS=$threads \
    PARTITION_VIEW_SOURCE=4_cts "$@" >> "$log" 2>&1
}
slack() {
  grep -E "^(worst slack|tns)" "$build/$1/logs/ihp-sg13g2/$1/base/4_1_cts.log" | tr '\n' ' '
  echo
}

# Partition: root buffer, balanced port registers, views from the tree
echo "entry: tdi_partition clock tree"
flow partition-cts || fail "the partition's tree failed"
grep -h "^clock_entry:\|^balance: .*port registers" "$build/tdi_partition/logs/ihp-sg13g2/tdi_partition/base/4_1_cts.log"
echo "entry: tdi_partition after the tree: $(slack tdi_partition)"
echo "entry: tdi_partition views from the tree"
flow partition-abstract || fail "the partition's views failed"
grep -h "^balance: latency" "$build/tdi_partition/view_slow.log"
echo "entry: tdi_partition global routing"
flow partition-global-route || fail "the partition's global routing failed"

# Top: synthesis on the new views, the H-tree, the tree builder's branch and its matching
echo "entry: marapi_tdi to the clock tree"
flow top-cts || fail "the top's tree failed"
grep -h "^clock_tree:\|^clock_entry:\|^clock_report:\|^balance: .*top interface\|^balance: partition clock pins" \
  "$build/marapi_tdi/logs/ihp-sg13g2/marapi_tdi/base/4_1_cts.log"
echo "entry: marapi_tdi after the tree: $(slack marapi_tdi)"
echo "entry: marapi_tdi global routing"
flow top-global-route || fail "the top's global routing failed"

# Skew on both levels at global routing
status=0
for source in placement global_routing; do
  echo "entry: interface skew, wires estimated from $source"
  BUILD_DIR="$build/clock_entry_skew/$source" SKEW_ESTIMATE_FROM=$source SKEW_TOP_SPEF=none SKEW_PART_SPEF=none \
    SKEW_TOP_ODB="$build/marapi_tdi/results/ihp-sg13g2/marapi_tdi/base/5_1_grt.odb" \
    SKEW_PART_ODB="$build/tdi_partition/results/ihp-sg13g2/tdi_partition/base/5_1_grt.odb" \
    scripts/interface_skew.sh > "$build/clock_entry_skew_$source.log" 2>&1 || status=1
  grep -E "^skew: .*(clock pin|largest)|^SKEW" "$build/clock_entry_skew_$source.log"
done
[ $status -eq 0 ] && echo "ENTRY DONE" || echo "ENTRY DONE, skew target missed"
exit $status
