#!/bin/bash
# Release unchanged check

set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root" || exit 1

bad=0
if [ "$1" = "--bad" ]; then
  bad=1
  shift
fi
ref=${1:-e8d3330}
build=$(realpath -m "${BUILD_DIR:-build/release_unchanged}")
[ $bad = 1 ] && build=$build/bad
release_build=${RELEASE_BUILD:-}
fake=$build/flow
targets="partition-eco top-eco partition-abstract top-abstract views eco-source partition-dark-eco
  partition-dark-views top-dark-eco eco-top-abstract eco-views fourstate"
hashes="tdi_partition/hash/synth tdi_partition/hash/floorplan tdi_partition/hash/place tdi_partition/hash/cts
  tdi_partition/hash/route tdi_partition/hash/eco marapi_tdi/hash/synth marapi_tdi/hash/floorplan
  marapi_tdi/hash/place marapi_tdi/hash/cts marapi_tdi/hash/route marapi_tdi/hash/eco eco/hash/source
  eco/flow/tdi_partition/hash/synth eco/flow/tdi_partition/hash/dark eco/flow/marapi_tdi/hash/dark"
failed=0

say() { echo "release_unchanged: $*"; }
miss() { say "$*"; failed=1; }
stop() { say "$*"; echo "RELEASE UNCHANGED FAIL"; exit 1; }

# Clone the reference
rm -rf "$build/reference" "$build/work" "$build/compare"
mkdir -p "$build/compare" || stop "cannot make $build"
git clone -q --no-checkout "$root" "$build/reference" &&
  git -C "$build/reference" checkout -q --detach "$ref" || stop "cannot check out $ref"
say "reference $ref ($(git -C "$build/reference" rev-parse --short HEAD))"

# Clone HEAD and lay the working tree over it, untracked files included
git clone -q "$root" "$build/work" && git -C "$build/work" checkout -q --detach "$(git rev-parse HEAD)" ||
  stop "cannot clone $root"
git ls-files -z --cached --others --exclude-standard | tar --null --ignore-failed-read -T - -cf - 2>/dev/null |
  tar -C "$build/work" -xf - || stop "cannot copy the working tree"
git ls-files -z --deleted | (cd "$build/work" && xargs -0 -r rm -f --)
say "working tree at $(git rev-parse --short HEAD), with its $(git status --porcelain | wc -l) uncommitted files:"
git status --porcelain | sed 's/^/  /'

# Plant the failing case: one number in the copy's partition settings
if [ $bad = 1 ]; then
  sed -i 's/^export ABC_CLOCK_PERIOD_IN_PS = 8474$/export ABC_CLOCK_PERIOD_IN_PS = 8475/' \
    "$build/work/flow/tdi_partition/config.mk"
  grep -q 'ABC_CLOCK_PERIOD_IN_PS = 8475' "$build/work/flow/tdi_partition/config.mk" ||
    stop "the bad case's change did not apply"
  say "bad case: ABC_CLOCK_PERIOD_IN_PS 8474 -> 8475 in the copy's flow/tdi_partition/config.mk"
fi
git -C "$build/work" add -A || stop "cannot index the copy"

# Copy each clone and patch the copy, as the ECO's copy rule does
for side in reference work; do
  clone=$build/$side
  mkdir -p "$clone/build/eco/src"
  git -C "$clone" ls-files -z | tar -C "$clone" --null -T - -cf - | tar -C "$clone/build/eco/src" -xf - ||
    stop "cannot copy $side for the ECO"
  for patch in "$clone"/eco/*.patch; do
    patch -d "$clone/build/eco/src" -p1 -F0 -N --batch --no-backup-if-mismatch -i "$patch" > /dev/null ||
      stop "$(basename "$patch") does not apply to $side"
  done
  if grep -q -- "--set-aside" "$clone/eco/eco.mk"; then
    python3 "$clone/scripts/eco_designs.py" --set-aside --copy "$clone/build/eco/src" > /dev/null ||
      stop "the copy's runs cannot be set aside in $side"
  fi
  ln -s ../.. "$clone/build/eco/src/build"
done

# List the commands of the release's targets and of each step of make signoff
# The step status label is the commit, so it is set alike on both sides.
for side in reference work; do
  cd "$build/$side" || stop "no clone $side"
  here=$(pwd -P)
  out=$build/compare/$side
  mkdir -p "$out"
  make -s --no-print-directory --eval 'release-steps: ; @echo $(SIGNOFF_STEPS)' release-steps > "$out.steps" ||
    stop "cannot read the steps of make signoff in $side"
  make -s --no-print-directory --eval 'release-makefiles: ; @echo $(MAKEFILE_LIST)' release-makefiles |
    tr ' ' '\n' | grep . > "$out.makefiles" || stop "cannot read the makefiles of $side"
  for target in $targets $(sed 's/[^ ]*/step-&/g' "$out.steps"); do
    make -n -B FLOW_BUILD="$fake" STEP_COMMIT=release "$target" > "$out/$target.raw" 2>&1 ||
      { cat "$out/$target.raw"; stop "make -n $target failed in $side"; }
  done

  # Add the environment that the makefiles give every recipe
  env -u OLDPWD make -s --no-print-directory FLOW_BUILD="$fake" STEP_COMMIT=release \
    --eval 'release-environment: ; @env | sort' release-environment > "$out/environment.raw" ||
    stop "cannot read the recipes' environment in $side"

  # Set the ECO source hash's list aside: it names every tracked file, judged one by one below
  for raw in "$out"/*.raw; do
    sed -e "s|$here|ROOT|g" -e '/build\/eco\/hash\/source/ s/sha256sum [^|]*|/sha256sum (every tracked file) |/' \
      "$raw" > "${raw%.raw}" && rm "$raw"
  done
  say "$side: commands of $(ls "$out" | grep -vc environment) targets and steps listed, and the recipes' environment"
done
cd "$build/compare" || stop "no compare folder"

# Compare the command lists
# Runs of blanks count as one, as the shell splits words on them.
for file in $( (ls reference; ls work) | sort -u); do
  if ! diff -q -b "reference/$file" "work/$file" > /dev/null 2>&1; then
    miss "commands differ: $file"
    diff -b -U0 "reference/$file" "work/$file" 2>&1 | grep '^[-+][^-+]' | cut -c1-200 | head -6
  fi
done
if ! diff -q <(tr ' ' '\n' < reference.steps | sort) <(tr ' ' '\n' < work.steps | sort) > /dev/null; then
  miss "the steps of make signoff differ"
elif ! cmp -s reference.steps work.steps; then
  say "the steps of make signoff are listed in another order, which is only make's start order"
fi
[ $failed = 0 ] && say "commands: $(ls reference | grep -vc environment) targets and steps, and the environment, identical"

# Compute the stage hashes in each clone's own build folder
# The top's synthesis hash takes in the partition's views, and its closure ECO's hash the
# partition's port latency table: those of the released build where it is given, or else
# the same stand-ins on both sides.
for side in reference work; do
  cd "$build/$side" || stop "no clone $side"
  here=$(pwd -P)
  mkdir -p build/tdi_partition
  if [ -n "$release_build" ]; then
    ln -s "$release_build/tdi_partition/abstract" build/tdi_partition/abstract
    ln -s "$release_build/tdi_partition/port_latency" build/tdi_partition/port_latency
  else
    mkdir -p build/tdi_partition/abstract build/tdi_partition/port_latency
    echo stand-in | tee build/tdi_partition/abstract/tdi_partition.lef build/tdi_partition/abstract/tdi_partition_slow.lib \
      > build/tdi_partition/port_latency/tdi_partition_port_latency.txt
  fi
  list=$(for hash in $hashes; do echo "$here/build/$hash"; done | grep -v /eco/flow/tdi_partition/hash/synth)
  copy_hash() {
    (cd build/eco/src && env -u PROJECT_ROOT -u TDI_PARTITION_RTL -u TDI_TOP_RTL make --no-print-directory "$@" \
      FLOW_BUILD="$here/build/eco/flow" "$here/build/eco/flow/tdi_partition/hash/synth")
  }

  # Never let a hash target start a stage
  { make -n --no-print-directory FLOW_BUILD="$here/build" PARTITION_VIEWS_READY=1 $list; copy_hash -n; } 2>&1 |
    grep -v sha256sum > "$build/compare/$side.hash_dry.log"
  if grep -q . "$build/compare/$side.hash_dry.log"; then
    head -5 "$build/compare/$side.hash_dry.log" | cut -c1-200
    stop "the hash targets of $side would run more than hashes"
  fi
  { make -s --no-print-directory FLOW_BUILD="$here/build" PARTITION_VIEWS_READY=1 $list && copy_hash -s; } > "$build/compare/$side.hash.log" 2>&1 ||
    { cat "$build/compare/$side.hash.log"; stop "hash targets failed in $side"; }
  if grep -q . "$build/compare/$side.hash.log"; then
    cat "$build/compare/$side.hash.log"
    stop "an input of a stage hash is missing in $side"
  fi
done
cd "$build" || stop "no build folder"

# Compare the stage hashes
# The ECO's source hash takes in every tracked file, so any commit changes it; it only makes
# the copy again, whose files the list below judges one by one.
same=0
for hash in $hashes; do
  if cmp -s "reference/build/$hash" "work/build/$hash"; then
    same=$((same + 1))
  elif [ "$hash" = eco/hash/source ]; then
    say "eco/hash/source differs, since it takes in every tracked file"
  else
    miss "hash differs: $hash"
  fi
done
say "stage hashes: $same of $(echo $hashes | wc -w) identical"

# Compare with the released build's hash files
if [ -n "$release_build" ]; then
  for side in reference work; do
    same=0
    for hash in $hashes; do
      if cmp -s "$release_build/$hash" "$side/build/$hash"; then
        same=$((same + 1))
      elif [ "$hash" != eco/hash/source ]; then
        miss "$side: hash differs from the released build's: $hash"
      fi
    done
    say "$side: $same of $(echo $hashes | wc -w) stage hashes equal those of $release_build"
  done
fi

# Class the files that differ by whether the released build reads them
git -C reference ls-files > compare/reference.files
git -C work ls-files > compare/work.files
python3 - "$build" <<'EOF' || failed=1
import os, re, sys

build = sys.argv[1]
compare = f"{build}/compare"
files = {side: set(open(f"{compare}/{side}.files").read().split()) for side in ("reference", "work")}
every = files["reference"] | files["work"]
folders = {os.path.dirname(path) for path in every}
commands = "".join(open(os.path.join(folder, name)).read()
                   for folder in (f"{compare}/reference", f"{compare}/work")
                   for name in os.listdir(folder))
makefiles = {os.path.relpath(path, f"{build}/{side}") if path.startswith("/") else path
             for side in ("reference", "work") for path in open(f"{compare}/{side}.makefiles").read().split()}
hashed = {name for line in commands.splitlines() if "sha256sum ROOT" in line
          for name in re.findall(r"ROOT/(?:build/eco/src/)?(\S+)", line)}
# The released levels are those that the release's own commands sign off. A derivative's
# level is named after a released one, with a tag such as _lanes2.
released = set(re.findall(r"signoff/(\w+)\.toml", commands))
derived = {path[8:-5] for path in every if re.fullmatch(r"signoff/[^/.]+\.toml", path)} - released
tags = tuple({name[len(base):] for name in derived for base in released if name.startswith(base + "_")})

exact = set()

def normal(path, text):
    """A file's content as the released build uses it."""
    # A shell default stands for its value where no released command sets the variable
    text = re.sub(r"\$\{(\w+):-([^}]*)\}",
                  lambda match: match.group(0) if match.group(1) + "=" in commands else match.group(2), text)
    # A shell branch that the default switches off, with its comment, is never taken
    text = re.sub(r'(?:#[^\n]*\n)*if \[ "0" = 1 \]; then\n.*?\nfi\n\n?', "", text, flags=re.S)
    # Pending rows of levels that the reference does not sign off are not read by its runs,
    # nor are the rows of a derivative's own checks, whose keys end in its tag. A run reads a
    # row's key and whether its reason is a tool's, and the rest of the reason is the record.
    if path.endswith("pending"):
        text = "".join(line.split(" ")[0] + (" tool:" if " tool:" in line else "") + "\n"
                       for line in text.splitlines(True)
                       if (":" not in line.split(" ")[0] and not line.split(" ")[0].endswith(tags))
                       or line.split(":")[0] in released or "*" in line.split(":")[0])
    # So are the run table's rows of such levels
    if path == "runs/signoff.csv":
        text = "".join(line for line in text.splitlines(True)
                       if line.startswith("name,") or line.split(",")[0] in released)
    return text

def named(text):
    """Repository files that a text names, by path or by folder."""
    found = set()
    for word in re.findall(r"[\w./-]+", text):
        token = re.sub(r"^(.*(ROOT|root|build/eco/src)/|/)", "", word).rstrip("/.")
        if token in every:
            found.add(token)
            exact.add(token)
        elif "/" in word and token in folders and token:
            found |= {path for path in every if path.startswith(token + "/")}
    return found

def read(side, path):
    try:
        return open(f"{build}/{side}/{path}", errors="replace").read()
    except (FileNotFoundError, IsADirectoryError):
        return None

# Follow what the own scripts and sign-off files name
# The flow's Tcl files are followed no further: its hash lists name each stage's inputs.
# The sign-off command also reads its pending lists and the run table.
document = re.compile(r".*\.(rst|md|png)$")
reads = named(commands) | {"signoff/pending", "tb/pending", "runs/signoff.csv"}
frontier = set(reads)
while frontier:
    found = set()
    for path in frontier:
        if not path.startswith(("flow/", "eco/")) and not document.match(path):
            for side in ("reference", "work"):
                found |= named(normal(path, read(side, path) or ""))
    frontier = found - reads
    reads |= frontier
open(f"{compare}/read", "w").write("".join(path + "\n" for path in sorted(reads)))

rows = []
unshown = 0
for path in sorted(every):
    old, new = read("reference", path), read("work", path)
    if old == new:
        continue
    kind = "new" if old is None else "removed" if new is None else "changed"
    if document.match(path):
        rows.append((kind, "document", path + (" (named by a released input)" if path in exact else "")))
    elif path not in reads and path not in makefiles:
        rows.append((kind, "not read", path))
    elif path in makefiles:
        rows.append((kind, "read", f"{path} (makefile: judged by the command lists)"))
    elif path in hashed:
        rows.append((kind, "read", f"{path} (stage input: judged by the stage hashes)"))
    elif old is None and path not in exact:
        rows.append((kind, "read", f"{path} (in a folder that a command names: judged by the commands and hashes)"))
    elif old is not None and new is not None and normal(path, old) == normal(path, new):
        rows.append((kind, "read", f"{path} (same for the release: content equal where it reads it)"))
    else:
        rows.append((kind, "read", f"{path} (NOT SHOWN UNCHANGED)"))
        unshown += 1
print(f"release_unchanged: {len(rows)} files differ; the released build reads "
      f"{sum(row[1] == 'read' for row in rows)} of them, of {len(reads | makefiles)} that it reads or names")
for kind, status, path in rows:
    print(f"  {kind:8} {status:9} {path}")
if unshown:
    print(f"release_unchanged: {unshown} files read by the released build differ")
sys.exit(1 if unshown else 0)
EOF

if [ $failed = 0 ]; then
  echo "RELEASE UNCHANGED PASS"
else
  echo "RELEASE UNCHANGED FAIL"
  exit 1
fi
