#!/bin/bash
# Scan shift through every chain of a placed netlist

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-$root/build}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

fail() {
  echo "scan_shift: $1"
  echo "SCANSHIFT FAIL"
  exit 1
}

level=""
bad=0
for arg in "$@"; do
  case "$arg" in
    tdi_partition|marapi_tdi) level=$arg ;;
    --bad) bad=1 ;;
    *) fail "unknown argument $arg (use tdi_partition or marapi_tdi, and --bad)" ;;
  esac
done
[ -n "$level" ] || fail "give the level: tdi_partition or marapi_tdi"

build=${BUILD_DIR:-$root/build/scan_shift}/$level
if [ "$bad" -eq 1 ]; then
  build=$build.bad
fi
partition_db=${PARTITION_DB:-$flow_build/tdi_partition/3_place.odb}
top_db=${TOP_DB:-$flow_build/marapi_tdi/3_place.odb}

for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$root/scripts/scan_chains.py" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -f "$partition_db" ] || fail "no placed partition database $partition_db (run make partition-place)"
if [ "$level" = marapi_tdi ]; then
  [ -f "$top_db" ] || fail "no placed top database $top_db (run make top-place)"
fi
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# Write the placed netlists
write_netlist() {
  echo "scan_shift: writing $2 from $1"
  echo "read_db $1
write_verilog $2" > "$build/write_$3.tcl"
  timeout 600 openroad -exit -no_init -no_splash -threads 1 "$build/write_$3.tcl" > "$build/write_$3.log" 2>&1 &&
    [ -s "$2" ] || { tail -5 "$build/write_$3.log"; fail "cannot write the netlist from $1"; }
}
write_netlist "$partition_db" "$build/tdi_partition.v" tdi_partition
if [ "$level" = marapi_tdi ]; then
  write_netlist "$top_db" "$build/marapi_tdi.v" marapi_tdi
fi

# Chains of each level, grouped by clock
partition_chains='{"clk": [0, 1, 2, 3]}'
top_chains='{"clk": [16, 17, 18], "met_clk": [19], "partition": [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15]}'
if [ "$level" = tdi_partition ]; then
  chains=$partition_chains
  trace_args=()
  break_chain=0
else
  chains=$top_chains
  trace_args=(--block "$build/tdi_partition.v" --block-chains "$partition_chains")
  break_chain=16
fi
netlist=$build/$level.v

# Break one chain for --bad
if [ "$bad" -eq 1 ]; then
  echo "scan_shift: breaking chain $break_chain in a copy of the netlist"
  python3 "$root/scripts/scan_chains.py" --netlist "$netlist" --top "$level" --chains "{\"clk\": [$break_chain]}" \
    --break-into "$build/${level}_broken.v" || fail "cannot break chain $break_chain"
  netlist=$build/${level}_broken.v
fi

# Follow every chain from scan_in through SCD and Q to scan_out
echo "scan_shift: tracing the chains of $level"
python3 "$root/scripts/scan_chains.py" --netlist "$netlist" --top "$level" --chains "$chains" \
  "${trace_args[@]}" --bench "$build/scan_shift_tb.v" --result "$build/chains.json" | tee "$build/trace.log"
trace_status=$?
[ -s "$build/scan_shift_tb.v" ] || fail "the chains could not be traced, see $build/trace.log"

# Give every flop's Q a 1 ns delay in a copy of the cell models
# The clock gates add a zero-delay step to the clock, so a gated flop would
# otherwise take its neighbour's new value in the same edge.
sed -e 's/buf (Q, int_fwire_IQ);/buf #1 (Q, int_fwire_IQ);/' \
    -e 's/buf (Q_N, int_fwire_IQN);/buf #1 (Q_N, int_fwire_IQN);/' \
    "$cells/sg13g2_stdcell.v" > "$build/cells.v" || fail "cannot copy the cell models"
grep -q 'buf #1 (Q, int_fwire_IQ)' "$build/cells.v" || fail "the cell models have no Q buffer to delay"

# Build and shift
netlists="$netlist"
if [ "$level" = marapi_tdi ]; then
  netlists="$netlist $build/tdi_partition.v"
fi
models="$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for name in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  [ -f "$sram/$name.v" ] || fail "missing $sram/$name.v"
  models="$models $sram/$name.v"
done
echo "scan_shift: building the shift bench"
if ! iverilog -g2012 -DFUNCTIONAL -o "$build/shift.vvp" -s scan_shift_tb "$build/scan_shift_tb.v" $netlists \
    $models "$cells/sg13g2_udp.v" "$build/cells.v" > "$build/build.log" 2>&1; then
  grep -v "sorry: ifnone" "$build/build.log" | head -20
  fail "build failed, see $build/build.log"
fi
echo "scan_shift: shifting with test_mode and scan_en high, clocks at 50 ns"
start=$SECONDS
timeout 1800 vvp -n "$build/shift.vvp" > "$build/shift.log" 2>&1
status=$?
grep "^scan_shift" "$build/shift.log"
echo "scan_shift: simulation took $((SECONDS - start)) s"
[ "$status" -ne 124 ] || fail "the simulation timed out"
if [ "$status" -ne 0 ] || ! grep -q "^SHIFT PASS" "$build/shift.log"; then
  fail "the pattern did not come out of every chain after its length (exit $status), see $build/shift.log"
fi
if [ "$trace_status" -ne 0 ]; then
  fail "the netlist's chains are broken or unbalanced, see $build/trace.log"
fi
echo "scan_shift: every chain of $level shifts its pattern through its traced length"
echo "SCANSHIFT PASS"
