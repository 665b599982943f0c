#!/usr/bin/env python3
import argparse
import random
import sys
from collections import Counter
from functools import partial
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model.sgc_model import (BASE_REVISION, DEFAULT_RESULT, ECO_REVISION, EVENT_CLOSE,  # noqa: E402
                             EVENT_CONFIRM, EVENT_DATA, EVENT_OPEN, STATE_ESTABLISHED, Case,
                             Descriptor, ModelError, Operation, Phase, Slice, Way, fold_key, flow_hash,
                             rotl16, run_case, write_case)

GENERATOR = "tests/cases/gen_cases.py"
DRAIN_MARGIN = 24

# KEY FIELDS
DPORT_BYTE = 10
SPORT_BYTE = 8
PROTO_BYTE = 12
META_BYTE = 15
TCP = 6
UDP = 17


# NODE ENCODING

def leaf(verdict):
    return (1 << 63) | (verdict & 0xFFFFFF)


def internal(byte, mask, value, on_true, on_false, less_equal=False):
    return ((int(less_equal) << 62) | (byte << 58) | (on_false << 48) | (on_true << 38)
            | ((mask & 0xFFFF) << 16) | (value & 0xFFFF))


def verdict(rule, allow=True, log=False, mirror=False, qos=0):
    return (rule << 8) | (qos << 3) | (int(mirror) << 2) | (int(log) << 1) | int(allow)


def field_of(key, meta, byte):
    return ((((meta << 128) | key)) >> (8 * byte)) & 0xFFFF


# FLOWS AND SCHEDULES

class Builder:
    def __init__(self, name, seed, ctrl=None):
        self.rng = random.Random(seed)
        self.case = Case(name, ctrl)
        self.phase = self.case.phases[0]
        self.tag = self.rng.randrange(0x10000)
        self.taken = set()
        self.expected = {}  # tag: lookup outcome that the case relies on

    def commit(self, nodes):
        self.phase = Phase(nodes=nodes)
        self.case.phases.append(self.phase)

    def key(self, slice_number=None, set_number=None, dport=None, sport=None, proto=None):
        rng = self.rng
        while True:
            words = [rng.getrandbits(16) for _ in range(8)]
            if dport is not None:
                words[5] = dport
            if sport is not None:
                words[4] = sport
            if proto is not None:
                words[6] = (words[6] & 0xFF00) | proto
            target_slice = rng.randrange(4) if slice_number is None else slice_number
            target_set = rng.randrange(512) if set_number is None else set_number
            high = rng.randrange(32)
            folded = (high << 11) | (((target_set ^ high) & 0x1FF) << 2) | target_slice
            rest = 0
            for index in range(1, 8):
                rest ^= rotl16(words[index], index)
            words[0] = folded ^ rest
            key = sum(word << (16 * index) for index, word in enumerate(words))
            if key not in self.taken:
                break
        assert fold_key(key) == folded and flow_hash(key) == (target_slice, target_set)
        self.taken.add(key)
        return key

    def send(self, earliest, key, event=EVENT_DATA, klass=None, expect=None):
        klass = self.rng.randrange(64) if klass is None else klass
        self.phase.descriptors.append(Descriptor(earliest, key, self.tag, (klass << 2) | event))
        if expect is not None:
            self.expected[self.tag] = expect
        self.tag = (self.tag + 1) & 0xFFFF

    def stall(self, start, length):
        self.phase.stalls.append((start, length))

    def free_sets(self, slice_number, count, bank=None):
        chosen = []
        while len(chosen) < count:
            candidate = self.rng.randrange(512)
            if bank is not None and candidate & 1 != bank:
                continue
            if (slice_number, candidate) in self.taken or candidate in chosen:
                continue
            self.taken.add((slice_number, candidate))
            chosen.append(candidate)
        return chosen


# RULE TABLES

def single_leaf_tree(result):
    return {0: leaf(result)}


def port_split_tree():
    return {0: internal(DPORT_BYTE, 0xFFFF, 1000, 1, 2, less_equal=True),
            1: leaf(verdict(0x0101, qos=3)),
            2: leaf(verdict(0x0102, allow=False, log=True))}


def ladder_tree():
    # Rung i matches the low byte of the destination port against i, so a walk for port byte d
    # ends at level d + 2. Ports from 11 up read twelve internal nodes and end too deep.
    nodes = {}
    for rung in range(12):
        less_equal = rung % 2 == 1
        nodes[rung] = internal(DPORT_BYTE, 0x00FF, rung, 100 + rung, rung + 1, less_equal)
        nodes[100 + rung] = leaf(verdict(0x200 + rung, qos=rung % 32, log=rung % 3 == 0))
    nodes[12] = leaf(verdict(0x2FF))
    return nodes


def loop_tree():
    never = (0x0000, 0x0001)  # (F & 0) == 1 is always false
    nodes = {
        0: internal(PROTO_BYTE, 0x00FF, TCP, 1, 5),
        1: internal(DPORT_BYTE, 0xFFFF, 1023, 3, 2, less_equal=True),
        2: leaf(verdict(0x0007, allow=False)),
        3: internal(DPORT_BYTE, 0xFFFF, 22, 30, 4),
        4: internal(DPORT_BYTE, 0xFFFF, 80, 31, 3),
        5: internal(PROTO_BYTE, 0x00FF, UDP, 6, 32),
        6: internal(SPORT_BYTE, 0xFFFF, 0x0400, 33, 40, less_equal=True),
        30: leaf(verdict(0x0016, qos=7)),
        31: leaf(verdict(0x0050, mirror=True)),
        32: leaf(0x000000),
        33: leaf(0x000000),
    }
    for index in range(40, 53):
        nodes[index] = internal(META_BYTE, never[0], never[1], 33, index + 1)
    nodes[53] = leaf(verdict(0x0035))
    return nodes


def random_tree(rng, keys, depth_limit, node_limit, loop_chance=0.0):
    nodes = {}
    stack = [(0, 1, [])]
    next_index = 1
    while stack:
        index, depth, ancestors = stack.pop()
        stop = depth > 2 and rng.random() < 0.15
        if stop or depth > depth_limit or next_index + 2 > node_limit:
            nodes[index] = leaf(0 if rng.random() < 0.1 else rng.getrandbits(24))
            continue
        key = rng.choice(keys)
        meta = rng.randrange(256)
        byte = rng.randrange(16)
        mask = rng.choice([0xFFFF, 0x00FF, 0xFF00, 0x0F0F, 1 << rng.randrange(16),
                           3 << rng.randrange(15), 0x0101 << rng.randrange(8)])
        less_equal = rng.random() < 0.4
        value = field_of(key, meta, byte) & mask
        if less_equal:
            value = min(0xFFFF, value + rng.randrange(0x100))
        on_true = next_index
        on_false = next_index + 1
        next_index += 2
        if loop_chance and ancestors and rng.random() < loop_chance:
            next_index -= 1
            on_false = rng.choice(ancestors)
        nodes[index] = internal(byte, mask, value, on_true, on_false, less_equal)
        for child in {on_true, on_false} - set(ancestors) - {index}:
            if child not in nodes:
                stack.append((child, depth + 1, ancestors + [index]))
    return nodes


def events(rng, weights=(70, 10, 10, 10)):
    return rng.choices((EVENT_DATA, EVENT_OPEN, EVENT_CONFIRM, EVENT_CLOSE), weights)[0]


# CASES

def first_then_hits():
    build = Builder("first_then_hits", 101)
    keys = [build.key() for _ in range(32)]
    build.phase.nodes = random_tree(build.rng, keys, 4, 40)
    for number, key in enumerate(keys):
        build.send(3 * number, key, EVENT_OPEN)
        if number % 5 == 0:
            build.send(3 * number, key, EVENT_CONFIRM)
    for _ in range(8):
        order = keys[:]
        build.rng.shuffle(order)
        for key in order:
            build.send(700, key, events(build.rng, (85, 5, 5, 5)))
    return build.case


def hits_one_slice():
    build = Builder("hits_one_slice", 102)
    keys = [build.key(1, set_number) for set_number in build.free_sets(1, 24)]
    build.phase.nodes = single_leaf_tree(verdict(0x0123, qos=4))
    for number, key in enumerate(keys):
        build.send(4 * number, key)
    for _ in range(600):
        build.send(400, build.rng.choice(keys))
    return build.case


def hits_spread():
    build = Builder("hits_spread", 103)
    keys = [build.key(number % 4) for number in range(96)]
    build.phase.nodes = random_tree(build.rng, keys, 6, 60)
    for number, key in enumerate(keys):
        build.send(6 * number, key, EVENT_OPEN)
    for _ in range(1200):
        build.send(900, build.rng.choice(keys), events(build.rng, (90, 3, 4, 3)))
    return build.case


def same_set_distance():
    build = Builder("same_set_distance", 104)
    build.phase.nodes = port_split_tree()
    start = 0

    def flows(count, slice_number=None):
        slice_number = build.rng.randrange(4) if slice_number is None else slice_number
        set_number = build.free_sets(slice_number, 1)[0]
        port = build.rng.choice([80, 443, 2000])
        return [build.key(slice_number, set_number, dport=port) for _ in range(count)]

    for distance in range(1, 5):
        # first and second packet of one flow
        first, = flows(1)
        build.send(start, first, EVENT_OPEN)
        build.send(start + distance, first, EVENT_CONFIRM)
        start += 60

        # two and three flows of one set
        pair = flows(2)
        build.send(start, pair[0])
        build.send(start + distance, pair[1])
        start += 60
        triple = flows(3)
        for number, key in enumerate(triple):
            build.send(start + number * distance, key)
        start += 60

        # a write on a fresh hit followed by a read of the same set
        warm = flows(2)
        build.send(start, warm[0])
        build.send(start + 60, warm[0], EVENT_CONFIRM)
        build.send(start + 60 + distance, warm[0], EVENT_CLOSE)
        build.send(start + 60 + 2 * distance, warm[1])
        build.send(start + 60 + 3 * distance, warm[0], EVENT_OPEN)
        start += 140

    # lookups of a flow around the install of its own first walk
    for offset in range(8, 28):
        first, = flows(1)
        build.send(start, first, EVENT_OPEN)
        build.send(start + offset, first, EVENT_CONFIRM)
        start += 50

    # a miss of a second flow around the install of the first
    for offset in range(10, 26):
        pair = flows(2)
        build.send(start, pair[0])
        build.send(start + offset, pair[1])
        start += 50
    return build.case


def ways_pending_evict():
    build = Builder("ways_pending_evict", 105)
    build.phase.nodes = port_split_tree()
    start = 0
    for round_number in range(12):
        slice_number = round_number % 4
        set_number = build.free_sets(slice_number, 1)[0]
        keys = [build.key(slice_number, set_number, dport=build.rng.choice([53, 8080]))
                for _ in range(6)]
        a, b, c, d, e, f = keys

        # both ways pending, then a miss without install rights
        build.send(start, a)
        build.send(start + 1, b)
        build.send(start + 2, c)
        build.send(start + 3, a)

        # eviction by the victim bit, then hits and misses of the evicted
        build.send(start + 80, c)
        build.send(start + 81, d)
        build.send(start + 140, a)
        build.send(start + 141, b)
        build.send(start + 142, c)
        build.send(start + 143, d)

        # one way pending: the other way is replaced
        build.send(start + 220, e)
        build.send(start + 222, f)
        build.send(start + 223, e)
        build.send(start + 300, e)
        build.send(start + 301, f)
        start += 360
    return build.case


def walk_depth():
    build = Builder("walk_depth", 106)
    build.phase.nodes = ladder_tree()
    start = 0

    def flow(port_byte, slice_number=None):
        return build.key(slice_number, dport=(build.rng.randrange(256) << 8) | port_byte)

    # one walk at a time, levels 2 to 12 and too deep
    single = []
    for port_byte in range(14):
        key = flow(port_byte)
        single.append(key)
        build.send(start, key)
        start += 60

    # two walks at once, every pair of lengths
    for first in range(0, 12, 2):
        for second in range(0, 12, 3):
            build.send(start, flow(first))
            build.send(start, flow(second))
            start += 70

    # a burst over every slice
    burst = [flow(build.rng.randrange(16)) for _ in range(30)]
    for key in burst:
        build.send(start, key)
    start += 600

    # hits of everything walked
    for key in single + burst:
        build.send(start, key)
    return build.case


def too_deep_loop():
    build = Builder("too_deep_loop", 107)
    build.phase.nodes = loop_tree()
    keys = []
    for dport, sport, proto in [(22, 5000, TCP), (80, 5001, TCP), (443, 5002, TCP),
                                (8080, 5003, TCP), (53, 0x0035, UDP), (53, 0x0400, UDP),
                                (53, 0x0401, UDP), (123, 0x9000, UDP), (0, 0, 1), (0, 0, 47)]:
        for _ in range(3):
            keys.append(build.key(dport=dport, sport=sport, proto=proto))
    build.rng.shuffle(keys)
    for number, key in enumerate(keys):
        build.send(10 * number, key)
    start = 10 * len(keys) + 200
    for number, key in enumerate(keys):
        build.send(start + number // 3, key)
    start += 200
    for key in keys[:10]:
        build.send(start, key)
        build.send(start, key)
    return build.case


def request_queue_fill():
    build = Builder("request_queue_fill", 108)
    build.phase.nodes = ladder_tree()
    warm = [build.key(number % 3, dport=0x0100) for number in range(24)]
    for number, key in enumerate(warm):
        build.send(5 * number, key)
    deep = [build.key(3, dport=(10 if number % 4 else 14)) for number in range(48)]
    for key in deep:
        build.send(300, key)
    for _ in range(300):
        build.send(300, build.rng.choice(warm))
    for number, key in enumerate(deep[:24]):
        build.send(2000 + number, key)
    return build.case


def output_backpressure():
    build = Builder("output_backpressure", 109)
    keys = [build.key() for _ in range(40)]
    build.phase.nodes = random_tree(build.rng, keys, 5, 40)
    for number, key in enumerate(keys):
        build.send(4 * number, key)
    late = [build.key() for _ in range(12)]
    for number in range(1500):
        if number % 125 == 60:
            build.send(300, late[number // 125])
        build.send(300, build.rng.choice(keys))
    for start, length in [(310, 1), (320, 2), (330, 3), (345, 5), (360, 12), (400, 30),
                          (500, 100), (700, 13), (730, 11), (1200, 40)]:
        build.stall(start, length)
    for start in range(900, 1000, 2):
        build.stall(start, 1)
    for start in range(1000, 1100, 4):
        build.stall(start, 2)
    return build.case


def state_events():
    build = Builder("state_events", 110)
    build.phase.nodes = port_split_tree()
    keys = [build.key(number % 4, dport=build.rng.choice([22, 1500])) for number in range(16)]
    start = 0
    for key in keys[:8]:
        build.send(start, key, EVENT_OPEN)
        start += 6

    # fresh hits through every state change
    start = 200
    for sequence in [(EVENT_CONFIRM, EVENT_DATA, EVENT_CLOSE, EVENT_OPEN, EVENT_CONFIRM),
                     (EVENT_CLOSE, EVENT_CLOSE, EVENT_OPEN, EVENT_OPEN, EVENT_DATA),
                     (EVENT_CONFIRM, EVENT_CONFIRM, EVENT_CLOSE, EVENT_CONFIRM, EVENT_OPEN)]:
        for event in sequence:
            for key in keys[:8]:
                build.send(start, key, event)
        start += 80

    # events on pending hits
    for number, key in enumerate(keys[8:]):
        build.send(start, key, EVENT_OPEN)
        build.send(start + 1, key, EVENT_CONFIRM)
        build.send(start + 2, key, EVENT_CLOSE if number % 2 else EVENT_OPEN)
        build.send(start + 3, key, EVENT_CONFIRM)
        start += 30
    start += 100
    for _ in range(400):
        build.send(start, build.rng.choice(keys), events(build.rng, (25, 25, 25, 25)))
    return build.case


def write_buffer_pressure():
    build = Builder("write_buffer_pressure", 111)
    build.phase.nodes = single_leaf_tree(verdict(0x0F0F, log=True))
    even = [build.key(0, set_number) for set_number in build.free_sets(0, 16, bank=0)]
    odd = [build.key(0, set_number) for set_number in build.free_sets(0, 16, bank=1)]
    for number, key in enumerate(even + odd):
        build.send(4 * number, key)

    # every hit writes, and every read keeps bank 0 busy
    start = 300
    for number in range(300):
        build.send(start, even[number % 16], EVENT_CLOSE if number % 32 < 16 else EVENT_OPEN)

    # alternating banks, then one set over and over
    for number in range(300):
        pool = even if number % 2 == 0 else odd
        build.send(start, pool[(number // 2) % 16], EVENT_CLOSE if (number // 32) % 2 else EVENT_OPEN)
    for number in range(100):
        build.send(start, even[0], EVENT_CLOSE if number % 2 else EVENT_OPEN)

    # a few sets of both banks, writes mixed with plain hits
    few = even[:3] + odd[:3]
    for _ in range(400):
        build.send(start, build.rng.choice(few), events(build.rng, (50, 25, 0, 25)))
    return build.case


def write_credit_returns():
    # Two writes to one set, a plain hit and a read of the other bank: the second write merges
    # while the older entry leaves and the hit returns its credit, three returns in one cycle.
    build = Builder("write_credit_returns", 115)
    build.phase.nodes = single_leaf_tree(verdict(0x0A0A))
    even = [build.key(2, set_number) for set_number in build.free_sets(2, 8, bank=0)]
    odd = [build.key(2, set_number) for set_number in build.free_sets(2, 4, bank=1)]
    for number, key in enumerate(even + odd):
        build.send(4 * number, key)
    closed = set()

    def write(key):
        build.send(200, key, EVENT_OPEN if key in closed else EVENT_CLOSE)
        closed.symmetric_difference_update({key})

    for _ in range(80):
        first, second = build.rng.sample(even, 2)
        write(first)
        write(second)
        write(second)
        build.send(200, build.rng.choice(even))
        build.send(200, build.rng.choice(odd), build.rng.choice([EVENT_DATA, EVENT_DATA, EVENT_OPEN]))
    return build.case


def walker_round_robin():
    build = Builder("walker_round_robin", 112)
    build.phase.nodes = ladder_tree()
    start = 0
    for burst in range(6):
        order = [3, 2, 1, 0] if burst % 2 else [1, 3, 0, 2]
        for repeat in range(3):
            for slice_number in order:
                build.send(start, build.key(slice_number, dport=build.rng.choice([1, 6, 10])))
        start += 300
    for number in range(40):
        build.send(start + 40 * number, build.key(number % 4, dport=build.rng.choice([0, 3])))
        build.send(start + 40 * number, build.key((number + 2) % 4, dport=2))
    return build.case


def random_mix(name, seed, flow_count, set_pool, count):
    build = Builder(name, seed)
    rng = build.rng
    slots = [(rng.randrange(4), rng.randrange(512)) for _ in range(set_pool)]
    keys = []
    for _ in range(flow_count):
        slice_number, set_number = rng.choice(slots)
        keys.append(build.key(slice_number, set_number, dport=rng.choice([22, 80, 443, rng.getrandbits(16)]),
                              proto=rng.choice([TCP, UDP, 1])))
    build.phase.nodes = random_tree(rng, keys, 12, 120, loop_chance=0.05)
    cycle = 0
    for _ in range(count):
        gap = 0 if rng.random() < 0.6 else int(rng.expovariate(0.2))
        cycle += gap
        build.send(cycle, rng.choice(keys), events(rng))
    stall_at = 0
    while stall_at < cycle:
        stall_at += rng.randrange(20, 200)
        build.stall(stall_at, rng.choice([1, 1, 2, 3, 8, 20, 45]))
    return build.case


CASES = {
    "first_then_hits": first_then_hits,
    "hits_one_slice": hits_one_slice,
    "hits_spread": hits_spread,
    "same_set_distance": same_set_distance,
    "ways_pending_evict": ways_pending_evict,
    "walk_depth": walk_depth,
    "too_deep_loop": too_deep_loop,
    "request_queue_fill": request_queue_fill,
    "output_backpressure": output_backpressure,
    "state_events": state_events,
    "write_buffer_pressure": write_buffer_pressure,
    "write_credit_returns": write_credit_returns,
    "walker_round_robin": walker_round_robin,
    "random_mix_a": lambda: random_mix("random_mix_a", 113, 300, 300, 2500),
    "random_mix_b": lambda: random_mix("random_mix_b", 114, 120, 24, 1500),
}


# PENDING FAST PATH CASES
# Each runs with CTRL bit 0 set (_on) and clear (_off) on identical traffic. The first phase
# installs and establishes flows under the old rules, and the commit to the second makes them
# stale, so that a stale hit leaves a pending way that still holds the old verdict.

OLD_RULES = [(443, verdict(0x0443, qos=2)), (80, verdict(0x0080)),
             (8080, verdict(0x8080, mirror=True)), (22, verdict(0x0022, allow=False, log=True))]
NEW_RULES = [(443, verdict(0x1443, qos=5)), (80, verdict(0x1080, allow=False, log=True)),
             (8080, verdict(0x9080, qos=1)), (22, verdict(0x1022))]


def port_chain_tree(rules, default=verdict(0x00FF, allow=False)):
    nodes = {}
    for rung, (port, result) in enumerate(rules):
        nodes[rung] = internal(DPORT_BYTE, 0xFFFF, port, 100 + rung, rung + 1)
        nodes[100 + rung] = leaf(result)
    nodes[len(rules)] = leaf(default)
    return nodes


def establish(build, keys, start=0, spacing=6):
    """Open every flow, then confirm each once its walk has installed; returns the next free cycle."""
    for number, key in enumerate(keys):
        build.send(start + spacing * number, key, EVENT_OPEN, expect="miss")
    start += spacing * len(keys) + 300
    for number, key in enumerate(keys):
        build.send(start + 2 * number, key, EVENT_CONFIRM, expect="fresh")
    return start + 2 * len(keys) + 60


def eco_established_allow(name, ctrl):
    build = Builder(name, 201, ctrl)
    build.phase.nodes = port_chain_tree(OLD_RULES)
    ports = [443, 80, 8080]
    keys = [build.key(number % 4, dport=ports[number % 3]) for number in range(24)]
    establish(build, keys)
    build.commit(port_chain_tree(NEW_RULES))

    # one flow at a time: stale hit, pending hits before the install, fresh hit after it
    start = 0
    for key in keys[:12]:
        build.send(start, key, expect="stale")
        for offset, event in [(1, EVENT_DATA), (2, EVENT_OPEN), (3, EVENT_CONFIRM), (5, EVENT_DATA),
                              (8, EVENT_DATA)]:
            build.send(start + offset, key, event, expect="fast")
        build.send(start + 80, key, expect="fresh")
        start += 100

    # twelve stale hits back to back, then their pending hits at full rate
    burst = keys[12:]
    for key in burst:
        build.send(start, key, expect="stale")
    for _ in range(48):
        build.send(start, build.rng.choice(burst), build.rng.choice([EVENT_DATA, EVENT_OPEN, EVENT_CONFIRM]))
    start += 900
    for key in keys:
        build.send(start, key, expect="fresh")
    return build


def eco_pending_kinds(name, ctrl):
    build = Builder(name, 202, ctrl)
    build.phase.nodes = port_chain_tree(OLD_RULES)

    def flows(port):
        return [build.key(number, dport=port) for number in range(4)]

    deny = flows(22)
    new_allow = flows(443)
    closed = flows(443)
    confirm_on_stale = flows(8080)
    close_first = flows(443)
    close_stale = flows(80)
    reference = flows(8080)

    # old rules: states new, established and closed
    established = deny + closed + close_first + close_stale + reference
    opened = established + new_allow + confirm_on_stale
    start = establish(build, established)
    for number, key in enumerate(new_allow + confirm_on_stale):
        build.send(start + 6 * number, key, EVENT_OPEN, expect="miss")
    start += 300
    for number, key in enumerate(closed):
        build.send(start + 2 * number, key, EVENT_CLOSE, expect="fresh")
    build.commit(port_chain_tree(NEW_RULES))

    # a stale hit, then pending hits one cycle apart
    start = 0
    fast, pending = "fast", "pending"

    def sequence(key, stale_event, hits):
        nonlocal start
        build.send(start, key, stale_event, expect="stale")
        for offset, (event, kind) in enumerate(hits, 1):
            build.send(start + offset, key, event, expect=kind)
        start += 60

    for key in deny:
        sequence(key, EVENT_DATA, [(EVENT_DATA, pending), (EVENT_CONFIRM, pending), (EVENT_OPEN, pending)])
    for key in new_allow:
        sequence(key, EVENT_DATA, [(EVENT_DATA, pending), (EVENT_CONFIRM, pending), (EVENT_DATA, pending)])
    for key in closed:
        sequence(key, EVENT_DATA, [(EVENT_DATA, pending), (EVENT_OPEN, pending), (EVENT_CONFIRM, pending),
                                   (EVENT_DATA, pending)])
    for key in confirm_on_stale:
        sequence(key, EVENT_CONFIRM, [(EVENT_DATA, fast), (EVENT_OPEN, fast), (EVENT_DATA, fast)])
    for key in close_first:
        sequence(key, EVENT_DATA, [(EVENT_CLOSE, fast), (EVENT_DATA, pending), (EVENT_OPEN, pending),
                                   (EVENT_CONFIRM, pending)])
    for key in close_stale:
        sequence(key, EVENT_CLOSE, [(EVENT_DATA, pending), (EVENT_OPEN, pending)])
    for key in reference:
        sequence(key, EVENT_DATA, [(EVENT_DATA, fast), (EVENT_CONFIRM, fast), (EVENT_DATA, fast)])

    # a way allocated by a miss stays new while pending
    late = flows(443) + flows(8080)
    for key in late:
        build.send(start, key, EVENT_OPEN, expect="miss")
        build.send(start + 1, key, EVENT_CONFIRM, expect=pending)
        build.send(start + 2, key, EVENT_DATA, expect=pending)
        build.send(start + 3, key, EVENT_DATA, expect=pending)
        start += 60

    # every way installed
    start += 300
    for key in opened + late:
        build.send(start, key, expect="fresh")
    return build


def eco_hit_order(name, ctrl):
    build = Builder(name, 203, ctrl)
    rng = build.rng
    build.phase.nodes = port_chain_tree(OLD_RULES)
    old = [build.key(number % 4, dport=443 if number % 2 else 8080) for number in range(16)]
    establish(build, old)
    build.commit(port_chain_tree(NEW_RULES))

    # new flows, four of them in the sets of old ones
    shared = [build.key(*flow_hash(key), dport=443) for key in old[:4]]
    spread = [build.key(number % 4, dport=8080) for number in range(12)]
    start = establish(build, shared + spread)

    # at full rate: one stale hit after another, each followed by pending hits of the
    # latest old flows mixed with fresh hits of the new ones on every slice
    for number, key in enumerate(old):
        build.send(start, key, expect="stale")
        for _ in range(19):
            pool = old[max(0, number - 1):number + 1] if rng.random() < 0.5 else shared + spread
            build.send(start, rng.choice(pool), events(rng, (90, 5, 5, 0)))
    for offset, length in [(40, 6), (70, 1), (90, 3), (150, 12), (260, 2)]:
        build.stall(start + offset, length)
    start += 1000
    for key in old + shared + spread:
        build.send(start, key, expect="fresh")
    return build


def eco_install_race(name, ctrl):
    build = Builder(name, 204, ctrl)
    build.phase.nodes = port_chain_tree(OLD_RULES)
    keys = [build.key(number % 4, dport=443) for number in range(30)]
    establish(build, keys)
    build.commit(port_chain_tree(NEW_RULES))

    # a second hit at every distance around the install of the stale hit's walk
    start = 0
    for offset, key in zip(range(6, 36), keys):
        build.send(start, key, expect="stale")
        build.send(start + offset, key, EVENT_DATA if offset % 3 else EVENT_CLOSE)
        start += 60
    start += 200
    for key in keys:
        build.send(start, key, expect="fresh")
    return build


def eco_random(name, ctrl):
    build = Builder(name, 205, ctrl)
    rng = build.rng
    slots = [(rng.randrange(4), rng.randrange(512)) for _ in range(32)]
    keys = [build.key(*rng.choice(slots), dport=rng.choice([22, 80, 443, 8080, rng.getrandbits(16)]),
                      proto=rng.choice([TCP, UDP])) for _ in range(60)]
    for number in range(3):
        nodes = random_tree(rng, keys, 8, 80)
        for index, data in nodes.items():
            if data >> 63:
                nodes[index] = data & ~1 | int(rng.random() < 0.7)
        if number:
            build.commit(nodes)
        else:
            build.phase.nodes = nodes
        weights = (30, 20, 40, 10) if number == 0 else (75, 6, 12, 7)

        # packet trains of random flows
        cycle = 0
        for _ in range(250):
            cycle += int(rng.expovariate(0.1))
            key = rng.choice(keys)
            for _ in range(rng.choice([1, 1, 2, 3, 4, 6])):
                build.send(cycle, key, events(rng, weights))
        stall_at = 0
        while stall_at < cycle:
            stall_at += rng.randrange(30, 250)
            build.stall(stall_at, rng.choice([1, 2, 3, 8, 20]))
    return build


def eco_two_commits(name, ctrl):
    build = Builder(name, 206, ctrl)
    build.phase.nodes = port_chain_tree(OLD_RULES)
    ports = [443, 80, 8080]
    old = [build.key(number % 4, dport=ports[number % 3]) for number in range(12)]
    establish(build, old)

    # Two commits with no traffic between them: the old flows are two generations behind and
    # their ways are scrubbed, so they walk again however their old verdicts read.
    build.commit(port_chain_tree(NEW_RULES))
    build.commit(port_chain_tree(NEW_RULES))
    start = 0
    for key in old:
        build.send(start, key, expect="miss")
        for offset in (1, 2, 3, 5, 8):
            build.send(start + offset, key, expect="pending")
        start += 60
    start += 300
    for number, key in enumerate(old):
        build.send(start + 2 * number, key, EVENT_CONFIRM, expect="fresh")
    late = [build.key(number % 4, dport=ports[number % 3]) for number in range(12)]
    establish(build, late, start + 2 * len(old) + 60)

    # one commit on: every allowed flow takes the fast path again
    build.commit(port_chain_tree(OLD_RULES))
    start = 0
    for key in old + late:
        allowed = field_of(key, 0, DPORT_BYTE) != 80
        build.send(start, key, expect="stale")
        for offset in (1, 2, 3, 5, 8):
            build.send(start + offset, key, expect="fast" if allowed else "pending")
        start += 60
    start += 300
    for key in old + late:
        build.send(start, key, expect="fresh")
    return build


def check_far_stale():
    """Phases start quiet and after the scrub pass, so no case reaches a stale hit two generations
    behind or a pending way older than its lookup. Both are checked on a model slice instead."""
    problems = []
    for fast_path in (False, True):
        part = Slice(0, Counter(), [], ECO_REVISION)
        part.fast_path = fast_path
        part.sets[0][0] = Way(True, False, STATE_ESTABLISHED, 1, verdict(0x0443), 0x1234)
        for tag in range(2):
            part.lookup(Operation(False, 0, 0, tag, 3, key=0x1234))
        kinds = [kind for _, kind in part.log]
        if kinds != ["stale", "pending"] or part.sets[0][0].verdict != DEFAULT_RESULT:
            problems.append(f"a stale hit two generations behind gives {kinds}")

        part.sets[0][0] = Way(True, True, STATE_ESTABLISHED, 2, verdict(0x0443), 0x1234)
        part.log.clear()
        part.lookup(Operation(False, 0, 0, 2, 3, key=0x1234))
        kinds = [kind for _, kind in part.log]
        if kinds != ["pending"]:
            problems.append(f"a pending way one generation behind its lookup gives {kinds}")
    return problems


ECO_CASES = {f"{family.__name__}_{suffix}": partial(family, f"{family.__name__}_{suffix}", ctrl)
             for family in (eco_established_allow, eco_pending_kinds, eco_hit_order, eco_install_race,
                            eco_random, eco_two_commits)
             for suffix, ctrl in (("on", 1), ("off", 0))}


# LENGTH AND SUMMARY

def settle(case, revisions=(BASE_REVISION,)):
    """Run each phase long enough for every verdict on every revision, then cut it a little after
    the last one. Returns {revision: (trace, model)}."""
    for index, phase in enumerate(case.phases):
        partial = Case(case.name, case.ctrl, case.phases[:index + 1])
        expected = sum(len(item.descriptors) for item in partial.phases)
        last = max((item.earliest for item in phase.descriptors), default=0) + max(
            (start + length for start, length in phase.stalls), default=0)
        phase.cycles = last + 20000
        quiet_from = 0
        for revision in revisions:
            trace, model = run_case(partial, revision)
            if trace.status is None or model.stats["accepted"] != expected:
                raise ModelError(f"{case.name}: phase {index} does not finish in {phase.cycles} cycles")
            quiet_from = max([quiet_from] + [cycle + 1 for cycle, _, _ in trace.phases[-1].verdicts])
        phase.cycles = quiet_from + DRAIN_MARGIN

    results = {}
    for revision in revisions:
        trace, model = run_case(case, revision)
        if trace.status is None:
            raise ModelError(f"{case.name}: not quiescent at the end")
        for index, (phase, record) in enumerate(zip(case.phases, trace.phases)):
            if len(record.verdicts) != len(phase.descriptors):
                raise ModelError(f"{case.name}: {len(record.verdicts)} verdicts for "
                                 f"{len(phase.descriptors)} descriptors in phase {index}")
        results[revision] = (trace, model)
    return results


def steady_hits(case, trace, first):
    """Descriptors from index first on must be accepted one per cycle and answered 8 cycles later."""
    phase, record = case.phases[0], trace.phases[0]
    answered = {tag: cycle for cycle, tag, _ in record.verdicts}
    accepted = record.accepted[first:]
    problems = []
    if any(later != earlier + 1 for earlier, later in zip(accepted, accepted[1:])):
        problems.append("hits are not accepted one per cycle")
    if any(answered[item.tag] != cycle + 8 for item, cycle in zip(phase.descriptors[first:], accepted)):
        problems.append("a hit is not answered 8 cycles after acceptance")
    return problems


INTENT = {
    "first_then_hits": lambda case, trace, stats: [] if stats["pending_hits"] else ["no pending hit"],
    "hits_one_slice": lambda case, trace, stats: steady_hits(case, trace, 24),
    "hits_spread": lambda case, trace, stats: steady_hits(case, trace, 96),
    "same_set_distance": lambda case, trace, stats: (
        [] if stats["pending_hits"] and stats["misses_both_pending"] else ["no collision"]),
    "ways_pending_evict": lambda case, trace, stats: (
        [] if stats["misses_both_pending"] and stats["evictions"] else ["no eviction"]),
    "walk_depth": lambda case, trace, stats: (
        [f"no walk of {level} levels" for level in range(2, 13) if not stats[f"walks_level_{level}"]]
        + ([] if stats["read_conflicts"] else ["contexts never meet at the node memory"])),
    "too_deep_loop": lambda case, trace, stats: (
        [] if stats["walks_too_deep"] and any(result == 0 for _, _, result in trace.phases[0].verdicts)
        else ["no default verdict"]),
    "request_queue_fill": lambda case, trace, stats: (
        [] if stats["queue_peak"] >= 10 else ["request queue stays short"]),
    "output_backpressure": lambda case, trace, stats: (
        [] if stats["out_queue_peak"] == 12 else ["output queue never fills"]),
    "write_credit_returns": lambda case, trace, stats: (
        [] if stats["wb_returns_deferred"] >= 20 else ["few cycles with three write credits due"]),
    "write_buffer_pressure": lambda case, trace, stats: (
        [] if stats["wb_returns_deferred"] and stats["buffer_peak"] >= 5 else ["write buffer stays empty"]),
}

# fewest fast-path hits that each case with the bit set must make
FAST_PATH_FLOOR = {
    "eco_established_allow": 70,
    "eco_pending_kinds": 28,
    "eco_hit_order": 40,
    "eco_install_race": 5,
    "eco_random": 10,
    "eco_two_commits": 60,
}


def accepted_lookups(case, trace, log):
    """(phase, acceptance cycle, tag, slice, outcome) of every descriptor."""
    outcome = dict(log)
    rows = []
    for number, (phase, record) in enumerate(zip(case.phases, trace.phases)):
        for item, cycle in zip(phase.descriptors, record.accepted):
            rows.append((number, cycle, item.tag, flow_hash(item.key)[0], outcome[item.tag]))
    return rows


def eco_intent(build, results):
    case = build.case
    fast_path = bool(case.ctrl)
    family = case.name.rsplit("_", 1)[0]
    trace, model = results[ECO_REVISION]
    base_trace, _ = results[BASE_REVISION]
    stats = model.stats
    rows = accepted_lookups(case, trace, model.log)
    problems = []

    # outcomes the case was built for
    outcome = dict(model.log)
    for tag, kind in build.expected.items():
        if kind == "fast" and not fast_path:
            kind = "pending"
        if outcome.get(tag) != kind:
            problems.append(f"tag {tag:04x} is a {outcome.get(tag)} lookup, not {kind}")

    # the bit clear must match the base revision exactly, the bit set must not
    same = (trace.phases, trace.status) == (base_trace.phases, base_trace.status)
    if fast_path:
        if stats["fast_path_hits"] < FAST_PATH_FLOOR[family]:
            problems.append(f"only {stats['fast_path_hits']} fast-path hits")
        if same:
            problems.append("the trace equals the base revision's")
    else:
        if stats["fast_path_hits"]:
            problems.append("fast-path hits with the bit clear")
        if not same:
            problems.append("the trace differs from the base revision's")

    # hit verdicts on the fixed path where vrd_ready stays high
    answered = {(number, tag): cycle for number, record in enumerate(trace.phases)
                for cycle, tag, _ in record.verdicts}
    for number, cycle, tag, _, kind in rows:
        if kind in ("fast", "fresh") and not case.phases[number].stalls and answered[number, tag] != cycle + 8:
            problems.append(f"{kind} hit {tag:04x} is not answered 8 cycles after acceptance")

    if family == "eco_hit_order" and fast_path:
        pairs = [(first[3] == second[3]) for first, second in zip(rows, rows[1:])
                 if second[1] == first[1] + 1 and {first[4], second[4]} == {"fast", "fresh"}]
        if pairs.count(True) < 10 or pairs.count(False) < 10:
            problems.append("few fast-path hits next to fresh hits on the same and on other slices")
    if family == "eco_install_race":
        second = {kind for number, _, tag, _, kind in rows if number == 1 and tag not in build.expected}
        wanted = {"fast" if fast_path else "pending", "fresh"}
        if not wanted <= second:
            problems.append(f"second hits are only {sorted(second)}")
    return problems


def summary(case, trace, model):
    stats = model.stats
    levels = [str(stats[f"walks_level_{level}"]) for level in range(1, 13)]
    low = sum(record.ready.count(0) for record in trace.phases)
    cycles = sum(phase.cycles for phase in case.phases)
    nodes = sum(len(phase.nodes) for phase in case.phases)
    descriptors = sum(len(phase.descriptors) for phase in case.phases)
    return (f"{case.name:22s} cycles {cycles:5d}  nodes {nodes:3d}  "
            f"descriptors {descriptors:4d}  ready low {low:4d}  "
            f"hits {stats['fresh_hits']:4d}  misses {stats['misses']:3d}  "
            f"pending {stats['pending_hits']:3d}  both pending {stats['misses_both_pending']:2d}  "
            f"evictions {stats['evictions']:3d}  queue peak {stats['queue_peak']:2d}  "
            f"output peak {stats['out_queue_peak']:2d}  buffer peak {stats['buffer_peak']}  "
            f"deferred {stats['wb_returns_deferred']}  merges {stats['buffer_merges']}  "
            f"too deep {stats['walks_too_deep']}  levels {'/'.join(levels)}"
            + (f"  phases {len(case.phases)}  stale {stats['stale_hits']}  fast path {stats['fast_path_hits']}"
               if len(case.phases) > 1 else ""))


def main():
    parser = argparse.ArgumentParser(description="Write the trace cases.")
    parser.add_argument("--out", type=Path, default=HERE)
    parser.add_argument("names", nargs="*", default=list(CASES) + list(ECO_CASES))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    problems = check_far_stale()
    if problems:
        sys.exit(f"model: {', '.join(problems)}")

    for name in args.names:
        if name in ECO_CASES:
            build = ECO_CASES[name]()
            case = build.case
            results = settle(case, (ECO_REVISION, BASE_REVISION))
            trace, model = results[ECO_REVISION]
            problems = eco_intent(build, results)
        else:
            case = CASES[name]()
            trace, model = settle(case)[BASE_REVISION]
            problems = INTENT.get(name, lambda *_: [])(case, trace, model.stats)
        if problems:
            sys.exit(f"{name}: {', '.join(problems[:8])}")
        write_case(args.out / f"{name}.case", case, GENERATOR)
        print(summary(case, trace, model))


if __name__ == "__main__":
    main()
