#!/bin/bash
# Power grid current density of one level

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

factor=1
if [ "$1" = "--bad" ]; then
  factor=50
  shift
  if [[ "$1" =~ ^[0-9.]+$ ]]; then
    factor=$1
    shift
  fi
fi
level=$1
if [ "$level" != marapi_tdi ] && [ "$level" != tdi_partition ]; then
  echo "usage: $0 [--bad [FACTOR]] marapi_tdi|tdi_partition"
  echo "CURRENT FAIL"
  exit 1
fi

odb=${DENSITY_ODB:-build/$level/6_final.odb}
ir=${DENSITY_IR_DIR:-build/signoff/$level/ir}
lef=${DENSITY_TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
out=${BUILD_DIR:-build/current_density}/$level
mkdir -p "$out"

# Check the inputs
if [ ! -s "$odb" ]; then
  echo "density: missing routed database $odb (build the level first)"
  echo "CURRENT FAIL"
  exit 1
fi
if [ ! -s "$lef" ]; then
  echo "density: missing technology LEF $lef"
  echo "CURRENT FAIL"
  exit 1
fi
shopt -s nullglob
files=("$ir"/*.current.csv)
if [ ${#files[@]} -eq 0 ]; then
  echo "density: no current files in $ir (run the sign-off ir check of $level first)"
  echo "CURRENT FAIL"
  exit 1
fi

# Pair each supply net with its file, scaled in a copy for the failing case
currents=""
for file in "${files[@]}"; do
  net=$(basename "$file" .current.csv)
  if [ "$factor" != 1 ]; then
    echo "density: scaling $net currents by $factor"
    awk -F, -v OFS=, -v factor="$factor" 'NR == 1 { print; next } { $7 = $7 * factor; print }' "$file" > "$out/$net.scaled.csv" || exit 1
    file=$out/$net.scaled.csv
  fi
  currents="$currents $net $file"
done

# Rate every piece of the grid against the kit's limits
echo "density: $level, database $odb"
log=$out/current_density.log
env DENSITY_ODB="$odb" DENSITY_TECH_LEF="$lef" DENSITY_CURRENTS="$currents" \
  timeout 1800 openroad -exit -no_init scripts/current_density.tcl 2>&1 | tee "$log" | grep -E "^density:|^layer |^[A-Za-z0-9]+ +[0-9]+\.[0-9]{3} "
result=$?
if [ $result -ne 0 ] || ! grep -q "^CURRENT PASS" "$log"; then
  echo "density: failed, see $log"
  echo "CURRENT FAIL"
  exit 1
fi
echo "CURRENT PASS"
