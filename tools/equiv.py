#!/usr/bin/env python3
"""Equivalence job of one netlist against the RTL."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Libraries and scan ports from the level's setup
def level_settings(level):
    script = (
        "source flow/lib/libraries.tcl\n"
        f"source flow/{level}/setup.tcl\n"
        "set files $liberty_files(SS)\n"
        "foreach macro $level_macros { if {$macro ni $hardened_blocks} { lappend files $macro_liberty($macro) } }\n"
        "puts \"$scan_out_port $scan_enable_port\"\n"
        "puts [join $files \\n]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    lines = result.stdout.split("\n")
    scan_output, scan_enable = lines[0].split()
    return scan_output, scan_enable, [line for line in lines[1:] if line]


def drop_ports(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Turn each dropped output into a wire, unless the netlist declares that wire already
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", re.M)
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(r"\1wire\2", text, count=1)
    return text


def write_job(path, level, netlist_name, libraries, scan_enable, budget, threads):
    quoted = ", ".join(f"'{library}'" for library in libraries)
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        f"  - ['inputs/{netlist_name}', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        f"constants: {{{scan_enable}: 0}}",
        "hints: ['inputs/synth_stages']",
        f"budget_wall_s: {budget}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--pass", dest="pass_file", required=True)
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    # Work in the real folder, with every input one folder below it
    build = os.path.realpath(os.path.dirname(args.netlist))
    netlist_name = os.path.basename(args.netlist)
    work = os.path.join(build, "equiv", os.path.splitext(netlist_name)[0])
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    print(f"equiv: {args.level} {netlist_name} against the RTL, in {work}", flush=True)

    # Copy the reference, the hints and the netlist without its scan outputs
    # The scan outputs are driven only by the chains, and the scan shift simulation compares them.
    scan_output, scan_enable, libraries = level_settings(args.level)
    for name in ("reference.v", "reference.v.boxes"):
        shutil.copy(os.path.join(build, name), inputs)
    shutil.copytree(os.path.join(build, "synth_stages"), os.path.join(inputs, "synth_stages"))
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(inputs, netlist_name), "w") as handle:
        handle.write(drop_ports(text, args.level, [scan_output]))

    threads = os.environ.get("THREADS", "4")
    write_job(os.path.join(work, "job.yaml"), args.level, netlist_name,
              libraries, scan_enable, args.budget, threads)

    # Prove
    command = args.run.split() + ["job.yaml"]
    with open(os.path.join(work, "run.log"), "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(work, "run.log")) as log:
        tail = log.read().splitlines()[-12:]
    print("\n".join(tail))
    if status != 0:
        print(f"equiv: {args.level} {netlist_name} FAILED with exit {status}, log in {work}/run.log")
        return 1
    with open(args.pass_file, "w") as handle:
        handle.write("\n".join(tail) + "\n")
    print(f"equiv: {args.level} {netlist_name} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
