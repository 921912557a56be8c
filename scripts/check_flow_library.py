#!/usr/bin/env python3
# Flow library check

import argparse
import glob
import os
import re
import sys

# Files that serve every level
LIBRARY_FILES = ["Makefile", "flow/*.mk", "flow/lib/*", "flow/stages/*", "tools/*"]

# A value of a level's setup that names a design or kit object, such as a macro, a cell or a port
IDENTIFIER = re.compile(r"^[A-Za-z][A-Za-z0-9]*(?:_[A-Za-z0-9]+)+$")
SETTING = re.compile(r"^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.+?)\s*$")


def level_values(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SETTING.match(line)
            if not match:
                continue
            for word in re.findall(r"[A-Za-z0-9_]+", match.group(2).strip("{}")):
                if len(word) >= 5 and IDENTIFIER.match(word):
                    values.setdefault(word, f"{os.path.basename(os.path.dirname(path))} setup.tcl:{number}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    setups = sorted(glob.glob(os.path.join(args.root, "flow", "*", "setup.tcl")))
    levels = [os.path.basename(os.path.dirname(path)) for path in setups]
    if not levels:
        print(f"flow-library: FAIL, no level setup under {args.root}/flow")
        return 1
    print(f"flow-library: levels {' '.join(levels)}")

    # Collect what must stay in the levels' own files
    forbidden = {level: "level name" for level in levels}
    for path in setups:
        for word, origin in level_values(path).items():
            forbidden.setdefault(word, f"value of {origin}")
    pattern = re.compile(r"(?<![A-Za-z0-9_])(" + "|".join(map(re.escape, sorted(forbidden))) + r")(?![A-Za-z0-9_])")

    # Read every library file
    files = []
    for entry in LIBRARY_FILES:
        files += [path for path in sorted(glob.glob(os.path.join(args.root, entry))) if os.path.isfile(path)]
    if not files:
        print("flow-library: FAIL, no library files found")
        return 1
    failures = 0
    for path in files:
        try:
            with open(path, encoding="utf-8") as handle:
                lines = handle.readlines()
        except UnicodeDecodeError:
            print(f"flow-library: FAIL, {path} is not text")
            failures += 1
            continue
        for number, line in enumerate(lines, 1):
            for match in pattern.finditer(line):
                word = match.group(1)
                print(f"flow-library: FAIL, {os.path.relpath(path, args.root)}:{number} names {word} ({forbidden[word]})")
                failures += 1
    print(f"flow-library: {len(files)} files, {len(forbidden)} level names and values, {failures} found")
    print("flow-library: PASS" if failures == 0 else "flow-library: FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
