#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODELS = {"fakeram_256x64": "sim/fakeram_256x64.v", "fakeregfile_32x46": "sim/fakeregfile_32x46.v"}
NETLIST_STAGES = ["final.v", "route.v", "place.v"]
PARTITIONS = ["u_partition_0", "u_partition_1", "u_partition_2", "u_partition_3"]
PARTITION_CHAINS = 8
TOP_CHAINS = 6
PATTERN_BITS = 64
CELL_SUFFIX = re.compile(r"^(.*_ASAP7_75t_)(R|L|SL)$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def say(text):
    print(f"scan-shift: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.ranges = {}
        self.instances = {}
        self.spans = {}
        self.driver = {}


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def expand_bits(expression, module):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand_bits(part, module))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return [f"const:{expression}"]
    name = plain(expression)
    if name in module.ranges and not name.endswith("]"):
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(plain(found.group(1)))
        module.ports = [plain(name) for name in found.group(2).split(",")]
        body = found.group(3)
        body_start = found.start(3)
        for statement in re.finditer(r"[^;]*;", body, re.S):
            source = statement.group(0).strip()
            declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*);$", source, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    name = plain(name)
                    if msb is not None:
                        module.ranges[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        module.direction[name] = kind
                        module.width[name] = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                continue
            assign = re.match(r"^assign\s+(.*?)\s*=\s*(.*);$", source, re.S)
            if assign:
                left = expand_bits(assign.group(1), module)
                right = expand_bits(assign.group(2), module)
                for target, origin in zip(left, right):
                    module.driver[target] = ("assign", origin)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", source, re.S)
            if not instance:
                continue
            cell, name, connections = instance.groups()
            pins = {}
            for connection in split_top_level(connections):
                pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if pin:
                    pins[pin.group(1)] = expand_bits(pin.group(2), module) if pin.group(2).strip() else []
            module.instances[plain(name)] = (cell, pins)
            module.spans[plain(name)] = (body_start + statement.start(), body_start + statement.end())
        modules[module.name] = module
    return modules, text


def cell_pin_directions(paths):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for found in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", found.group(3)):
                for name in declaration.group(2).split(","):
                    pins[name.strip()] = declaration.group(1)
            for declaration in re.finditer(r"\b(input|output)\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?(\w+)", found.group(2)):
                pins[declaration.group(2)] = declaration.group(1)
            directions[found.group(1)] = pins
    return directions


def index_drivers(module, directions):
    for name, (cell, pins) in module.instances.items():
        kind = CELL_SUFFIX.sub(r"\1R", cell)
        cell_pins = directions.get(kind, {})
        for pin, bits in pins.items():
            if cell_pins.get(pin) == "output":
                for position, net in enumerate(reversed(bits)):
                    module.driver[net] = ("pin", name, pin, position)


# Trace a net back through buffers and inverters to the pin or port that drives it
def trace_back(module, net):
    inversions = 0
    for _ in range(200):
        driver = module.driver.get(net)
        if driver is None:
            return ("port", net), inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin, position = driver
        cell, pins = module.instances[name]
        if BUFFER_CELL.match(cell) and "A" in pins:
            if cell.startswith(("INV", "CKINV")):
                inversions += 1
            net = pins["A"][0]
            continue
        return ("pin", name, pin, position), inversions
    return ("loop", net), inversions


def pin_net(module, instance, pin, position=0):
    bits = module.instances[instance][1][pin]
    return list(reversed(bits))[position]


# Chains and their expected length and inversion count

def read_chains(path):
    chains = []
    for line in open(path):
        header = re.match(r"^chain (\d+) length (\d+)", line)
        if header:
            chains.append({"number": int(header.group(1)), "length": int(header.group(2)), "flops": []})
        elif line.strip() and chains:
            chains[-1]["flops"].append(plain(line))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan-shift: {path} chain {chain['number']} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


# Count the inverters of one chain, walking back from scan_out to scan_in
def trace_chain(module, chain, notes, label):
    inversions = 0
    source, count = trace_back(module, f"scan_out[{chain['number']}]")
    inversions += count
    expected = ("pin", chain["flops"][-1], "QN", 0)
    if source != expected:
        notes.append(f"{label}: scan_out[{chain['number']}] is driven by {source[1:]}, not by the last flop")
    for index in range(len(chain["flops"]) - 1, -1, -1):
        flop = chain["flops"][index]
        if flop not in module.instances:
            notes.append(f"{label}: flop {flop} is not in the netlist")
            continue
        source, count = trace_back(module, pin_net(module, flop, "SI"))
        inversions += count
        if index > 0:
            expected = ("pin", chain["flops"][index - 1], "QN", 0)
        else:
            expected = ("port", f"scan_in[{chain['number']}]")
        if source != expected:
            notes.append(f"{label}: SI of {flop} comes from {source[1]}, expected {expected[1]}")
    return inversions


# Count the inverters in the top between its scan ports and one partition chain
def trace_boundary(top, partition, chain, index, notes):
    inversions = 0
    source, count = trace_back(top, f"scan_out[{index}]")
    inversions += count
    if source != ("pin", partition, "scan_out", chain["number"]):
        notes.append(f"top: scan_out[{index}] is driven by {source[1:]}, not by {partition}")
    source, count = trace_back(top, pin_net(top, partition, "scan_in", chain["number"]))
    inversions += count
    if source != ("port", f"scan_in[{index}]"):
        notes.append(f"top: scan_in of {partition} chain {chain['number']} comes from {source[1:]}")
    return inversions


# Run-time cell models
# The kit's models are read once per flavour, with specify blocks taken out so that no simulator option
# is needed, and each flop's output delayed by 100 ps. Zero-delay clock buffers would otherwise let a flop
# late in the clock tree take its neighbour's new value in the same edge.

def cell_library(cells, out_path):
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = {}
    for name in KIT_MODELS:
        text = open(os.path.join(model_dir, name)).read()
        for found in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, re.S):
            primitives.setdefault(found.group(1), found.group(0))
        for found in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule", text, re.S):
            modules.setdefault(found.group(1), found.group(0))

    lines = ["`timescale 1ns/10ps"]
    lines.extend(primitives.values())
    missing = []
    for cell in sorted(cells):
        base, _ = CELL_SUFFIX.match(cell).groups()
        source = modules.get(base + "R")
        if source is None and re.match(r"(TAPCELL|FILLER|DECAP)", base):
            lines.append(f"module {cell};\nendmodule")
            continue
        if source is None:
            missing.append(cell)
            continue
        source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
        source = re.sub(r"^\s*wire\s+delayed_[^;]*;", "", source, flags=re.M)
        source = re.sub(r"\bdelayed_(\w+)", r"\1", source)
        if re.match(r"(DFF|SDF)", base):
            source = re.sub(r"\bbuf\s*\((QN?),", r"buf #0.1 (\1,", source)
        source = re.sub(r"\bmodule\s+\w+", f"module {cell}", source, count=1)
        lines.append(source)
    with open(out_path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    return missing


# Harness

def write_harness(path, top, module, chain_count, cycles):
    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        width = module.width.get(port, 1)
        if port == "clk":
            connections.append(".clk(clk)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port == "rst_n":
            connections.append(".rst_n(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({width}'b0)")
        else:
            connections.append(f".{port}()")
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  logic clk = 1'b0;
  logic [{chain_count - 1}:0] pattern [{cycles}];
  logic [{chain_count - 1}:0] scan_in;
  wire [{chain_count - 1}:0] scan_out;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Apply a bit at the falling edge, clock it at the rising edge, sample just before the next
  initial begin
    $readmemb("patterns.txt", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #4.9 $display("OUT %0d %b", cycle, scan_out);
      #0.1 clk = 1'b0;
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def patterns(chain_count, cycles, seed):
    generator = random.Random(seed)
    rows = []
    for cycle in range(cycles):
        row = []
        for chain in range(chain_count):
            if cycle < 32:
                bit = int(cycle % 16 == chain % 16) ^ int(cycle >= 16)
            else:
                bit = generator.randint(0, 1)
            row.append(bit)
        rows.append(row)
    return rows


# Damaged copy with the scan inputs of two flops swapped

def swap_scan_inputs(modules, text, top, first, second, out_path):
    module = modules[top]
    edits = []
    nets = {}
    for flop in (first, second):
        start, end = module.spans[flop]
        nets[flop] = re.search(r"\.SI\(([^)]*)\)", text[start:end]).group(1)
    for flop, other in ((first, second), (second, first)):
        start, end = module.spans[flop]
        statement = text[start:end]
        statement = re.sub(r"\.SI\(([^)]*)\)", lambda _: f".SI({nets[other]})", statement)
        edits.append((start, end, statement))
    for start, end, statement in sorted(edits, reverse=True):
        text = text[:start] + statement + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    say(f"wrote {out_path}: SI of {first} and {second} swapped")


def latest(folder, names):
    for name in names:
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["mrg_partition", "mrg_top"])
    parser.add_argument("--netlist", help="netlist of the level (default: latest of final.v, route.v, place.v)")
    parser.add_argument("--chains", help="chain order of the level (default: build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-netlist", help="partition netlist, for the top")
    parser.add_argument("--partition-chains", help="partition chain order, for the top")
    parser.add_argument("--run", required=True, help="simulator command that takes -f FILES and --top NAME")
    parser.add_argument("--work", help="folder for the harness and logs (default: build/LEVEL/scan_shift)")
    parser.add_argument("--swap-scan-inputs", action="store_true",
                        help="check a copy of the netlist with the SI pins of two flops in different chains swapped")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = os.path.join("build", args.level)
    netlist = args.netlist or latest(build, NETLIST_STAGES)
    chains_path = args.chains or os.path.join(build, "scan_chains.txt")
    work = args.work or os.path.join(build, "bad/scan_shift" if args.swap_scan_inputs else "scan_shift")
    for path in (netlist, chains_path):
        if not path or not os.path.exists(path):
            say(f"FAIL, input {path or 'netlist of ' + args.level} is missing")
            return 1
    os.makedirs(work, exist_ok=True)

    # Read the netlists and chain orders
    say(f"reading {netlist}")
    modules, text = parse_netlist(netlist)
    if args.level not in modules:
        say(f"FAIL, module {args.level} is not in {netlist}")
        return 1
    top = modules[args.level]
    level_chains = read_chains(chains_path)
    sources = [netlist]
    partition = None
    partition_chains = []
    if args.level == "mrg_top":
        partition_netlist = args.partition_netlist or latest("build/mrg_partition", NETLIST_STAGES)
        partition_chains_path = args.partition_chains or "build/mrg_partition/scan_chains.txt"
        if not partition_netlist or not os.path.exists(partition_chains_path):
            say("FAIL, the partition netlist or its chain order is missing")
            return 1
        say(f"reading {partition_netlist}")
        partition_modules, _ = parse_netlist(partition_netlist)
        partition = partition_modules["mrg_partition"]
        partition_chains = read_chains(partition_chains_path)
        sources.append(partition_netlist)
        if len(level_chains) != TOP_CHAINS or len(partition_chains) != PARTITION_CHAINS:
            say(f"FAIL, expected {TOP_CHAINS} top chains and {PARTITION_CHAINS} partition chains")
            return 1

    # Damage a copy if asked, swapping the middle flops of chains 0 and 1
    if args.swap_scan_inputs:
        first = level_chains[0]["flops"][len(level_chains[0]["flops"]) // 2]
        second = level_chains[1]["flops"][len(level_chains[1]["flops"]) // 2]
        damaged = os.path.join(work, "netlist.v")
        swap_scan_inputs(modules, text, args.level, first, second, damaged)
        modules, text = parse_netlist(damaged)
        top = modules[args.level]
        sources[0] = damaged

    # Collect the cells and SRAMs that the netlists use
    cells = set()
    srams = set()
    for module in [top] + ([partition] if partition else []):
        for cell, _ in module.instances.values():
            if CELL_SUFFIX.match(cell):
                cells.add(cell)
            elif cell in SRAM_MODELS:
                srams.add(cell)
    library = os.path.join(work, "cells.v")
    missing = cell_library(cells, library)
    if missing:
        say(f"FAIL, no model for {', '.join(missing)}")
        return 1
    say(f"{len(cells)} cell types and {len(srams)} SRAM models, library in {library}")

    # Count the inversions of every chain in the netlists
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    directions = cell_pin_directions([os.path.join(model_dir, name) for name in KIT_MODELS]
                                     + [SRAM_MODELS[name] for name in srams])
    if partition:
        directions["mrg_partition"] = dict(partition.direction)
        index_drivers(partition, directions)
    index_drivers(top, directions)
    notes = []
    expected = []
    for chain in level_chains:
        inversions = trace_chain(top, chain, notes, args.level)
        expected.append({"name": f"chain {chain['number']}", "length": chain["length"],
                         "inversions": chain["length"] + inversions})
    partition_inversions = [trace_chain(partition, chain, notes, "mrg_partition") for chain in partition_chains]
    for position, instance in enumerate(PARTITIONS if partition else []):
        for chain, inside in zip(partition_chains, partition_inversions):
            index = TOP_CHAINS + PARTITION_CHAINS * position + chain["number"]
            boundary = trace_boundary(top, instance, chain, index, notes)
            expected.append({"name": f"chain {index} ({instance} chain {chain['number']})",
                             "length": chain["length"], "inversions": chain["length"] + inside + boundary})
    say(f"{len(expected)} chains, {sum(chain['length'] for chain in expected)} flops in all")
    for note in notes[:10]:
        say(f"trace: {note}")
    if len(notes) > 10:
        say(f"trace: {len(notes) - 10} more")

    # Write the patterns and the harness
    chain_count = len(expected)
    cycles = max(chain["length"] for chain in expected) + PATTERN_BITS
    rows = patterns(chain_count, cycles, args.seed)
    with open(os.path.join(work, "patterns.txt"), "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    write_harness(os.path.join(work, "scan_shift_tb.sv"), args.level, top, chain_count, cycles)
    with open(os.path.join(work, "files.f"), "w") as handle:
        files = [library] + [SRAM_MODELS[name] for name in sorted(srams)] + sources
        files.append(os.path.join(work, "scan_shift_tb.sv"))
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")

    # Simulate from an unknown state
    log = os.path.join(work, "simulation.log")
    say(f"shifting {cycles} cycles with scan_en at 1, log in {log}")
    command = shlex.split(args.run) + ["-f", os.path.abspath(os.path.join(work, "files.f")), "--top", "scan_shift_tb"]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT)
    samples = {}
    done = False
    for line in open(log):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            samples[int(fields[1])] = fields[2][::-1]
        elif fields == ["DONE"]:
            done = True
    if result.returncode != 0 or not done or len(samples) != cycles:
        say(f"FAIL, the simulation stopped (exit {result.returncode}, {len(samples)} of {cycles} cycles)")
        os.system(f"tail -n 20 {shlex.quote(log)}")
        return 1

    # Compare each scan_out with its scan_in delayed by the chain length
    failures = 0
    for index, chain in enumerate(expected):
        outputs = [samples[cycle][index] for cycle in range(cycles)]
        known = [cycle for cycle, value in enumerate(outputs) if value in "01"]
        measured = known[0] + 1 if known else None
        parity = chain["inversions"] % 2
        mismatches = 0
        compared = 0
        for cycle in range(chain["length"] - 1, cycles):
            want = rows[cycle - chain["length"] + 1][index] ^ parity
            compared += 1
            if outputs[cycle] != str(want):
                mismatches += 1
        good = measured == chain["length"] and mismatches == 0
        failures += not good
        verdict = "PASS" if good else "FAIL"
        say(f"{chain['name']}: length {chain['length']}, first known after {measured} shifts, "
            f"{chain['inversions']} inversions, {compared - mismatches} of {compared} bits match, {verdict}")

    if failures:
        say(f"FAIL, {failures} of {chain_count} chains")
        return 1
    say(f"PASS, {chain_count} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
