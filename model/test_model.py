# Reference model self-test

import contextlib
import io
import os
import tempfile
import unittest

import check_trace
from mrg_model import (
    COUNT_AT_COMPARE,
    COUNT_AT_EITHER,
    COUNT_AT_MERGE,
    COUNTER_MAX,
    OP_READ,
    OP_TEMPLATE,
    OP_WRITE,
    TOP_TARGET,
    TOP_WRITE_EDGES,
    PortInputs,
    encode_header,
    next_count,
    ones,
)
from trace_generator import TraceGenerator

VALID = 1 << 184


def pack_word(template, data, hits, winner, tag_error):
    word = template
    for lane, value in enumerate(data):
        word |= value << (64 + 30 * lane)
    flags = 1 | (hits << 1) | (winner << 5) | (tag_error << 7)
    return word | (flags << 184)


def lane_data(word, lane):
    return (word[0] >> (64 + 30 * lane)) & ones(30)


def flags(word):
    return (word[0] >> 184) & 0xFF


def lane_register(select=0, pointer=0, data=0):
    return (data << 32) | (pointer << 8) | select


def write(target, address, *values):
    return [encode_header(OP_WRITE, target, address, len(values) - 1), *values]


def template_write(target, address, *values):
    return [encode_header(OP_TEMPLATE, target, address, len(values) - 1), *values]


def read(target, address, count=1):
    return [encode_header(OP_READ, target, address, count - 1)]


def started(**options):
    """A bench out of reset with its first configuration word allowed."""
    bench = TraceGenerator(**options)
    bench.reset(10)
    bench.idle(4)
    return bench


def enable_traffic(bench, replies=None):
    return bench.send(*write(TOP_TARGET, 0x010, 1), replies=replies)


def read_back(bench, target, address):
    """Choices accepted for one register read."""
    before = len(bench.responses)
    bench.send(*read(target, address))
    bench.drain_responses()
    edge, value, choices = bench.responses[before]
    return choices


def lookup(bench, replies):
    """Send one reply set and return the edge at which the port register took it."""
    return bench.step(replies=replies)


class ModelTest(unittest.TestCase):

    def setUp(self):
        print(f"\nchecking {self._testMethodName[5:].replace('_', ' ')}", end="", flush=True)

    def assertClean(self, bench):
        errors = [str(finding) for finding in bench.findings if finding.severity == "error"]
        self.assertEqual(errors, [])

    def test_counter_rules(self):
        self.assertEqual(next_count(7, 1, False), 8)
        self.assertEqual(next_count(7, 1, True), 0)
        self.assertEqual(next_count(7, 0, True), 0)
        self.assertEqual(next_count(COUNTER_MAX, 1, False), COUNTER_MAX)
        self.assertEqual(next_count(7, None, False), None)
        self.assertEqual(next_count(None, None, True), 0)

    def test_hit_and_miss_with_defaults(self):
        bench = started()
        lanes = [lane_register(0, 0x10 + lane, 0x1000 + lane) for lane in range(4)]
        bench.send(*write(0, 0x000, *lanes))
        bench.send(*template_write(0, 0x010, 0xAAAA0010))
        bench.send(*template_write(0, 0x021, 0xBBBB0021))
        enable_traffic(bench)
        bench.idle(3)

        # hit on cluster 1, others miss
        hit_edge = lookup(bench, {0: (0, 5, 0x77, 7), 1: (1, 5, 0x21, 0x3000001), 2: (0, 5, 0, 9), 3: (0, 5, 0, 11)})
        miss_edge = lookup(bench, {cluster: (0, 5, 0x30, cluster) for cluster in range(4)})
        bench.idle(10)
        self.assertClean(bench)

        expected = pack_word(0xBBBB0021, [0x1000, 0x3000001, 0x1002, 0x1003], 0b0010, 1, 0)
        self.assertEqual(bench.words_after[hit_edge + 7][0], (expected, ones(192)))
        self.assertEqual(bench.words_after[hit_edge + 6][0][0] & VALID, 0)

        expected = pack_word(0xAAAA0010, [0x1000, 0x1001, 0x1002, 0x1003], 0, 0, 0)
        self.assertEqual(bench.words_after[miss_edge + 7][0], (expected, ones(192)))

        # slot 3 selects the same clusters with zero defaults and an unwritten template
        value, mask = bench.words_after[hit_edge + 7][3]
        self.assertEqual(mask & ones(64), 0)
        self.assertEqual(lane_data((value, mask), 1), 0x3000001)
        self.assertEqual(lane_data((value, mask), 0), 0)
        self.assertEqual(flags((value, mask)), 0b00100101)

    def tag_case(self, bench, tags, valid=(0, 1, 2, 3), extra=None):
        replies = {cluster: (1, tags[cluster], 0x40 + cluster, 0x100 + cluster) for cluster in valid}
        replies.update(extra or {})
        edge = lookup(bench, replies)
        bench.idle(8)
        return bench.words_after[edge + 7][0]

    def test_reference_tag_rule(self):
        bench = started()
        bench.send(*template_write(0, 0x040, 0xC0DE0040, 0xC0DE0041, 0xC0DE0042, 0xC0DE0043))
        bench.send(*write(0, 0x000, *[lane_register(0, 0x50 + lane, 0) for lane in range(4)]))
        bench.send(*template_write(0, 0x050, 0xDEF00050))
        enable_traffic(bench)
        bench.idle(3)

        # three lanes against the reference cluster 0: the reference's tag decides, however many lanes disagree
        word = self.tag_case(bench, {0: 4, 1: 5, 2: 5, 3: 5})
        self.assertEqual(word[0], pack_word(0xC0DE0040, [0x100, 0, 0, 0], 0b0001, 0, 1))
        self.assertEqual(read_back(bench, 0, 0x020), {0})
        self.assertEqual(read_back(bench, 0, 0x021), {1})
        self.assertEqual(read_back(bench, 0, 0x02C), {0})
        self.assertEqual(read_back(bench, 0, 0x02D), {1})

        # every lane on the reference's tag
        word = self.tag_case(bench, {0: 6, 1: 6, 2: 6, 3: 6})
        self.assertEqual(word[0], pack_word(0xC0DE0040, [0x100, 0x101, 0x102, 0x103], 0b1111, 0, 0))

        # two against two with reference cluster 2
        bench.send(*write(0, 0x010, 2))
        word = self.tag_case(bench, {0: 7, 1: 7, 2: 9, 3: 9})
        self.assertEqual(word[0], pack_word(0xC0DE0042, [0, 0, 0x102, 0x103], 0b1100, 2, 1))

        # one against one with the reference cluster not valid: both lanes count and no word is sent
        bench.send(*write(0, 0x010, 0), *write(0, 0x020, 0, 0, 0, 0))
        edge = lookup(bench, {1: (1, 3, 0x41, 0x101), 2: (1, 8, 0x42, 0x102)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0] & VALID, 0)
        self.assertEqual(read_back(bench, 0, 0x021), {1})
        self.assertEqual(read_back(bench, 0, 0x022), {1})

        # reference naming no cluster: every valid lane counts, no word
        bench.send(*write(0, 0x010, 12))
        edge = lookup(bench, {cluster: (1, 7, 0x40 + cluster, 0x100 + cluster) for cluster in range(4)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0] & VALID, 0)
        self.assertEqual(read_back(bench, 0, 0x020), {1})
        self.assertEqual(read_back(bench, 0, 0x021), {2})
        self.assertEqual(read_back(bench, 0, 0x023), {1})

        # reference cluster outside the slot's lanes
        bench.send(*write(0, 0x010, 6), *write(0, 0x020, 0, 0, 0, 0))
        word = self.tag_case(bench, {0: 7, 1: 7, 2: 9, 3: 9}, extra={6: (0, 9, 0, 0)})
        self.assertEqual(word[0], pack_word(0xC0DE0042, [0, 0, 0x102, 0x103], 0b1100, 2, 1))

        # a single valid lane with a stale tag against that reference: a miss with the default pointer
        word = self.tag_case(bench, {0: 7}, valid=(0,), extra={6: (0, 8, 0, 0)})
        self.assertEqual(word[0], pack_word(0xDEF00050, [0, 0, 0, 0], 0, 0, 1))

        # two clusters with one stale tag against that reference: both count, the aligned lane hits
        word = self.tag_case(bench, {0: 7, 1: 7, 2: 9}, valid=(0, 1, 2), extra={6: (0, 9, 0, 0)})
        self.assertEqual(word[0], pack_word(0xC0DE0042, [0, 0, 0x102, 0], 0b0100, 2, 1))
        self.assertEqual(read_back(bench, 0, 0x020), {3})
        self.assertEqual(read_back(bench, 0, 0x021), {2})
        self.assertEqual(read_back(bench, 0, 0x022), {0})

        # reference tag matching neither side: every lane misses, default pointer of lane 0
        word = self.tag_case(bench, {0: 7, 1: 7, 2: 9, 3: 9}, extra={6: (0, 11, 0, 0)})
        self.assertEqual(word[0], pack_word(0xDEF00050, [0, 0, 0, 0], 0, 0, 1))
        self.assertClean(bench)

    def test_lookup_without_reference(self):
        bench = started()
        bench.send(*write(0, 0x000, *[lane_register(0, 0, 0) for lane in range(4)]), *write(0, 0x010, 1))
        enable_traffic(bench)
        bench.idle(3)

        # cluster 2 one edge late, lookups far apart: the late reply is counted and never sent
        first = lookup(bench, {0: (1, 9, 1, 0x100), 1: (1, 9, 2, 0x101), 3: (1, 9, 4, 0x103)})
        lookup(bench, {2: (1, 9, 3, 0x102)})
        bench.idle(10)
        self.assertEqual(flags(bench.words_after[first + 7][0]), 0b00010111)
        self.assertEqual(bench.words_after[first + 8][0][0] & VALID, 0)
        self.assertEqual(read_back(bench, 0, 0x022), {1})
        self.assertEqual(read_back(bench, 0, 0x020), {0})
        self.assertClean(bench)

    def test_repeat_lanes_follow_their_cluster(self):
        bench = started()
        lanes = [lane_register(5, 0x10, 0x10), lane_register(4, 0x11, 0x11), lane_register(3, 0x12, 0x12), lane_register(11, 0x13, 0x13)]
        bench.send(*write(0, 0x000, *lanes), *write(0, 0x010, 2))
        bench.send(*template_write(0, 0x060, 0x60, 0x61))
        enable_traffic(bench)
        bench.idle(3)

        # cluster 5 stale on three lanes against the reference cluster 2: every lane on cluster 5 counts
        edge = lookup(bench, {5: (1, 20, 0x60, 0x105), 2: (1, 21, 0x61, 0x102)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0], pack_word(0x61, [0x10, 0x11, 0x12, 0x102], 0b1000, 3, 1))
        self.assertEqual(read_back(bench, 0, 0x020), {1})
        self.assertEqual(read_back(bench, 0, 0x022), {1})
        self.assertEqual(read_back(bench, 0, 0x023), {0})

        # aligned, the repeat lanes hit with their cluster
        edge = lookup(bench, {5: (1, 22, 0x60, 0x105), 2: (1, 22, 0x61, 0x102)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0], pack_word(0x60, [0x105, 0x105, 0x105, 0x102], 0b1111, 0, 0))

        # the stale cluster 5 as the reference: its lanes hit, and the aligned lane 3 counts instead
        bench.send(*write(0, 0x010, 5))
        edge = lookup(bench, {5: (1, 22, 0x60, 0x105), 2: (1, 23, 0x61, 0x102)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0], pack_word(0x60, [0x105, 0x105, 0x105, 0x13], 0b0111, 0, 1))
        self.assertEqual(read_back(bench, 0, 0x020), {1})
        self.assertEqual(read_back(bench, 0, 0x023), {1})
        self.assertClean(bench)

    def test_control_waits_for_refill(self):
        bench = started()
        bench.send(*write(0, 0x000, lane_register(5, 0, 0), lane_register(11, 0, 0)), *write(0, 0x010, 0))
        bench.idle(8)

        # D = 20 on cluster 5, then the enable in the next packet, with clusters 0 and 5 replying at every edge
        replies = {0: (1, 0, 0, 0x30), 5: (1, 0, 0, 0x55)}
        bench.send(*write(TOP_TARGET, 0x005, 19), replies=replies)
        written = bench.block.now + TOP_WRITE_EDGES
        enable_traffic(bench, replies=replies)

        # cluster 0 alone would make words while cluster 5 refills
        bench.idle(40, replies=replies)
        self.assertClean(bench)
        self.assertEqual(bench.words_after[written + 25][0][0] & VALID, 0)
        self.assertEqual(lane_data(bench.words_after[written + 26][0], 0), 0x55)

    def clear_against_error(self, error_edge, offset):
        """Tag error whose sample edge is offset from the edge at which the clear is taken."""
        bench = started(error_count_edge=error_edge)
        enable_traffic(bench)
        bench.idle(3)
        # lane 1 against the reference cluster 0
        misaligned = {0: (1, 5, 0, 0), 1: (1, 4, 0, 0), 2: (1, 5, 0, 0)}
        lookup(bench, misaligned)
        bench.idle(8)
        bench.pending.extend(write(0, 0x021, 0))
        if offset < 0:
            bench.step(replies=misaligned)
            bench.step()
        elif offset == 0:
            bench.step()
            bench.step(replies=misaligned)
        else:
            bench.step()
            bench.step()
            bench.step(replies=misaligned)
        bench.idle(8)
        self.assertClean(bench)
        return read_back(bench, 0, 0x021)

    def test_counter_clear_against_increment(self):
        # counting at the tag compare edge, which is sample edge + 5 at D = 1
        self.assertEqual(self.clear_against_error(COUNT_AT_COMPARE, 0), {0})
        self.assertEqual(self.clear_against_error(COUNT_AT_COMPARE, -1), {0})
        self.assertEqual(self.clear_against_error(COUNT_AT_COMPARE, 1), {1})

        # counting one edge later at the merge
        self.assertEqual(self.clear_against_error(COUNT_AT_MERGE, 0), {1})
        self.assertEqual(self.clear_against_error(COUNT_AT_MERGE, -1), {0})
        self.assertEqual(self.clear_against_error(COUNT_AT_EITHER, 0), {0, 1})

    def test_delay_1_and_32(self):
        for code in (0, 31):
            bench = started()
            bench.send(*write(TOP_TARGET, 0x000, *[code] * 4))
            bench.idle(40)
            enable_traffic(bench)
            bench.idle(3)
            edge = lookup(bench, {cluster: (0, 1, 0, cluster) for cluster in range(4)})
            bench.idle(code + 10)
            delay = code + 1
            self.assertEqual(bench.words_after[edge + 5 + delay][0][0] & VALID, 0)
            self.assertEqual(bench.words_after[edge + 6 + delay][0][0] & VALID, VALID)
            self.assertEqual(bench.words_after[edge + 7 + delay][0][0] & VALID, 0)
            self.assertClean(bench)

    def test_fill_mask_after_delay_write(self):
        bench = started()
        enable_traffic(bench)

        # cluster 0 alone, its data naming the sample edge
        def replies():
            edge = bench.block.now + 1
            return {0: (1, edge % 64, 0, edge)}

        for _ in range(12):
            bench.step(replies=replies())
        bench.pending.extend(write(TOP_TARGET, 0x000, 3))
        bench.step(replies=replies())
        taken = bench.step(replies=replies())
        for _ in range(20):
            bench.step(replies=replies())
        self.assertClean(bench)

        # D = 1 up to the write, nothing while the line refills, then D = 4 from sample taken + 1
        for edge in range(taken - 2, taken + 16):
            word = bench.words_after[edge][0]
            if edge <= taken + 6:
                self.assertEqual(lane_data(word, 0), edge - 7, edge)
                self.assertTrue(word[0] & VALID)
            elif edge <= taken + 10:
                self.assertFalse(word[0] & VALID, edge)
            else:
                self.assertTrue(word[0] & VALID, edge)
                self.assertEqual(lane_data(word, 0), edge - 10, edge)

    def test_traffic_enable_at_aligned_register(self):
        bench = started()

        def replies():
            edge = bench.block.now + 1
            return {0: (1, 1, 0, edge)}

        bench.pending.extend(write(TOP_TARGET, 0x010, 1))
        bench.step(replies=replies())
        start = bench.step(replies=replies())
        for _ in range(10):
            bench.step(replies=replies())
        bench.pending.extend(write(TOP_TARGET, 0x010, 0))
        bench.step(replies=replies())
        stop = bench.step(replies=replies())
        for _ in range(10):
            bench.step(replies=replies())
        self.assertClean(bench)

        self.assertFalse(bench.words_after[start + 6][0][0] & VALID)
        self.assertEqual(lane_data(bench.words_after[start + 7][0], 0), start)
        self.assertEqual(lane_data(bench.words_after[stop + 6][0], 0), stop - 1)
        self.assertFalse(bench.words_after[stop + 7][0][0] & VALID)
        self.assertEqual(lane_data(bench.words_after[stop + 7][0], 0), stop - 1)

    def test_lane_write_during_traffic(self):
        bench = started()
        enable_traffic(bench)

        # cluster 0 hits and cluster 2 misses, so lane 0 shows which setting it used
        def replies():
            edge = bench.block.now + 1
            return {0: (1, 1, 0, edge), 2: (0, 1, 0, 0)}

        for _ in range(10):
            bench.step(replies=replies())
        bench.pending.extend(write(0, 0x000, lane_register(2, 0, 0x2222)))
        bench.step(replies=replies())
        taken = bench.step(replies=replies())
        for _ in range(12):
            bench.step(replies=replies())
        self.assertClean(bench)

        self.assertEqual(lane_data(bench.words_after[taken + 7][0], 0), taken)
        self.assertEqual(flags(bench.words_after[taken + 7][0]) & 0b10, 0b10)
        self.assertEqual(lane_data(bench.words_after[taken + 8][0], 0), 0x2222)
        self.assertEqual(flags(bench.words_after[taken + 8][0]) & 0b10, 0)
        self.assertEqual(read_back(bench, 0, 0x000), {lane_register(2, 0, 0x2222)})

    def test_template_write_refused_with_traffic(self):
        bench = started()
        bench.send(*write(0, 0x000, lane_register(0, 0x10, 0)))
        bench.send(*template_write(0, 0x010, 0x1111))
        enable_traffic(bench)
        bench.send(*template_write(0, 0x010, 0x5555))
        bench.idle(6)
        edge = lookup(bench, {0: (0, 1, 0, 0)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0] & ones(64), 0x1111)
        self.assertEqual(read_back(bench, TOP_TARGET, 0x011), {1})

        # a load after a stop reaches the lookups once traffic runs again
        bench.send(*write(TOP_TARGET, 0x010, 0), *template_write(0, 0x010, 0x5555))
        enable_traffic(bench)
        bench.idle(3)
        edge = lookup(bench, {0: (0, 1, 0, 0)})
        bench.idle(8)
        self.assertEqual(bench.words_after[edge + 7][0][0] & ones(64), 0x5555)

        # a refused template write to the top may or may not count
        bench.send(*template_write(TOP_TARGET, 0x000, 0))
        self.assertEqual(read_back(bench, TOP_TARGET, 0x011), {1, 2})
        bench.send(*write(TOP_TARGET, 0x011, 0))
        self.assertEqual(read_back(bench, TOP_TARGET, 0x011), {0})
        self.assertClean(bench)

    def test_reset_in_mid_traffic(self):
        bench = started()
        enable_traffic(bench)
        traffic = {cluster: (1, 1, 0, cluster) for cluster in range(12)}
        bench.idle(12, replies=traffic)
        low = bench.block.now + 1
        for _ in range(10):
            bench.step(rst_n=0, replies=traffic)
        release = bench.block.now + 1

        # words are unknown for six edges, then invalid
        for edge in range(low, release):
            for slot in range(16):
                value, mask = bench.words_after[edge][slot]
                if edge - low < 6:
                    self.assertEqual(mask, 0)
                else:
                    self.assertEqual((value & VALID, mask & VALID), (0, VALID))
        self.assertTrue(bench.words_after[low - 1][0][0] & VALID)

        # the first word offered after reset waits until every level has left it
        bench.pending.extend(read(TOP_TARGET, 0x010))
        for edge in range(release, release + 4):
            self.assertEqual(bench.block.expected().cfg_in_ready, 0)
            bench.step(replies=traffic)
        self.assertIsNone(bench.block.expected().cfg_in_ready)
        bench.step(replies=traffic)
        self.assertFalse(bench.pending)
        bench.drain_responses()
        self.assertEqual(bench.responses[-1][2], {0})
        bench.idle(10, replies=traffic)
        self.assertFalse(bench.block.expected().insn_word[0][0] & VALID)
        self.assertClean(bench)

    def test_reset_bounds_are_checked(self):
        bench = TraceGenerator()
        bench.reset(10)
        release = bench.block.now + 1
        for _ in range(3):
            bench.step()
        findings = bench.block.edge(PortInputs(cfg_in_valid=1, cfg_in_ready=1, cfg_in_data=(0, ones(64))))
        self.assertTrue(any("cfg_in_ready during reset" in str(finding) for finding in findings))

        # a word held from the first allowed edge must be taken by edge release + 8
        bench = TraceGenerator()
        bench.reset(10)
        release = bench.block.now + 1
        findings = []
        for edge in range(release, release + 9):
            findings += bench.block.edge(PortInputs(cfg_in_valid=1, cfg_in_ready=0, cfg_in_data=(0, ones(64))))
        self.assertTrue(any("after reset" in str(finding) for finding in findings))

    def test_handshake_low_one_edge_into_reset(self):
        bench = started()
        bench.step(rst_n=0)
        offered = PortInputs(rst_n=0, cfg_in_valid=1, cfg_in_ready=1, cfg_in_data=(0, ones(64)), cfg_out_valid=1, cfg_out_ready=0)

        # the outputs before the top's reset asserts may still be high
        self.assertIsNone(bench.block.expected().cfg_in_ready)
        self.assertEqual(bench.block.edge(offered), [])

        # from the edge after the first low sample both are 0
        self.assertEqual(bench.block.expected().cfg_in_ready, 0)
        self.assertEqual(bench.block.expected().cfg_out_valid, 0)
        fields = {finding.field for finding in bench.block.edge(offered)}
        self.assertEqual(fields, {"cfg_in_ready during reset", "cfg_out_valid during reset"})

    def test_unknown_reply_valid(self):
        bench = started()
        enable_traffic(bench)
        bench.idle(3)
        edge = bench.block.now + 1
        inputs = PortInputs(rst_n=1, reply_valid=(0b0001, ones(12) & ~1), reply_data=(0, 0))
        bench.block.edge(inputs)
        bench.idle(8)

        # slot 0 and slot 3 read cluster 0, the others stay invalid
        self.assertEqual(bench.words_after[edge + 7][0][1], 0)
        self.assertEqual(bench.words_after[edge + 7][3][1], 0)
        self.assertEqual(bench.words_after[edge + 7][1][1] & VALID, VALID)
        self.assertClean(bench)


class TraceTest(unittest.TestCase):

    def setUp(self):
        print(f"\nchecking {self._testMethodName[5:].replace('_', ' ')}", end="", flush=True)

    def scenario(self):
        bench = started()
        bench.in_ready_pattern = lambda edge: int(edge % 3 != 0)
        bench.out_ready_pattern = lambda edge: int(edge % 4 != 1)
        lanes = [lane_register(lane % 3, 0x20 + lane, 0x300 + lane) for lane in range(16)]
        bench.send(*write(1, 0x000, *lanes), *write(1, 0x010, 3, 4, 5, 6))
        bench.send(*template_write(1, 0x000, *[0x9000 + entry for entry in range(64)]))
        enable_traffic(bench)
        for edge in range(60):
            replies = {cluster: ((edge + cluster) % 2, (edge + (cluster == 5)) % 64, edge % 64, edge * 16 + cluster) for cluster in range(12) if (edge * cluster) % 5 != 3}
            bench.step(replies=replies)
        bench.send(*read(1, 0x000, 4), *read(1, 0x020, 16), *read(TOP_TARGET, 0x010, 2))
        bench.drain_responses()
        bench.idle(4)
        return bench

    def run_check(self, lines):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "bench.trace")
            with open(path, "w") as trace:
                trace.write("# bench header\n" + "\n".join(lines) + "\n")
            output = io.StringIO()
            with contextlib.redirect_stdout(output):
                status = check_trace.main([path, "--progress", "50"])
        return status, output.getvalue()

    def test_clean_trace_passes(self):
        bench = self.scenario()
        self.assertEqual([str(finding) for finding in bench.findings if finding.severity == "error"], [])
        status, output = self.run_check(bench.lines)
        self.assertEqual(status, 0, output)
        self.assertIn("PASS", output)

    def test_unknown_payload_of_idle_clusters_passes(self):
        lines = self.scenario().lines
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[3] == "000":
                fields[4:8] = ["x"] * 4
                lines[index] = " ".join(fields)
        status, output = self.run_check(lines)
        self.assertEqual(status, 0, output)

    def test_corrupted_word_fails(self):
        bench = self.scenario()
        lines = list(bench.lines)
        # flip a bit of lane 0 data in the first valid word of slot 4
        start = len(lines[0].split()[-1]) - 48 * 5
        for index, line in enumerate(lines):
            fields = line.split()
            word = fields[-1][start:start + 48]
            if "x" not in word and int(word, 16) & VALID:
                digit = start + 28
                fields[-1] = fields[-1][:digit] + f"{int(fields[-1][digit], 16) ^ 1:x}" + fields[-1][digit + 1:]
                lines[index] = " ".join(fields)
                break
        status, output = self.run_check(lines)
        self.assertEqual(status, 1)
        self.assertIn(f"cycle {fields[1]} slot 4 lane 0 data", output)

    def test_corrupted_response_fails(self):
        bench = self.scenario()
        lines = list(bench.lines)
        for index, line in enumerate(lines):
            fields = line.split()
            if fields[11] == "1" and fields[12] == "1":
                fields[13] = f"{int(fields[13], 16) ^ 0x100:016x}"
                lines[index] = " ".join(fields)
                break
        status, output = self.run_check(lines)
        self.assertEqual(status, 1)
        self.assertIn("cfg_out_data", output)

    def test_missing_line_fails(self):
        lines = self.scenario().lines
        del lines[30]
        status, output = self.run_check(lines)
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main()
