#!/usr/bin/env python3
# Trace check against the reference model

import argparse
import sys

from mrg_model import (
    CLUSTERS,
    CONFIG_BITS,
    COUNT_AT_COMPARE,
    COUNT_AT_EITHER,
    COUNT_AT_MERGE,
    DATA_BITS,
    LANE_SPAN,
    POINTER_BITS,
    SLOTS,
    TAG_BITS,
    VALID_BIT,
    WORD_BITS,
    WORD_FIELDS,
    Block,
    Finding,
    PortInputs,
    format_bits,
    ones,
)

# Trace columns after "T" and the cycle, as (name, width in bits)
COLUMNS = (
    ("rst_n", 1),
    ("reply_valid", CLUSTERS),
    ("reply_hit", CLUSTERS),
    ("reply_tag", CLUSTERS * TAG_BITS),
    ("reply_pointer", CLUSTERS * POINTER_BITS),
    ("reply_data", CLUSTERS * DATA_BITS),
    ("cfg_in_valid", 1),
    ("cfg_in_ready", 1),
    ("cfg_in_data", CONFIG_BITS),
    ("cfg_out_valid", 1),
    ("cfg_out_ready", 1),
    ("cfg_out_data", CONFIG_BITS),
    ("insn_word", SLOTS * WORD_BITS),
)
SINGLE_BITS = ("rst_n", "cfg_in_valid", "cfg_in_ready", "cfg_out_valid", "cfg_out_ready")
UNKNOWN_DIGITS = set("xXzZ")
REPORT_LIMIT = 20
ALL_ONES = {width: ones(width) for _, width in COLUMNS}
WORD_MASK = ones(WORD_BITS)


class TraceError(Exception):
    pass


def parse_hex(text, width):
    digits = (width + 3) // 4
    if len(text) == 1 and text in UNKNOWN_DIGITS:
        return 0, 0
    if len(text) != digits:
        raise TraceError(f"expected {digits} hex digits, found {len(text)}")
    if text.isalnum() and "x" not in text and "z" not in text and "X" not in text and "Z" not in text:
        return int(text, 16), ALL_ONES[width]
    value = 0
    mask = 0
    for digit in text:
        value <<= 4
        mask <<= 4
        if digit not in UNKNOWN_DIGITS:
            value |= int(digit, 16)
            mask |= 0xF
    return value & ones(width), mask & ones(width)


def parse_line(line):
    fields = line.split()
    if len(fields) != len(COLUMNS) + 2:
        raise TraceError(f"expected {len(COLUMNS) + 2} fields, found {len(fields)}")
    cycle = int(fields[1])
    values = {}
    for (name, width), text in zip(COLUMNS, fields[2:]):
        try:
            bits = parse_hex(text, width)
        except (TraceError, ValueError) as error:
            raise TraceError(f"{name}: {error}") from None
        if name in SINGLE_BITS:
            values[name] = bits[0] if bits[1] else None
        else:
            values[name] = bits
    words = values.pop("insn_word")
    return cycle, PortInputs(**values), words


def compare_words(cycle, expected_words, seen):
    findings = []
    compared = 0
    for slot in range(SLOTS):
        expected_value, expected_mask = expected_words[slot]
        low = slot * WORD_BITS
        seen_value = (seen[0] >> low) & WORD_MASK
        seen_mask = (seen[1] >> low) & WORD_MASK
        if (expected_mask >> VALID_BIT) & 1 and (expected_value >> VALID_BIT) & 1:
            compared += 1
        wrong = expected_mask & (~seen_mask | (expected_value ^ seen_value))
        if not wrong:
            continue
        for name, field_low, width in WORD_FIELDS:
            if (wrong >> field_low) & ones(width):
                expected = (expected_value >> field_low, expected_mask >> field_low)
                shown = (seen_value >> field_low, seen_mask >> field_low)
                findings.append(Finding(cycle, name, format_bits(expected, width), format_bits(shown, width), slot=slot))
    return findings, compared


def check(lines, block_options, progress_every):
    block = None
    edges = 0
    words_compared = 0
    notes = 0
    for line in lines:
        if not line.startswith("T "):
            continue
        try:
            cycle, inputs, seen_words = parse_line(line)
        except (TraceError, ValueError) as error:
            print(f"check_trace: unreadable trace line: {error}")
            return 1
        if block is None:
            block = Block(first_edge=cycle, **block_options)
            print(f"check_trace: trace starts at cycle {cycle}")
        elif cycle != block.now + 1:
            print(f"check_trace: cycle {cycle} follows cycle {block.now}, one line per edge is needed")
            return 1

        # compare the outputs left by the previous edge, then take this edge
        findings, compared = compare_words(cycle, block.expected().insn_word, seen_words)
        findings += block.edge(inputs)
        edges += 1
        words_compared += compared

        for finding in findings:
            if finding.severity == "note":
                notes += 1
                print(f"check_trace: note: {finding}")
        errors = [finding for finding in findings if finding.severity != "note"]
        if errors:
            for finding in errors[:REPORT_LIMIT]:
                print(f"check_trace: MISMATCH {finding}")
            if len(errors) > REPORT_LIMIT:
                print(f"check_trace: {len(errors) - REPORT_LIMIT} more mismatches at cycle {cycle}")
            print(f"check_trace: FAIL at cycle {cycle} after {edges} edges, {words_compared} words and {block.responses_checked} responses matched")
            return 1
        if progress_every and edges % progress_every == 0:
            print(f"check_trace: cycle {cycle}, {words_compared} words, {block.words_taken} configuration words, {block.responses_checked} responses")

    if block is None:
        print("check_trace: FAIL, the trace holds no lines")
        return 1
    if block.powered_up:
        print("check_trace: FAIL, rst_n was never asserted, so nothing could be checked")
        return 1
    if block.responses:
        print(f"check_trace: note: {len(block.responses)} read responses were still outstanding at the end")
    if block.packet is not None:
        print("check_trace: note: the trace ends inside a configuration packet")
    print(f"check_trace: PASS, {edges} edges, {words_compared} words, {block.words_taken} configuration words, {block.responses_checked} responses, {notes} notes")
    return 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Replay a bench trace through the Chiffchaff-MRG reference model.")
    parser.add_argument("trace", nargs="?", help="trace file, standard input when left out")
    parser.add_argument("--lane-span", type=int, default=LANE_SPAN, help="LANE_SPAN of the design (8 to 12)")
    parser.add_argument(
        "--error-edge",
        choices=(COUNT_AT_COMPARE, COUNT_AT_MERGE, COUNT_AT_EITHER),
        default=COUNT_AT_MERGE,
        help="edge at which a tag error reaches its counter",
    )
    parser.add_argument("--progress", type=int, default=10000, help="edges between progress lines, 0 for none")
    options = parser.parse_args(arguments)
    block_options = {"lane_span": options.lane_span, "error_count_edge": options.error_edge}

    if options.trace:
        with open(options.trace) as lines:
            return check(lines, block_options, options.progress)
    return check(sys.stdin, block_options, options.progress)


if __name__ == "__main__":
    sys.exit(main())
