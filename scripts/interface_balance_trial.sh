#!/bin/bash
# Interface clock balancing trial, on copies of both routed levels
# Usage: scripts/interface_balance_trial.sh TRIAL_DIR
#
# Copies build/tdi_partition and build/marapi_tdi into TRIAL_DIR and runs there, as the
# build would with the balancing switched on:
#   1. the partition's closure ECO with BALANCE_PORTS=1 (scripts/clock_balance_partition.tcl)
#   2. the port registers' arrivals and each port's latency on its extraction
#   3. the partition's views, one corner a session
#   4. the top again from synthesis on those views, and its closure ECO with
#      BALANCE_INTERFACE=1 (scripts/clock_balance_top.tcl) in the first round
#   5. scripts/interface_skew.sh on the two ECOs' slow extractions
# Timing figures are the ECOs' own (extracted as sign-off extracts); flat timing needs
# sign-off's outputs and is not run here. The build itself is left as it is. Hours;
# FLOW_THREADS sets the threads (default 4).

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
trial=$1
if [ -z "$trial" ]; then
  echo "usage: $0 TRIAL_DIR"
  exit 2
fi
for level in tdi_partition marapi_tdi; do
  if [ ! -e "$root/build/$level/eco.done" ]; then
    echo "balance: build/$level has not been through its closure ECO"
    echo "BALANCE FAIL"
    exit 1
  fi
done
mkdir -p "$trial"
trial=$(cd "$trial" && pwd)
threads=${FLOW_THREADS:-4}
log=$trial/trial.log
: > "$log"
fail() {
  echo "balance: $1 (see $log)"
  echo "BALANCE FAIL"
  exit 1
}

# Copies of both levels, with the final links pointed into the copies
for level in tdi_partition marapi_tdi; do
  rm -rf "${trial:?}/$level"
  cp -a "$root/build/$level" "$trial/$level" || fail "copy of build/$level"
  for link in "$trial/$level"/*.odb "$trial/$level"/*.gds "$trial/$level"/*.v; do
    [ -L "$link" ] || continue
    ln -sfn "$(readlink "$link" | sed -e "s|^$root/build/|$trial/|" -e "s|^$(readlink -f "$root/build")/|$trial/|")" "$link"
  done
done

part_results=$trial/tdi_partition/results/ihp-sg13g2/tdi_partition/eco
top_results=$trial/marapi_tdi/results/ihp-sg13g2/marapi_tdi/eco

# 1. The partition's ECO with its port registers balanced
BALANCE_PORTS=1 make -C "$root" --no-print-directory partition-eco FLOW_BUILD="$trial" FLOW_THREADS=$threads \
  >> "$log" 2>&1 || fail "the partition's ECO failed"
grep "^balance:" "$trial/tdi_partition/eco.log"

# 2. Its port registers and port latencies on the ECO's slow extraction
make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/tdi_partition/config.mk" \
  WORK_HOME="$trial/tdi_partition" NUM_CORES=$threads DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
  FLOW_VARIANT=eco run RUN_SCRIPT="$root/scripts/clock_balance_partition.tcl" RUN_LOG_NAME_STEM=balance_measure \
  BALANCE_MEASURE=6_final.odb BALANCE_SPEF="$part_results/eco_eco_slow.spef" \
  BALANCE_LATENCY_OUT="$trial/tdi_partition/port_latency.txt" PROJECT_ROOT="$root" \
  > "$trial/measure.log" 2>&1 || fail "the partition's measurement failed"
grep "^balance:" "$trial/measure.log"

# 3 and 4. Views, then the top on them, balanced in its ECO's first round
make -C "$root" --no-print-directory partition-abstract FLOW_BUILD="$trial" FLOW_THREADS=$threads \
  >> "$log" 2>&1 || fail "the partition's views failed"
BALANCE_INTERFACE=1 BALANCE_LATENCY="$trial/tdi_partition/port_latency.txt" \
  make -C "$root" --no-print-directory top-eco FLOW_BUILD="$trial" FLOW_THREADS=$threads \
  >> "$log" 2>&1 || fail "the top failed"
grep -h "^balance:" "$trial/marapi_tdi"/eco_1.log
grep -h "^eco: eco " "$trial/marapi_tdi"/eco_extract_eco.log

# 5. Skew on both ECOs' slow extractions
status=0
BUILD_DIR="$trial/interface_skew" SKEW_TOP_ODB="$trial/marapi_tdi/6_final.odb" SKEW_PART_ODB="$trial/tdi_partition/6_final.odb" \
  SKEW_TOP_SPEF="$top_results/eco_eco_slow.spef" SKEW_PART_SPEF="$part_results/eco_eco_slow.spef" \
  "$root/scripts/interface_skew.sh" > "$trial/interface_skew.log" 2>&1 || status=1
grep -E "^skew: .*(clock pin|largest)|^SKEW" "$trial/interface_skew.log"
grep -q "^SKEW " "$trial/interface_skew.log" || fail "the skew measurement did not end"
if [ $status -ne 0 ]; then
  echo "BALANCE DONE, skew target missed"
  exit 1
fi
echo "BALANCE DONE"
