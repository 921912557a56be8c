#!/usr/bin/env python3
# Moved ports and blocks in a built DEF

import argparse
import re
import sys


def say(text):
    print(f"move_def: {text}", flush=True)


def die_points(text):
    line = re.search(r"^DIEAREA (.*);", text, re.M).group(1)
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]


# Place each matching port on the south edge or on the notch's south edge
def move_pins(text, pattern, edge):
    points = die_points(text)
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if edge == "notch":
        if len(points) != 6:
            sys.exit("move_def: the die has no notch")
        notch_x, notch_y = xs[1], ys[1]
        next_x = (notch_x + xs[-1]) // 2
    moved = 0

    def place(found):
        nonlocal moved, next_x
        name, body = found.group(1), found.group(0)
        if not re.fullmatch(pattern, name.replace("\\", "")):
            return body
        box = re.search(r"\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)", body)
        location = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
        if not box or not location:
            return body
        below, above = -int(box.group(1)), int(box.group(2))
        if edge == "south":
            x, y = int(location.group(2)), ys[0] + below
        else:
            x, y = next_x, notch_y - above
            next_x += 1000
        moved += 1
        return body.replace(location.group(0), f"+ {location.group(1)} ( {x} {y} ) {location.group(4)}")

    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
    pins = re.sub(r"^    - (\S+) \+ NET .*?;$", place, section.group(0), flags=re.S | re.M)
    say(f"moved {moved} ports matching {pattern} to the {edge} edge")
    return text.replace(section.group(0), pins), moved


# Shift one placed block east
def shift_instance(text, name, distance):
    found = re.compile(rf"^(    - {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
    text, count = found.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + distance} "
                                           f"{match.group(3)}{match.group(4)}", text)
    say(f"shifted {count} instance {name} east by {distance} database units")
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--pins", help="full-match pattern of the port names to move")
    parser.add_argument("--edge", choices=["south", "notch"], default="south")
    parser.add_argument("--instance", help="block to shift east")
    parser.add_argument("--east", type=int, default=0, help="shift in database units")
    args = parser.parse_args()

    with open(args.def_path) as handle:
        text = handle.read()
    count = 0
    if args.pins:
        text, count = move_pins(text, args.pins, args.edge)
    if args.instance:
        text, count = shift_instance(text, args.instance, args.east)
    if count == 0:
        sys.exit("move_def: nothing matched, so the DEF is unchanged")
    with open(args.def_path, "w") as handle:
        handle.write(text)
    say(f"rewrote {args.def_path}")


if __name__ == "__main__":
    main()
