#!/bin/bash
# Four-state control output check

set -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
patch_file=$root/tests/cases/fourstate_bad.patch
bench=$root/tb/fourstate_tb.sv

fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

bad=0
case "$1" in
  "") ;;
  --bad) bad=1 ;;
  *) fail "unknown argument $1 (use --bad or nothing)" ;;
esac

for tool in iverilog vvp yosys python3 patch; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$bench" "$root/design.json" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing $file"
done

cd "$root" || fail "cannot enter $root"
if [ "$bad" -eq 1 ]; then
  build=$build/bad
fi
rm -rf "$build"
mkdir -p "$build" || fail "cannot create $build"

# Copy the RTL, with the deliberate fault for --bad
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list from design.json"
macros=$(python3 -c 'import json; print(" ".join(m for m in json.load(open("design.json"))["macros"] if m.startswith("RM_IHPSG13")))') ||
  fail "cannot read the macro list from design.json"
mkdir -p "$build/src"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
  mkdir -p "$build/src/$(dirname "$file")"
  cp "$file" "$build/src/$file"
done
if [ "$bad" -eq 1 ]; then
  [ -f "$patch_file" ] || fail "missing $patch_file"
  echo "fourstate: applying $(basename "$patch_file") to the copy of the RTL"
  patch -d "$build/src" -p1 < "$patch_file" > "$build/patch.log" 2>&1 || {
    cat "$build/patch.log"
    fail "the deliberate fault does not apply"
  }
fi
sources=""
for file in $files; do
  sources="$sources $build/src/$file"
done
models="-DFUNCTIONAL $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for name in $macros; do
  [ -f "$sram/$name.v" ] || fail "missing $sram/$name.v"
  models="$models $sram/$name.v"
done
models="$models $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# Try the RTL in Icarus as it stands
echo "fourstate: reading the RTL with iverilog -g2012"
design=""
if iverilog -g2012 -gsupported-assertions -o "$build/rtl.vvp" -s fourstate_tb \
    "$bench" $sources $models > "$build/rtl_build.log" 2>&1; then
  echo "fourstate: Icarus reads the RTL, simulating it directly"
  design=rtl
else
  # Icarus 13 rejects a variable index into a packed array inside a replication
  # (phase_generator, tap_fetch) and aborts on a struct field select of an indexed
  # packed array, so Yosys elaborates the RTL into generic cells that keep X and Z.
  echo "fourstate: Icarus cannot elaborate the RTL:"
  grep -v "sorry: ifnone\|sorry: constant selects" "$build/rtl_build.log" | grep -m 6 "error\|assert\|sorry"
  design=generic
fi

if [ "$design" = generic ]; then
  # Write port-only views of the macros and the clock gate
  python3 - "$build/stubs.v" "$cells/sg13g2_stdcell.v" sg13g2_slgcp_1 \
      $(for name in $macros; do echo "$sram/$name.v $name"; done) <<'EOF' || fail "cannot write the macro stubs"
import re
import sys

views = []
pairs = sys.argv[2:]
for path, name in zip(pairs[0::2], pairs[1::2]):
    text = open(path).read()
    found = re.search(r'^module\s+' + name + r'\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    if not found:
        sys.exit('no module %s in %s' % (name, path))
    ports = [line.strip() for line in found.group(2).splitlines() if re.match(r'\s*(input|output)\b', line)]
    views.append('module %s (%s);\n  %s\nendmodule\n' % (name, found.group(1).strip(), '\n  '.join(ports)))
open(sys.argv[1], 'w').write('\n'.join(views))
EOF

  echo "fourstate: elaborating the RTL with Yosys into $build/generic.v"
  if ! yosys -q -l "$build/yosys.log" -p "read_verilog -lib $build/stubs.v; \
      read_slang $sources --top marapi_tdi; hierarchy -top marapi_tdi; proc; bwmuxmap; opt_clean; \
      write_verilog -noattr $build/generic.v" > /dev/null 2>&1; then
    grep -m 10 -i "error" "$build/yosys.log"
    fail "Yosys cannot elaborate the RTL, see $build/yosys.log"
  fi

  echo "fourstate: building the testbench on the generic netlist"
  if ! iverilog -g2012 -gsupported-assertions -o "$build/generic.vvp" -s fourstate_tb \
      "$bench" "$build/generic.v" $models > "$build/build.log" 2>&1; then
    grep -v "sorry: ifnone" "$build/build.log" | head -20
    fail "build failed, see $build/build.log"
  fi
fi

# Run the bench
echo "fourstate: running"
timeout 300 vvp -n "$build/$design.vvp" > "$build/run.log" 2>&1
status=$?
grep "^fourstate" "$build/run.log"
asserts=$(grep -c "^ERROR:" "$build/run.log")
if [ "$asserts" -gt 0 ]; then
  echo "fourstate: $asserts RTL assertions failed (not judged here), first ones:"
  grep -m 5 -A 1 "^ERROR:" "$build/run.log"
fi
last=$(grep -E "^BENCH (PASS|FAIL)$" "$build/run.log" | tail -n 1)
if [ "$status" -eq 124 ]; then
  fail "timed out after 300 s"
fi
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "^BENCH FAIL" "$build/run.log"; then
  fail "unknown control outputs or an incomplete run (exit $status), see $build/run.log"
fi
echo "fourstate: every control output known from the 5th edge of its clock after release"
echo "FOURSTATE PASS"
