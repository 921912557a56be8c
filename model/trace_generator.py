# Trace generator for the model self-test

from collections import deque

from mrg_model import (
    CLUSTERS,
    CONFIG_BITS,
    DATA_BITS,
    POINTER_BITS,
    SLOTS,
    TAG_BITS,
    WORD_BITS,
    Block,
    PortInputs,
    ones,
)


def hex_digits(bits, width):
    """Hex digits with x for a digit that has no defined bit."""
    value, mask = bits
    digits = []
    for index in reversed(range((width + 3) // 4)):
        if (mask >> (4 * index)) & 0xF:
            digits.append(f"{(value >> (4 * index)) & 0xF:x}")
        else:
            digits.append("x")
    return "".join(digits)


def pack_replies(replies):
    """Port vectors from {cluster: (hit, tag, pointer, data)}."""
    valid = hit = tag = pointer = data = 0
    for cluster, (reply_hit, reply_tag, reply_pointer, reply_data) in replies.items():
        valid |= 1 << cluster
        hit |= reply_hit << cluster
        tag |= reply_tag << (TAG_BITS * cluster)
        pointer |= reply_pointer << (POINTER_BITS * cluster)
        data |= reply_data << (DATA_BITS * cluster)
    return {
        "reply_valid": (valid, ones(CLUSTERS)),
        "reply_hit": (hit, ones(CLUSTERS)),
        "reply_tag": (tag, ones(CLUSTERS * TAG_BITS)),
        "reply_pointer": (pointer, ones(CLUSTERS * POINTER_BITS)),
        "reply_data": (data, ones(CLUSTERS * DATA_BITS)),
    }


class TraceGenerator:
    """Drives the model as a host would and writes the trace a bench would print."""

    def __init__(self, first_edge=0, response_gap=2, **block_options):
        self.block = Block(first_edge=first_edge, **block_options)
        self.pending = deque()
        self.response_gap = response_gap
        self.lines = []
        self.words_after = {}
        self.responses = []
        self.findings = []
        self.in_ready_pattern = lambda edge: 1
        self.out_ready_pattern = lambda edge: 1

    def step(self, rst_n=1, replies=None):
        edge = self.block.now + 1
        expected = self.block.expected()

        # offer the next configuration word, taken when the block may be ready
        in_valid = int(bool(self.pending))
        in_ready = 0 if expected.cfg_in_ready == 0 or rst_n != 1 else self.in_ready_pattern(edge)
        in_data = self.pending[0] if self.pending else 0

        # return the oldest response once its read could have been made
        head = expected.cfg_out_data
        out_valid = 0
        out_data = 0
        if expected.cfg_out_valid != 0 and rst_n == 1 and head is not None and edge >= head.read_after + self.response_gap:
            choices = self.block.response_choices(head, edge)
            out_valid = 1
            out_data = min(choices) if choices else head.bits[0]
        out_ready = self.out_ready_pattern(edge)

        ports = pack_replies(replies or {})
        inputs = PortInputs(
            rst_n=rst_n,
            cfg_in_valid=in_valid,
            cfg_in_ready=in_ready,
            cfg_in_data=(in_data, ones(CONFIG_BITS)),
            cfg_out_valid=out_valid,
            cfg_out_ready=out_ready,
            cfg_out_data=(out_data, ones(CONFIG_BITS)),
            **ports,
        )
        self.lines.append(self.format_line(edge, inputs, expected.insn_word))

        findings = self.block.edge(inputs)
        self.findings.extend(findings)
        if in_valid and in_ready and expected.cfg_in_ready != 0:
            self.pending.popleft()
        if out_valid and out_ready:
            self.responses.append((edge, out_data, choices))
        self.words_after[edge] = self.block.expected().insn_word
        return edge

    def format_line(self, edge, inputs, words):
        insn_value = 0
        insn_mask = 0
        for slot in range(SLOTS):
            insn_value |= words[slot][0] << (WORD_BITS * slot)
            insn_mask |= words[slot][1] << (WORD_BITS * slot)
        columns = [
            "T",
            str(edge),
            str(inputs.rst_n),
            hex_digits(inputs.reply_valid, CLUSTERS),
            hex_digits(inputs.reply_hit, CLUSTERS),
            hex_digits(inputs.reply_tag, CLUSTERS * TAG_BITS),
            hex_digits(inputs.reply_pointer, CLUSTERS * POINTER_BITS),
            hex_digits(inputs.reply_data, CLUSTERS * DATA_BITS),
            str(inputs.cfg_in_valid),
            str(inputs.cfg_in_ready),
            hex_digits(inputs.cfg_in_data, CONFIG_BITS),
            str(inputs.cfg_out_valid),
            str(inputs.cfg_out_ready),
            hex_digits(inputs.cfg_out_data, CONFIG_BITS),
            hex_digits((insn_value, insn_mask), SLOTS * WORD_BITS),
        ]
        return " ".join(columns)

    def reset(self, edges=10):
        for _ in range(edges):
            self.step(rst_n=0)
        self.release_edge = self.block.now + 1

    def idle(self, edges, replies=None):
        for _ in range(edges):
            self.step(replies=replies)

    def send(self, *words, replies=None):
        """Queue configuration words and run until the block has taken them all."""
        self.pending.extend(words)
        while self.pending:
            self.step(replies=replies)
        return self.block.now

    def drain_responses(self, limit=200):
        for _ in range(limit):
            if not self.block.responses:
                return
            self.step()
        raise AssertionError("read responses were not returned")
