# Chiffchaff-MRG reference model

import bisect
import itertools
from collections import namedtuple
from dataclasses import dataclass

# Sizes
CLUSTERS = 12
PARTITIONS = 4
SLOTS_PER_PARTITION = 4
LANES_PER_SLOT = 4
LANES_PER_PARTITION = SLOTS_PER_PARTITION * LANES_PER_SLOT
SLOTS = PARTITIONS * SLOTS_PER_PARTITION
LANES = PARTITIONS * LANES_PER_PARTITION
LANE_SPAN = 12
TEMPLATE_ENTRIES = 256
TEMPLATE_WORDS = SLOTS_PER_PARTITION * TEMPLATE_ENTRIES
REGISTER_ADDRESSES = 2048
COUNTER_MAX = 0xFFFF
NEVER = 1 << 62

TAG_BITS = 6
POINTER_BITS = 8
DATA_BITS = 30
WORD_BITS = 192
CONFIG_BITS = 64

# Instruction word fields
VALID_BIT = 184
HIT_LOW = 185
WINNER_LOW = 189
TAG_ERROR_BIT = 191
LANE_DATA_LOW = 64
WORD_FIELDS = (
    ("template", 0, 64),
    ("lane 0 data", 64, 30),
    ("lane 1 data", 94, 30),
    ("lane 2 data", 124, 30),
    ("lane 3 data", 154, 30),
    ("word valid", 184, 1),
    ("hit flags", 185, 4),
    ("winning lane", 189, 2),
    ("tag error", 191, 1),
)

# Packet header
OP_WRITE = 0
OP_READ = 1
OP_TEMPLATE = 2
OP_RESERVED = 3
TOP_TARGET = 4

# Register addresses
DELAY_ADDRESS = 0x000
CONTROL_ADDRESS = 0x010
REFUSED_ADDRESS = 0x011
LANE_ADDRESS = 0x000
SLOT_ADDRESS = 0x010
ERRORS_ADDRESS = 0x020

# Write and read timing, in edges after the word is taken on cfg_in
TOP_WRITE_EDGES = 1
PARTITION_WRITE_EDGES = 5
DEFAULT_WRITE_EDGES = 6
PARTITION_READ_EDGES = 5

# Reset timing, in edges after rst_n is first sampled low or high
# The top's reset asserts one edge after the first low sample, and cfg_in_ready and cfg_out_valid are 0
# from then on. Words and other outputs may take up to six edges.
RESET_ENTRY_EDGES = 6
CONFIG_RESET_EDGES = 1
TOP_RESET_EDGES = 1
PARTITION_RESET_EDGES = 3
CONFIG_READY_EDGES = 8
MINIMUM_RESET_EDGES = 8

# Error counting edge: the merge edge by the interface, or for a study the compare edge or either
COUNT_AT_COMPARE = "compare"
COUNT_AT_MERGE = "merge"
COUNT_AT_EITHER = "either"


def ones(width):
    return (1 << width) - 1


DATA_MASK = ones(DATA_BITS)


def bits_field(bits, low, width):
    value, mask = bits
    return (value >> low) & ones(width), (mask >> low) & ones(width)


def known_field(bits, low, width):
    value, mask = bits_field(bits, low, width)
    return value if mask == ones(width) else None


def combine(words):
    value, mask = words[0]
    for other_value, other_mask in words[1:]:
        mask &= other_mask & ~(value ^ other_value)
    return value & mask, mask


def encode_header(op, target, address, count):
    return (op << 62) | (target << 58) | ((address & 0x7FF) << 32) | (count & 0xFF)


def next_count(value, increment, clear):
    if clear:
        return 0
    if increment == 0:
        return value
    if value == COUNTER_MAX:
        return value
    if value is None or increment is None:
        return None
    return value + 1


Reply = namedtuple("Reply", "valid hit tag pointer data")
NO_REPLY = Reply(0, None, None, None, (0, 0))
UNKNOWN_REPLY = Reply(None, None, None, None, (0, 0))

LaneResult = namedtuple("LaneResult", "valid hit error pointer data")
SlotResult = namedtuple("SlotResult", "lanes sends")
IDLE_LANE = LaneResult(0, 0, 0, None, None)
IDLE_SLOT = SlotResult((IDLE_LANE,) * LANES_PER_SLOT, False)

UNKNOWN = "unknown"
HOLD = "hold"
UNKNOWN_BITS = (0, 0)


class UnknownTag(Exception):
    pass


@dataclass
class PortInputs:
    """Port values at one rising edge, with the block's handshake outputs as seen before it."""
    rst_n: int | None = 1
    reply_valid: tuple = (0, ones(CLUSTERS))
    reply_hit: tuple = (0, ones(CLUSTERS))
    reply_tag: tuple = (0, ones(CLUSTERS * TAG_BITS))
    reply_pointer: tuple = (0, ones(CLUSTERS * POINTER_BITS))
    reply_data: tuple = (0, ones(CLUSTERS * DATA_BITS))
    cfg_in_valid: int | None = 0
    cfg_in_ready: int | None = 0
    cfg_in_data: tuple = (0, ones(CONFIG_BITS))
    cfg_out_valid: int | None = 0
    cfg_out_ready: int | None = 0
    cfg_out_data: tuple = (0, ones(CONFIG_BITS))


@dataclass
class Finding:
    cycle: int
    field: str
    expected: str
    seen: str
    slot: int | None = None
    severity: str = "error"

    def __str__(self):
        where = f"cycle {self.cycle}"
        if self.slot is not None:
            where += f" slot {self.slot}"
        return f"{where} {self.field}: expected {self.expected}, seen {self.seen}"


@dataclass
class ExpectedResponse:
    """One read response that the host will receive, in order."""
    header_edge: int
    read_after: int
    bits: tuple | None = None
    choices: frozenset | None = None
    counter: int | None = None
    read_before: int = NEVER


@dataclass
class ExpectedOutputs:
    insn_word: list
    cfg_in_ready: int | None
    cfg_out_valid: int | None
    controls_known: bool
    cfg_out_data: ExpectedResponse | None


@dataclass
class Packet:
    op: int
    target: int
    address: int
    words: int
    index: int = 0
    refused: bool | None = False


class TopRegisters:
    def __init__(self):
        self.delay = [0] * CLUSTERS
        self.traffic_enable = 0


class PartitionRegisters:
    def __init__(self):
        self.select = [0] * LANES_PER_PARTITION
        self.default_pointer = [0] * LANES_PER_PARTITION
        self.default_data = [(0, ones(DATA_BITS))] * LANES_PER_PARTITION
        self.reference = [0] * SLOTS_PER_PARTITION


class ErrorCounters:
    """Every lane's tag-error counter, kept once for each candidate counting edge."""

    def __init__(self, edge):
        self.reset(edge)

    def reset(self, edge):
        self.values = [[0] * LANES for _ in range(2)]
        self.edges = [[[edge] for _ in range(LANES)] for _ in range(2)]
        self.history = [[[0] for _ in range(LANES)] for _ in range(2)]

    def step(self, edge, increments, clears):
        for variant in range(2):
            values = self.values[variant]
            changing = set(clears)
            changing.update(lane for lane, increment in enumerate(increments[variant]) if increment != 0)
            for lane in changing:
                value = next_count(values[lane], increments[variant][lane], lane in clears)
                if value != values[lane]:
                    values[lane] = value
                    self.edges[variant][lane].append(edge)
                    self.history[variant][lane].append(value)

    def values_between(self, variants, lane, first, last):
        seen = set()
        for variant in variants:
            edges = self.edges[variant][lane]
            history = self.history[variant][lane]
            index = max(bisect.bisect_right(edges, first) - 1, 0)
            seen.add(history[index])
            index += 1
            while index < len(edges) and edges[index] <= last:
                seen.add(history[index])
                index += 1
        if None in seen:
            return None
        return seen

    def prune(self, edge):
        for variant in range(2):
            for lane in range(LANES):
                edges = self.edges[variant][lane]
                index = bisect.bisect_right(edges, edge) - 1
                if index > 0:
                    del edges[:index]
                    del self.history[variant][lane][:index]


def split_replies(inputs):
    replies = []
    for cluster in range(CLUSTERS):
        valid = known_field(inputs.reply_valid, cluster, 1)
        hit = known_field(inputs.reply_hit, cluster, 1)
        tag = known_field(inputs.reply_tag, cluster * TAG_BITS, TAG_BITS)
        pointer = known_field(inputs.reply_pointer, cluster * POINTER_BITS, POINTER_BITS)
        data = bits_field(inputs.reply_data, cluster * DATA_BITS, DATA_BITS)
        replies.append(Reply(valid, hit, tag, pointer, data))
    return replies


def lane_clusters(selects, slot, lane_span):
    clusters = []
    for lane in range(LANES_PER_SLOT):
        index = slot * LANES_PER_SLOT + lane
        select = selects[index]
        if select is None:
            clusters.append(UNKNOWN)
        elif select >= lane_span:
            clusters.append(None)
        else:
            clusters.append((index + select) % CLUSTERS)
    return clusters


def resolve_slot(bus, clusters, reference, valid, hit):
    lane_valid = [cluster is not None and valid[cluster] == 1 for cluster in clusters]
    if not any(lane_valid):
        return IDLE_SLOT

    # without the reference cluster the slot has no tag and sends no word
    if reference is UNKNOWN:
        raise UnknownTag
    if reference is None or valid[reference] != 1:
        lanes = tuple(LaneResult(1, 0, 1, None, None) if active else IDLE_LANE for active in lane_valid)
        return SlotResult(lanes, False)

    # the reference cluster sets the slot's tag, whether a lane selects it or not
    tag = bus[reference].tag
    if tag is None:
        raise UnknownTag
    lanes = []
    for cluster, active in zip(clusters, lane_valid):
        if not active:
            lanes.append(IDLE_LANE)
            continue
        if bus[cluster].tag is None:
            raise UnknownTag
        error = int(bus[cluster].tag != tag)
        hits = int(hit[cluster] == 1 and not error)
        if hits:
            lanes.append(LaneResult(1, 1, error, bus[cluster].pointer, bus[cluster].data))
        else:
            lanes.append(LaneResult(1, 0, error, None, None))
    return SlotResult(tuple(lanes), True)


def tag_check_slot(bus, clusters, reference):
    """Lane results of one slot, as every outcome that unknown valid and hit bits allow."""
    if UNKNOWN in clusters:
        return [UNKNOWN]
    involved = {cluster for cluster in clusters if cluster is not None}
    if isinstance(reference, int):
        involved.add(reference)
    unknowns = []
    for cluster in sorted(involved):
        if bus[cluster].valid is None:
            unknowns.append((cluster, "valid"))
        if cluster in clusters and bus[cluster].hit is None and bus[cluster].valid != 0:
            unknowns.append((cluster, "hit"))
    if not unknowns:
        valid = {cluster: bus[cluster].valid for cluster in involved}
        if not any(valid.values()):
            return [IDLE_SLOT]
        hit = {cluster: bus[cluster].hit for cluster in involved}
        try:
            return [resolve_slot(bus, clusters, reference, valid, hit)]
        except UnknownTag:
            return [UNKNOWN]
    if len(unknowns) > 12:
        return [UNKNOWN]

    outcomes = set()
    for assignment in itertools.product((0, 1), repeat=len(unknowns)):
        valid = {cluster: bus[cluster].valid for cluster in involved}
        hit = {cluster: bus[cluster].hit for cluster in involved}
        for (cluster, kind), value in zip(unknowns, assignment):
            if kind == "valid":
                valid[cluster] = value
            else:
                hit[cluster] = value
        try:
            outcomes.add(resolve_slot(bus, clusters, reference, valid, hit))
        except UnknownTag:
            return [UNKNOWN]
    return list(outcomes)


def lane_errors(outcomes):
    if len(outcomes) == 1 and outcomes[0] is not UNKNOWN:
        return [lane.error for lane in outcomes[0].lanes]
    errors = []
    for lane in range(LANES_PER_SLOT):
        if UNKNOWN in outcomes:
            errors.append(None)
            continue
        seen = {outcome.lanes[lane].error for outcome in outcomes}
        errors.append(seen.pop() if len(seen) == 1 else None)
    return errors


def lane_stage(bus, registers, lane_span):
    """Lane select, reference select and tag compare of one partition."""
    slots = []
    errors = []
    for slot in range(SLOTS_PER_PARTITION):
        clusters = lane_clusters(registers.select, slot, lane_span)
        reference = registers.reference[slot]
        if reference is None:
            reference = UNKNOWN
        elif reference >= CLUSTERS:
            reference = None
        outcomes = tag_check_slot(bus, clusters, reference)
        slots.append(outcomes)
        errors.extend(lane_errors(outcomes))
    return slots, errors


def build_word(lanes, default_pointer, default_data, templates, slot):
    hits = [lane.hit for lane in lanes]
    valids = [lane.valid for lane in lanes]
    winner = hits.index(1) if 1 in hits else valids.index(1)
    if hits[winner]:
        pointer = lanes[winner].pointer
    else:
        pointer = default_pointer[winner]
    if pointer is None:
        value, mask = UNKNOWN_BITS
    else:
        value, mask = templates[slot * TEMPLATE_ENTRIES + pointer]

    # place lane data, reply on a hit and default otherwise
    for lane_index, lane in enumerate(lanes):
        data = lane.data if lane.hit else default_data[lane_index]
        low = LANE_DATA_LOW + DATA_BITS * lane_index
        value |= (data[0] & DATA_MASK) << low
        mask |= (data[1] & DATA_MASK) << low

    # place flags
    hit_flags = sum(hit << lane_index for lane_index, hit in enumerate(hits))
    tag_error = int(any(lane.error for lane in lanes))
    flags = 1 | (hit_flags << 1) | (winner << 5) | (tag_error << 7)
    value |= flags << VALID_BIT
    mask |= 0xFF << VALID_BIT
    return value, mask


def merge_stage(slots, registers, templates):
    """Merge, default substitution and template read of one partition."""
    merged = []
    reads = False
    for slot, outcomes in enumerate(slots):
        lanes = slice(slot * LANES_PER_SLOT, (slot + 1) * LANES_PER_SLOT)
        default_pointer = registers.default_pointer[lanes]
        default_data = registers.default_data[lanes]
        words = []
        for outcome in outcomes:
            if outcome is UNKNOWN:
                words.append(UNKNOWN)
                reads = True
            elif not outcome.sends:
                words.append(HOLD)
            else:
                words.append(build_word(outcome.lanes, default_pointer, default_data, templates, slot))
                reads = True
        merged.append(words)
    return merged, reads


def word_stage(previous, words):
    """Word register: a slot that sends no word keeps every bit but bit 184."""
    candidates = []
    for word in words:
        if word is HOLD:
            candidates.append((previous[0] & ~(1 << VALID_BIT), previous[1] | (1 << VALID_BIT)))
        elif word is UNKNOWN:
            candidates.append(UNKNOWN_BITS)
        else:
            candidates.append(word)
    return combine(candidates)


class Block:
    """mrg_top with its four partitions, advanced one rising edge at a time."""

    def __init__(self, lane_span=LANE_SPAN, error_count_edge=COUNT_AT_MERGE, first_edge=0):
        self.lane_span = lane_span
        self.count_variants = {
            COUNT_AT_COMPARE: (0,),
            COUNT_AT_MERGE: (1,),
            COUNT_AT_EITHER: (0, 1),
        }[error_count_edge]
        self.now = first_edge - 1
        self.powered_up = True
        self.rst_low = False
        self.reset_edge = None
        self.release_edge = None
        self.ready_wait = 0
        self.templates = [[UNKNOWN_BITS] * TEMPLATE_WORDS for _ in range(PARTITIONS)]
        self.words = [UNKNOWN_BITS] * SLOTS
        self.responses = []
        self.words_taken = 0
        self.responses_checked = 0
        self._reset_state(first_edge)

    def _reset_state(self, edge):
        self.top = TopRegisters()
        self.stream_top = TopRegisters()
        self.partitions = [PartitionRegisters() for _ in range(PARTITIONS)]
        self.stream_partitions = [PartitionRegisters() for _ in range(PARTITIONS)]
        self.refused = frozenset({0})
        self.counters = ErrorCounters(edge)
        self.schedule = {}
        self.clears = {}
        self.packet = None
        self.refill_until = [NEVER] * CLUSTERS
        self.refill_end = [0] * CLUSTERS
        self.samples = {}
        self.aligned = [NO_REPLY] * CLUSTERS
        self.spine = [NO_REPLY] * CLUSTERS
        self.bus = [NO_REPLY] * CLUSTERS
        self.lane_regs = [[[IDLE_SLOT]] * SLOTS_PER_PARTITION for _ in range(PARTITIONS)]
        self.lane_errors = [0] * LANES
        self.merge_regs = [[[HOLD]] * SLOTS_PER_PARTITION for _ in range(PARTITIONS)]
        self.lookup_read_edge = None

    # Outputs left by the last edge

    def expected(self):
        edge = self.now
        line = edge + 1
        entering = self.reset_edge is not None and edge - self.reset_edge < RESET_ENTRY_EDGES
        if self.powered_up or entering:
            words = [UNKNOWN_BITS] * SLOTS
        else:
            words = list(self.words)
        low = 0 if self._handshake_low(line) else None
        head = self.responses[0] if self.responses else None
        return ExpectedOutputs(words, low, low, not (self.powered_up or entering), head)

    def _handshake_low(self, line):
        if self.powered_up:
            return False
        if self.rst_low:
            return line - self.reset_edge > CONFIG_RESET_EDGES
        return line <= self.release_edge + PARTITION_RESET_EDGES

    def response_choices(self, response, edge):
        """Values that the host may receive for a response transferred at this edge, None for any."""
        if response.bits is not None:
            value, mask = response.bits
            if mask != ones(CONFIG_BITS):
                return None
            return {value}
        if response.choices is not None:
            return set(response.choices)
        last = min(response.read_before, edge - 1)
        if last < response.read_after:
            return set()
        return self.counters.values_between(self.count_variants, response.counter, response.read_after, last)

    # One rising edge

    def edge(self, inputs):
        edge = self.now + 1
        findings = []
        self._check_handshake_outputs(edge, inputs, findings)
        self.now = edge

        # follow rst_n, with an unknown rst_n taken as asserted
        if inputs.rst_n != 1:
            if not self.rst_low:
                self._enter_reset(edge)
            self._hold_reset(edge, inputs, findings)
            return findings
        if self.rst_low:
            self._release_reset(edge, findings)
        if self.powered_up:
            return findings

        increments = self._data_path(edge, inputs)
        self.counters.step(edge, increments, self.clears.pop(edge, set()))
        self._apply_writes(edge, findings)
        self._config_ports(edge, inputs, findings)
        if edge % 256 == 0:
            self._prune(edge)
        return findings

    def _check_handshake_outputs(self, edge, inputs, findings):
        expected = self.expected()
        outputs = (
            ("cfg_in_ready", expected.cfg_in_ready, inputs.cfg_in_ready),
            ("cfg_out_valid", expected.cfg_out_valid, inputs.cfg_out_valid),
        )
        for name, rule, seen in outputs:
            if rule == 0 and seen != 0:
                findings.append(Finding(edge, name + " during reset", "0", "x" if seen is None else str(seen)))
            elif expected.controls_known and seen is None:
                findings.append(Finding(edge, name, "0 or 1", "x"))

    # Reset

    def _enter_reset(self, edge):
        self.powered_up = False
        self.rst_low = True
        self.reset_edge = edge
        self.release_edge = None

        # mark template words whose write was still in flight, since it may or may not land
        for items in self.schedule.values():
            for kind, target, index, value in items:
                if kind in ("template", "template unknown"):
                    self.templates[target][index] = UNKNOWN_BITS
        responses = self.responses
        self._reset_state(edge)
        self.responses = responses
        self.words = [UNKNOWN_BITS] * SLOTS

    def _hold_reset(self, edge, inputs, findings):
        self.words = [word_stage(word, [HOLD]) for word in self.words]
        if edge - self.reset_edge > CONFIG_RESET_EDGES:
            return
        if handshake(inputs.cfg_out_valid, inputs.cfg_out_ready) == 1 and self.responses:
            self._check_response(edge, inputs.cfg_out_data, findings)

    def _release_reset(self, edge, findings):
        self.rst_low = False
        self.release_edge = edge
        self.ready_wait = 0
        self.responses = []
        self.packet = None
        self.refill_until = [edge + TOP_RESET_EDGES + 1] * CLUSTERS
        length = edge - self.reset_edge
        if length < MINIMUM_RESET_EDGES:
            findings.append(Finding(edge, "rst_n low edges", f"at least {MINIMUM_RESET_EDGES}", str(length), severity="note"))

    # Data path

    def _data_path(self, edge, inputs):
        # update word registers
        for partition in range(PARTITIONS):
            for slot in range(SLOTS_PER_PARTITION):
                index = partition * SLOTS_PER_PARTITION + slot
                self.words[index] = word_stage(self.words[index], self.merge_regs[partition][slot])

        # merge and read templates
        merge_regs = []
        for partition in range(PARTITIONS):
            merged, reads = merge_stage(self.lane_regs[partition], self.partitions[partition], self.templates[partition])
            merge_regs.append(merged)
            if reads:
                self.lookup_read_edge = edge
        merge_errors = self.lane_errors

        # select lanes and compare tags
        lane_regs = []
        compare_errors = []
        for partition in range(PARTITIONS):
            slots, errors = lane_stage(self.bus, self.partitions[partition], self.lane_span)
            lane_regs.append(slots)
            compare_errors.extend(errors)

        # shift spine and bus input registers
        self.bus = self.spine
        self.spine = self.aligned
        self.aligned = self._align(edge)

        # capture the port register, dropping replies while the top is in reset
        if edge <= self.release_edge + TOP_RESET_EDGES:
            self.samples[edge] = [NO_REPLY] * CLUSTERS
        else:
            self.samples[edge] = split_replies(inputs)
        self.samples.pop(edge - 40, None)

        self.merge_regs = merge_regs
        self.lane_regs = lane_regs
        self.lane_errors = compare_errors
        return compare_errors, merge_errors

    def _align(self, edge):
        enable = self.top.traffic_enable
        bus = []
        for cluster in range(CLUSTERS):
            code = self.top.delay[cluster]
            if enable == 0 or edge <= self.refill_until[cluster]:
                bus.append(NO_REPLY)
                continue
            if code is None:
                bus.append(UNKNOWN_REPLY)
                continue
            sample = self.samples.get(edge - 2 - code)
            reply = sample[cluster] if sample else NO_REPLY
            if enable is None and reply.valid != 0:
                reply = reply._replace(valid=None)
            bus.append(reply)
        return bus

    # Register and template writes that act at this edge

    def _apply_writes(self, edge, findings):
        for kind, target, index, value in self.schedule.pop(edge, []):
            if kind == "delay":
                self.top.delay[index] = value
                delay = 32 if value is None else value + 1
                self.refill_until[index] = edge + delay
            elif kind == "control":
                self.top.traffic_enable = value
            elif kind == "select":
                self.partitions[target].select[index] = value
            elif kind == "reference":
                self.partitions[target].reference[index] = value
            elif kind == "default pointer":
                self.partitions[target].default_pointer[index] = value
            elif kind == "default data":
                self.partitions[target].default_data[index] = value
            else:
                if self.lookup_read_edge == edge:
                    findings.append(Finding(edge, "template write", "no lookup reading the template memory", "a lookup at the same edge"))
                self.templates[target][index] = value if kind == "template" else UNKNOWN_BITS

    def _later(self, edge, kind, target, index, value):
        self.schedule.setdefault(edge, []).append((kind, target, index, value))

    # Configuration ports

    def _config_ports(self, edge, inputs, findings):
        held_off = edge <= self.release_edge + PARTITION_RESET_EDGES
        taken = handshake(inputs.cfg_in_valid, inputs.cfg_in_ready)
        if taken is None:
            findings.append(Finding(edge, "cfg_in handshake", "known valid and ready", "x"))
        elif taken and not held_off:
            self.words_taken += 1
            self._consume(edge, inputs.cfg_in_data, findings)

        # check that a waiting word is taken within the reset bound
        first = self.release_edge + PARTITION_RESET_EDGES + 1
        last = self.release_edge + CONFIG_READY_EDGES
        if first <= edge <= last:
            if inputs.cfg_in_valid == 1 and taken != 1:
                self.ready_wait += 1
            else:
                self.ready_wait = -NEVER
            if edge == last and self.ready_wait == last - first + 1:
                findings.append(Finding(edge, "cfg_in_ready after reset", f"a word taken by edge {last}", "none taken"))

        returned = handshake(inputs.cfg_out_valid, inputs.cfg_out_ready)
        if returned is None:
            findings.append(Finding(edge, "cfg_out handshake", "known valid and ready", "x"))
        elif returned and not held_off:
            self._check_response(edge, inputs.cfg_out_data, findings)

    def _check_response(self, edge, seen, findings):
        if not self.responses:
            findings.append(Finding(edge, "cfg_out_data", "no response outstanding", format_bits(seen, CONFIG_BITS)))
            return
        response = self.responses.pop(0)
        self.responses_checked += 1
        if response.bits is not None:
            value, mask = response.bits
            if mask & (~seen[1] | (value ^ seen[0])):
                findings.append(Finding(edge, "cfg_out_data", format_bits(response.bits, CONFIG_BITS), format_bits(seen, CONFIG_BITS)))
            return
        choices = self.response_choices(response, edge)
        if choices is None:
            return
        if seen[1] != ones(CONFIG_BITS) or seen[0] not in choices:
            expected = " or ".join(f"0x{value:x}" for value in sorted(choices)) or "no response yet"
            findings.append(Finding(edge, "cfg_out_data", expected, format_bits(seen, CONFIG_BITS)))

    def _consume(self, edge, data, findings):
        if self.packet is None:
            self._header(edge, data, findings)
            return
        packet = self.packet
        if packet.op == OP_WRITE:
            self._register_write(edge, packet.target, (packet.address + packet.index) % REGISTER_ADDRESSES, data)
        elif packet.op == OP_TEMPLATE and packet.target < PARTITIONS:
            entry = (packet.address + packet.index) % TEMPLATE_WORDS
            if packet.refused is False:
                self._later(edge + PARTITION_WRITE_EDGES, "template", packet.target, entry, data)
            elif packet.refused is None:
                self._later(edge + PARTITION_WRITE_EDGES, "template unknown", packet.target, entry, None)
        packet.index += 1
        if packet.index == packet.words:
            self.packet = None

    def _header(self, edge, data, findings):
        op = known_field(data, 62, 2)
        target = known_field(data, 58, 3)
        address = known_field(data, 32, 11)
        count = known_field(data, 0, 8)
        if None in (op, target, address, count):
            findings.append(Finding(edge, "cfg_in header", "known op, target, address and count", format_bits(data, CONFIG_BITS)))
            return
        if op == OP_READ:
            for index in range(count + 1):
                self.responses.append(self._read(edge, index, target, (address + index) % REGISTER_ADDRESSES))
            return
        packet = Packet(op, target, address, count + 1)
        if op == OP_TEMPLATE:
            packet.refused = self._refuse_template(target)
        self.packet = packet

    def _refuse_template(self, target):
        enable = self.stream_top.traffic_enable
        if enable == 0:
            return False

        # count the refusal, where a target with no template memory may or may not count
        counted = {min(value + 1, COUNTER_MAX) for value in self.refused}
        if target < PARTITIONS and enable == 1:
            self.refused = frozenset(counted)
        else:
            self.refused = frozenset(counted | self.refused)
        return True if enable == 1 else None

    def _register_write(self, edge, target, address, data):
        if target == TOP_TARGET:
            if address < DELAY_ADDRESS + CLUSTERS:
                value = known_field(data, 0, 5)
                self.stream_top.delay[address] = value
                delay = 32 if value is None else value + 1
                self.refill_end[address] = edge + TOP_WRITE_EDGES + delay
                self._later(edge + TOP_WRITE_EDGES, "delay", None, address, value)
            elif address == CONTROL_ADDRESS:
                value = known_field(data, 0, 1)
                self.stream_top.traffic_enable = value
                # a 1 waits for every line to refill
                acts = edge + TOP_WRITE_EDGES
                if value != 0:
                    acts = max(acts, *self.refill_end)
                self._later(acts, "control", None, None, value)
            elif address == REFUSED_ADDRESS:
                self.refused = frozenset({0})
            return
        if target >= PARTITIONS:
            return

        stream = self.stream_partitions[target]
        if LANE_ADDRESS <= address < LANE_ADDRESS + LANES_PER_PARTITION:
            lane = address - LANE_ADDRESS
            select = known_field(data, 0, 4)
            pointer = known_field(data, 8, 8)
            default = bits_field(data, 32, DATA_BITS)
            stream.select[lane] = select
            stream.default_pointer[lane] = pointer
            stream.default_data[lane] = default
            self._later(edge + PARTITION_WRITE_EDGES, "select", target, lane, select)
            self._later(edge + DEFAULT_WRITE_EDGES, "default pointer", target, lane, pointer)
            self._later(edge + DEFAULT_WRITE_EDGES, "default data", target, lane, default)
        elif SLOT_ADDRESS <= address < SLOT_ADDRESS + SLOTS_PER_PARTITION:
            slot = address - SLOT_ADDRESS
            value = known_field(data, 0, 4)
            stream.reference[slot] = value
            self._later(edge + PARTITION_WRITE_EDGES, "reference", target, slot, value)
        elif ERRORS_ADDRESS <= address < ERRORS_ADDRESS + LANES_PER_PARTITION:
            lane = target * LANES_PER_PARTITION + address - ERRORS_ADDRESS
            clear_edge = edge + PARTITION_WRITE_EDGES
            self.clears.setdefault(clear_edge, set()).add(lane)

            # limit earlier reads of this counter to the edges before the clear
            for response in self.responses:
                if response.counter == lane:
                    response.read_before = min(response.read_before, clear_edge - 1)

    def _read(self, edge, index, target, address):
        response = ExpectedResponse(edge, edge + PARTITION_READ_EDGES + index, bits=(0, ones(CONFIG_BITS)))
        if target == TOP_TARGET:
            if address < DELAY_ADDRESS + CLUSTERS:
                response.bits = field_bits(self.stream_top.delay[address], 0, 5)
            elif address == CONTROL_ADDRESS:
                response.bits = field_bits(self.stream_top.traffic_enable, 0, 1)
            elif address == REFUSED_ADDRESS:
                response.bits = None
                response.choices = self.refused
            return response
        if target >= PARTITIONS:
            return response

        stream = self.stream_partitions[target]
        if LANE_ADDRESS <= address < LANE_ADDRESS + LANES_PER_PARTITION:
            lane = address - LANE_ADDRESS
            default_value, default_mask = stream.default_data[lane]
            parts = [
                field_bits(stream.select[lane], 0, 4),
                field_bits(stream.default_pointer[lane], 8, 8),
                (default_value << 32, ones(CONFIG_BITS) & ~((ones(DATA_BITS) & ~default_mask) << 32)),
            ]
            value = 0
            mask = ones(CONFIG_BITS)
            for part_value, part_mask in parts:
                value |= part_value
                mask &= part_mask
            response.bits = (value, mask)
        elif SLOT_ADDRESS <= address < SLOT_ADDRESS + SLOTS_PER_PARTITION:
            response.bits = field_bits(stream.reference[address - SLOT_ADDRESS], 0, 4)
        elif ERRORS_ADDRESS <= address < ERRORS_ADDRESS + LANES_PER_PARTITION:
            response.bits = None
            response.counter = target * LANES_PER_PARTITION + address - ERRORS_ADDRESS
        return response

    def _prune(self, edge):
        oldest = edge
        for response in self.responses:
            if response.counter is not None:
                oldest = min(oldest, response.read_after)
        self.counters.prune(oldest)


def field_bits(value, low, width):
    """A register field inside a 64-bit read value, with unknown fields left undefined."""
    if value is None:
        return 0, ones(CONFIG_BITS) & ~(ones(width) << low)
    return value << low, ones(CONFIG_BITS)


def handshake(valid, ready):
    if valid == 0 or ready == 0:
        return 0
    if valid == 1 and ready == 1:
        return 1
    return None


def format_bits(bits, width):
    value, mask = bits
    digits = []
    for index in reversed(range((width + 3) // 4)):
        digit_mask = (mask >> (4 * index)) & 0xF
        digit_width = min(4, width - 4 * index)
        if digit_mask == ones(digit_width):
            digits.append(f"{(value >> (4 * index)) & 0xF:x}")
        elif digit_mask == 0:
            digits.append("x")
        else:
            digits.append("?")
    return "0x" + "".join(digits)
