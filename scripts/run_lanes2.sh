#!/bin/bash
# Short bench run with two resampler lanes

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lanes2}
run=${TEST:-workload}
jobs=${JOBS:-3}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

cd "$root" || exit 1
mkdir -p "$build" || exit 1

# Read the source lists from the design description
design=$(python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(d["files"]))
print(" ".join(d["bench"]["files"]))
print(" ".join(m for m in d["macros"] if m.startswith("RM_IHPSG13")))
') || { echo "lanes2: cannot read design.json"; echo "LANES2 FAIL"; exit 1; }
rtl=$(sed -n 1p <<< "$design")
bench=$(sed -n 2p <<< "$design")
macros=""
for name in $(sed -n 3p <<< "$design"); do
  macros="$macros $sram/$name.v"
done

# Build with the two-lane setting
echo "lanes2: building the testbench with TDI_LANES2 in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
    +define+TDI_LANES2 --Mdir "$build" --top-module marapi_tdi_tb -o tb \
    $bench $rtl $macros \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$build/build.log" 2>&1; then
  grep -m 20 "%Error" "$build/build.log"
  echo "lanes2: build failed, see $build/build.log"
  echo "LANES2 FAIL"
  exit 1
fi

# Run and judge by the bench's own last line
echo "lanes2: running +test=$run"
timeout 300 "$build/tb" "+test=$run" +period_ns=8.474 | tee "$build/$run.log"
status=$?
last=$(grep -v '^- ' "$build/$run.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/$run.log"; then
  echo "lanes2: +test=$run failed with two resampler lanes (exit $status)"
  echo "LANES2 FAIL"
  exit 1
fi
echo "lanes2: +test=$run passed with two resampler lanes"
echo "LANES2 PASS"
