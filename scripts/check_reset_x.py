#!/usr/bin/env python3
# Unknown control outputs after reset, from a four-state bench trace

import sys

# Allow the synchronizer and the registered reset tree to act
SETTLE_EDGES = 6


def main(path):
    reset_seen = None
    reset_by_cycle = {}
    checked = 0
    failures = []
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "T":
                reset_by_cycle[int(fields[1])] = fields[2]
                if fields[2] != "1" and reset_seen is None:
                    reset_seen = int(fields[1])
                continue
            if len(fields) != 5 or fields[0] != "C":
                continue
            cycle = int(fields[1])
            if reset_seen is None or cycle < reset_seen + SETTLE_EDGES:
                continue
            checked += 1
            names = ("cfg_in_ready", "cfg_out_valid", "insn_word valid bits 15:0")
            for name, value in zip(names, fields[2:]):
                if set(value) - set("01"):
                    failures.append(f"cycle {cycle}: {name} is {value}")
    if reset_seen is None:
        print("check_reset_x: FAIL, the trace never asserts rst_n")
        return 1
    if checked == 0:
        print("check_reset_x: FAIL, no control line after reset to check")
        return 1
    for failure in failures[:20]:
        print(f"check_reset_x: {failure}")
    if failures:
        print(f"check_reset_x: FAIL, {len(failures)} unknown control outputs over {checked} edges")
        return 1
    print(f"check_reset_x: PASS, no unknown control output over {checked} edges from {SETTLE_EDGES} edges after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
