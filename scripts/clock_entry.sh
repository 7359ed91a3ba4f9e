#!/bin/bash
# Clock entry of one partition: alone, through its view, and flat

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

instance=${1:-u_partition_2}
port=${2:-drift_offset[5]}
out=${BUILD_DIR:-build/clock_entry}
mkdir -p "$out"

corner=slow_1p08V_125C
top_odb=build/marapi_tdi/6_final.odb
part_odb=build/tdi_partition/6_final.odb
top_spef=build/signoff/marapi_tdi/parasitics/$corner.spef
part_spef=build/signoff/tdi_partition/parasitics/$corner.spef
view=build/tdi_partition/abstract/tdi_partition_slow.lib

# Check the inputs
for file in "$top_odb" "$part_odb" "$top_spef" "$part_spef" "$view"; do
  if [ ! -s "$file" ]; then
    echo "entry: missing $file (build and sign off both levels first)"
    echo "ENTRY FAIL"
    exit 1
  fi
done

# Read the platform's slow corner views, as sign-off does
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
libs="$platform/sg13g2_stdcell_$corner.lib"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  if [ -s "$platform/${macro}_$corner.lib" ]; then
    libs="$libs $platform/${macro}_$corner.lib"
  else
    libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib"
  fi
done

# Write both netlists
for level in marapi_tdi tdi_partition; do
  odb=$top_odb
  [ $level = tdi_partition ] && odb=$part_odb
  echo "entry: writing the $level netlist"
  env SKEW_PHASE=prepare SKEW_LIBS="$libs" SKEW_ODB="$odb" SKEW_NETLIST="$out/$level.v" \
    timeout 1800 openroad -exit -no_init scripts/interface_skew.tcl > "$out/$level.prepare.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$level.v" ]; then
    echo "entry: could not write the $level netlist, see $out/$level.prepare.log"
    echo "ENTRY FAIL"
    exit 1
  fi
done

# Time the entry each way, one session each
status=0
for way in alone view flat; do
  viewlib=""
  [ $way = view ] && viewlib=$view
  echo "entry: $way"
  env ENTRY_WAY=$way ENTRY_INSTANCE=$instance ENTRY_PORT="$port" ENTRY_LIBS="$libs $viewlib" \
    ENTRY_TOP_NETLIST=$out/marapi_tdi.v ENTRY_PART_NETLIST=$out/tdi_partition.v \
    ENTRY_TOP_SPEF=$top_spef ENTRY_PART_SPEF=$part_spef ENTRY_VIEW=$view \
    timeout 1800 sta -no_init -exit scripts/clock_entry.tcl > "$out/$way.log" 2>&1
  if [ $? -ne 0 ] || ! grep -q "^entry: clock pin" "$out/$way.log"; then
    echo "entry: the $way session failed, see $out/$way.log"
    status=1
  fi
  grep "^entry:" "$out/$way.log"
done
[ $status -eq 0 ] && echo "ENTRY DONE" || echo "ENTRY FAIL"
exit $status
