#!/usr/bin/env python3
"""Clock tree paths that timing views state.

Usage: liberty_latency.py LIB... > clock_latency.txt
"""
import re
import sys


def clock_tree_paths(path):
    found = {}
    pin = None
    kind = None
    edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\("([^"]+)"\)', line)
            if match:
                pin, kind, edge = match.group(1), None, None
                continue
            match = re.match(r"\s*timing_type : (min|max)_clock_tree_path;", line)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"\s*cell_(rise|fall)\(scalar\)", line)
            if match:
                edge = match.group(1)
                continue
            match = re.match(r'\s*values\("([-0-9.]+)"\);', line)
            if match and kind and edge:
                found.setdefault(pin, {})[f"{kind} {edge}"] = float(match.group(1))
                edge = None
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: liberty_latency.py LIB...")
    columns = ["min rise", "min fall", "max rise", "max fall"]
    print("# Clock tree path of each timing view in ns, as its min_clock_tree_path and max_clock_tree_path")
    print(f"{'view':<22} {'clock':<8} " + " ".join(f"{name:>9}" for name in columns))
    for path in sys.argv[1:]:
        view = re.sub(r"\.lib$", "", path.split("/")[-1])
        for pin, values in sorted(clock_tree_paths(path).items()):
            cells = " ".join(f"{values[name]:9.3f}" if name in values else f"{'-':>9}" for name in columns)
            print(f"{view:<22} {pin:<8} {cells}")


if __name__ == "__main__":
    main()
