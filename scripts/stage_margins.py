#!/usr/bin/env python3
"""Setup slack of each stage against the extracted slack after routing."""

import argparse
import os
import re
import sys

STAGES = [("place", "place", "place_setup_margin"),
          ("cts", "cts", "cts_setup_margin"),
          ("grt", "global_route", "grt_setup_margin")]
EXTRACTED = [("final", "finish"), ("route", "route")]


def progress(message):
    print(f"stage-margins: {message}", flush=True)


def setting(text, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.MULTILINE)
    return match.group(1) if match else None


def worst_setup(log_path, stage, corner):
    """Last worst setup slack that the stage log gives at the corner, in ps."""
    if not os.path.exists(log_path):
        return None
    value = None
    pattern = re.compile(rf"^TIMING {stage} {corner} setup_wns \S+ setup_tns \S+ worst_setup (\S+)")
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                value = float(match.group(1))
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="mrg_partition")
    parser.add_argument("--build", help="build folder of the level (build/LEVEL)")
    args = parser.parse_args()
    build = args.build or os.path.join("build", args.level)
    with open(os.path.join("flow", args.level, "setup.tcl")) as handle:
        settings = handle.read()
    corner = setting(settings, "slow_corner") or "SS"

    # Extracted slack of the routed design, from the finished one where it exists
    extracted = None
    for stage, log in EXTRACTED:
        extracted = worst_setup(os.path.join(build, f"{log}.log"), stage, corner)
        if extracted is not None:
            progress(f"extracted worst setup slack {extracted:.1f} ps after {stage}, {corner}")
            break
    if extracted is None:
        progress(f"FAIL: no extracted setup slack in {build}/finish.log or route.log")
        return 1

    # Each stage against its written margin
    failures = 0
    print(f"{'stage':8} {'worst setup ps':>15} {'difference':>11} {'margin':>7}")
    for stage, log, name in STAGES:
        margin = setting(settings, name)
        value = worst_setup(os.path.join(build, f"{log}.log"), stage, corner)
        if margin is None or value is None:
            progress(f"FAIL: {stage} has no {'margin ' + name if margin is None else 'setup slack in ' + log + '.log'}")
            failures += 1
            continue
        margin = float(margin)
        difference = value - extracted
        verdict = "PASS" if abs(difference) <= margin else "FAIL"
        failures += verdict == "FAIL"
        print(f"{stage:8} {value:15.1f} {difference:11.1f} {margin:7.0f}  {verdict}")

    progress("PASS" if failures == 0 else f"FAIL: {failures} stages")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
