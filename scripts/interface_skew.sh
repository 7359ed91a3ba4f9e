#!/bin/bash
# Clock skew between the top's and the partitions' interface registers

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

out=${BUILD_DIR:-build/interface_skew}
bad=""
if [ "$1" = "--bad" ]; then
  bad=${2:-u_partition_1}
  out=$out/bad
fi
mkdir -p "$out"

corner=slow_1p08V_125C
top_odb=${SKEW_TOP_ODB:-build/marapi_tdi/6_final.odb}
part_odb=${SKEW_PART_ODB:-build/tdi_partition/6_final.odb}
top_spef=${SKEW_TOP_SPEF:-build/signoff/marapi_tdi/parasitics/$corner.spef}
part_spef=${SKEW_PART_SPEF:-build/signoff/tdi_partition/parasitics/$corner.spef}
# A level without an extraction is estimated from placement, or with SKEW_ESTIMATE_FROM=
# global_routing from the global routes of a database after global routing
estimate_from=${SKEW_ESTIMATE_FROM:-placement}

# Check the databases
for file in "$top_odb" "$part_odb"; do
  if [ ! -s "$file" ]; then
    echo "skew: missing database $file (build both levels first)"
    echo "SKEW FAIL"
    exit 1
  fi
done

# Read the slow corner views: the flow's platform copies where it has them, as the flow and
# sign-off read them, since the kit's cell Liberty differs from the platform's copy
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2/lib
if [ ! -s "$platform/sg13g2_stdcell_$corner.lib" ]; then
  echo "skew: missing $platform/sg13g2_stdcell_$corner.lib"
  echo "SKEW FAIL"
  exit 1
fi
libs="$platform/sg13g2_stdcell_$corner.lib"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  if [ -s "$platform/${macro}_$corner.lib" ]; then
    libs="$libs $platform/${macro}_$corner.lib"
  else
    libs="$libs $lib/sg13g2_sram/lib/${macro}_$corner.lib"
  fi
done

# Write each level's netlist, and estimate the wires of a level without an extraction
for level in marapi_tdi tdi_partition; do
  if [ $level = marapi_tdi ]; then
    odb=$top_odb
    spef=$top_spef
  else
    odb=$part_odb
    spef=$part_spef
  fi
  estimate=""
  if [ ! -s "$spef" ]; then
    echo "skew: no extraction $spef, estimating $level's wires from $estimate_from with the platform's layer RC"
    estimate=$out/$level.estimated.spef
  fi
  echo "skew: writing the $level netlist from $odb"
  env SKEW_PHASE=prepare SKEW_LIBS="$libs" SKEW_ODB="$odb" SKEW_NETLIST="$out/$level.v" \
    ${estimate:+SKEW_ESTIMATE=$estimate} SKEW_ESTIMATE_FROM=$estimate_from SKEW_SET_RC="$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl" \
    timeout 1800 openroad -exit -no_init scripts/interface_skew.tcl > "$out/$level.prepare.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/$level.v" ]; then
    echo "skew: could not write the $level netlist, see $out/$level.prepare.log"
    echo "SKEW FAIL"
    exit 1
  fi
  if [ -n "$estimate" ]; then
    spef=$estimate
  fi
  if [ $level = marapi_tdi ]; then
    top_spef=$spef
  else
    part_spef=$spef
  fi
done

# Compare the clock arrivals in one flat session
log=$out/interface_skew.log
env SKEW_PHASE=report SKEW_LIBS="$libs" SKEW_TOP_NETLIST="$out/marapi_tdi.v" SKEW_PART_NETLIST="$out/tdi_partition.v" \
  SKEW_TOP_SPEF="$top_spef" SKEW_PART_SPEF="$part_spef" SKEW_SDC=constraints/marapi_tdi.sdc \
  ${bad:+SKEW_BAD_INSTANCE=$bad SKEW_BAD_SDF=$out/clock_delay.sdf} \
  timeout 1800 sta -no_init -exit scripts/interface_skew.tcl 2>&1 | tee "$log" | grep -E "^skew:"
if [ $? -ne 0 ] || ! grep -q "^SKEW PASS" "$log"; then
  echo "skew: failed, see $log"
  echo "SKEW FAIL"
  exit 1
fi
echo "SKEW PASS"
