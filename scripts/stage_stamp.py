#!/usr/bin/env python3
"""Stage digests by content."""

import hashlib
import os
import sys

USAGE = """usage: stage_stamp.py digest DIGEST INPUT...   rewrite DIGEST only when the inputs changed
       stage_stamp.py check STAMP INPUT...     exit 0 when STAMP matches the inputs
       stage_stamp.py save STAMP INPUT...      record the inputs in STAMP
An INPUT is a file or folder, hashed by content, or a NAME=VALUE word."""


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_sha256(path):
    digest = hashlib.sha256()
    for root, folders, files in os.walk(path):
        folders.sort()
        for name in sorted(files):
            member = os.path.join(root, name)
            digest.update(os.path.relpath(member, path).encode())
            digest.update(file_sha256(member).encode())
    return digest.hexdigest()


def describe(inputs):
    lines = []
    for word in inputs:
        if "=" in word:
            lines.append(f"{hashlib.sha256(word.encode()).hexdigest()}  {word}")
        elif os.path.isdir(word):
            lines.append(f"{folder_sha256(word)}  {word}/")
        elif os.path.isfile(word):
            lines.append(f"{file_sha256(word)}  {word}")
        else:
            sys.exit(f"stage_stamp: input {word} is missing")
    return "".join(line + "\n" for line in lines)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        return None


def changed_inputs(old, new):
    before = set((old or "").splitlines())
    return [line.split("  ", 1)[1] for line in new.splitlines() if line not in before]


def write(path, text):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, path)


def main(argv):
    if len(argv) < 2 or argv[0] not in ("digest", "check", "save"):
        sys.exit(USAGE)
    command, stamp, inputs = argv[0], argv[1], argv[2:]
    new = describe(inputs)
    old = read(stamp)

    if command == "save":
        write(stamp, new)
        return 0

    if old == new:
        if command == "digest":
            print(f"{stamp}: inputs unchanged")
        return 0

    changed = changed_inputs(old, new)
    print(f"{stamp}: changed {' '.join(changed) if changed else 'input list'}")
    if command == "digest":
        write(stamp, new)
        return 0
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
