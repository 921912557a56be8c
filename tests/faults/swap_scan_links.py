#!/usr/bin/env python3
# Swapped scan links in a built netlist

import argparse
import re
import sys


def say(text):
    print(f"swap_scan_links: {text}", flush=True)


def chain_flops(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+) ", line)
            if header:
                current = int(header.group(1))
                chains[current] = []
            elif line.strip() and current is not None:
                chains[current].append(line.strip().replace("\\", ""))
    return chains


def statement(text, name):
    found = re.search(rf"^\s*\S+\s+\\{re.escape(name)}\s+\(.*?\);", text, re.S | re.M)
    if not found:
        sys.exit(f"swap_scan_links: no instance {name}")
    return found


# Swap the scan inputs of the flops at a quarter of two chains
def swap_flops(text, chains_path, first_chain, second_chain):
    chains = chain_flops(chains_path)
    names = [chains[k][len(chains[k]) // 4] for k in (first_chain, second_chain)]
    found = [statement(text, name) for name in names]
    nets = [re.search(r"\.SI\(([^)]*)\)", match.group(0)).group(1) for match in found]
    edits = [(match, re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({net})", match.group(0)))
             for match, net in zip(found, reversed(nets))]
    for match, changed in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + changed + text[match.end():]
    say(f"swapped SI of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]})")
    return text


# Swap two bits of a block's scan_in bus where the level connects it
def swap_bus_bits(text, instance, first_bit, second_bit):
    found = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s+\(.*?\);", text, re.S | re.M)
    if not found:
        sys.exit(f"swap_scan_links: no instance {instance}")
    body = found.group(0)
    bus = re.search(r"\.scan_in\(\{(.*?)\}\)", body, re.S)
    nets = [net.strip() for net in bus.group(1).split(",")]
    first, second = len(nets) - 1 - first_bit, len(nets) - 1 - second_bit
    say(f"swapped scan_in[{first_bit}] ({nets[first]}) and scan_in[{second_bit}] ({nets[second]}) of {instance}")
    nets[first], nets[second] = nets[second], nets[first]
    changed = body.replace(bus.group(0), ".scan_in({" + ",\n    ".join(nets) + "})")
    return text[:found.start()] + changed + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain order, to swap the scan inputs of two flops")
    parser.add_argument("--chain-pair", type=int, nargs=2, default=[2, 5])
    parser.add_argument("--instance", help="block whose scan_in bits to swap")
    parser.add_argument("--bits", type=int, nargs=2, default=[5, 6])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    if args.chains:
        text = swap_flops(text, args.chains, *args.chain_pair)
    elif args.instance:
        text = swap_bus_bits(text, args.instance, *args.bits)
    else:
        sys.exit("swap_scan_links: give --chains or --instance")
    with open(args.netlist, "w") as handle:
        handle.write(text)
    say(f"rewrote {args.netlist}")


if __name__ == "__main__":
    main()
