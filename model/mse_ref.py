#!/usr/bin/env python3
# ==============================================================================
# mse_ref.py: reference model of the speculation decision
# ==============================================================================

import argparse
import os
import random
import sys

# ------------------------------------------------------------------------------
# Index hash and fields
# ------------------------------------------------------------------------------

POLY = (1 << 8) | (1 << 3) | 1


def set_index(region):
    # x^8 = x^3 + 1: fold the bits above x^7 down until none is left
    value = region
    while value >> 8:
        high = value >> 8
        value = (value & 0xFF) ^ high ^ (high << 3)
    return value


def set_index_division(region):
    # plain long division, used only to check the fold
    value = region
    for bit in range(value.bit_length() - 1, 7, -1):
        if value >> bit & 1:
            value ^= POLY << (bit - 8)
    return value


def split_line(line):
    return line >> 6, line & 0x3F


def tag_of(region):
    return region >> 8 & 0xFFFFFFFF


# ------------------------------------------------------------------------------
# Tracker
# ------------------------------------------------------------------------------

class Way:
    def __init__(self):
        self.valid = False
        self.tag = 0
        self.last = 0
        self.stride = 0
        self.confidence = 0
        self.misses = 0
        self.hits = 0


class Tracker:
    """Stream tracker of the interface specification, section 5.

    Two readings are left open by the text: whether the victim counter is one
    per set or one for the block (global_victim), and whether a request with
    d = 0 gives an outcome update (zero_step_outcome).
    """

    def __init__(self, global_victim=False, zero_step_outcome=True):
        self.ways = [[Way() for _ in range(4)] for _ in range(256)]
        self.history = [[(0, 0, 0), (0, 0, 0)] for _ in range(256)]
        self.victim = [0] * 256
        self.global_victim = global_victim
        self.zero_step_outcome = zero_step_outcome
        self.enable = True
        self.threshold = 2

    def set_control(self, value):
        self.enable = bool(value & 1)
        threshold = value >> 1 & 7
        self.threshold = threshold if threshold else 1

    def request(self, line):
        """Returns (speculate, handle); handle names the stream for the outcome."""
        region, offset = split_line(line)
        index = set_index(region)
        tag = tag_of(region)
        ways = self.ways[index]

        for number, way in enumerate(ways):
            if way.valid and way.tag == tag:
                step = offset - way.last
                if step == 0:
                    handle = (index, number, tag) if self.zero_step_outcome else None
                    return False, handle
                if step == way.stride and way.stride != 0:
                    way.confidence = min(way.confidence + 1, 7)
                    match = True
                else:
                    way.stride = step
                    way.confidence = 0
                    match = False
                way.last = offset
                speculate = (match and way.confidence >= self.threshold
                             and way.hits <= way.misses and self.enable)
                return speculate, (index, number, tag)

        fold = (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3
        order = [(fold + step) & 3 for step in range(4)]
        number = next((n for n in order if not ways[n].valid), None)
        if number is None:
            counter = 0 if self.global_victim else index
            number = self.victim[counter]
            self.victim[counter] = (number + 1) & 3
            old = ways[number]
            self.history[index][old.tag & 1] = (old.tag & 0xFFFFFF, old.stride, old.confidence)
        way = Way()
        way.valid = True
        way.tag = tag
        way.last = offset
        # history way 0 wins when both hold the tag, so it is applied last
        for saved_tag, stride, confidence in reversed(self.history[index]):
            if saved_tag == tag & 0xFFFFFF:
                way.stride = stride
                way.confidence = confidence
        ways[number] = way
        return False, (index, number, tag)

    def outcome(self, handle, hit):
        if handle is None:
            return
        index, number, tag = handle
        way = self.ways[index][number]
        if not (way.valid and way.tag == tag):
            return
        if hit:
            way.hits += 1
        else:
            way.misses += 1
        if way.hits == 255 or way.misses == 255:
            way.hits >>= 1
            way.misses >>= 1


# ------------------------------------------------------------------------------
# Write-back buffers
# ------------------------------------------------------------------------------

class WriteBackBuffer:
    """Four-entry write-back buffer of the design specification, section 3.3.

    kind is "pointer" for a tag or history buffer and "use" for a counter
    buffer. order "lowest" replaces the lowest-numbered replaceable entry
    instead, and serves only to show that a phase tells the orders apart.
    """

    def __init__(self, kind, order="specified"):
        self.kind = kind
        self.order = order
        self.sets = [None] * 4
        self.dirty = [False] * 4
        self.used = [False] * 4
        self.pointer = 0

    def find(self, index):
        return self.sets.index(index) if index in self.sets else None

    def replaceable(self, pinned):
        return [entry for entry in range(4) if self.sets[entry] is None
                or (not self.dirty[entry] and self.sets[entry] not in pinned)]

    def victim(self, pinned):
        return next((entry for entry in range(4) if self.sets[entry] is not None
                     and self.dirty[entry] and self.sets[entry] not in pinned), None)

    def choose(self, candidates, highest):
        if self.order == "lowest":
            return candidates[0]
        if self.kind == "pointer":
            return self.pointer if self.pointer in candidates else candidates[0]
        unused = [entry for entry in candidates if not self.used[entry]]
        if not unused:
            self.used = [False] * 4
        pick = unused or candidates
        return pick[-1] if highest else pick[0]

    def take(self, entry, index):
        self.sets[entry] = index
        self.dirty[entry] = True
        self.used[entry] = True
        self.pointer = (entry + 1) & 3

    def post(self, index, pinned=()):
        """("merge" | "allocate" | "evict", entry)"""
        pinned = set(pinned) | {index}
        entry = self.find(index)
        if entry is not None:
            self.dirty[entry] = True
            self.used[entry] = True
            return "merge", entry
        candidates = self.replaceable(pinned)
        if candidates:
            entry = self.choose(candidates, highest=False)
            self.take(entry, index)
            return "allocate", entry
        entry = self.victim(pinned)
        self.take(entry, index)
        return "evict", entry

    def outcome(self, index, pinned=()):
        """A queued outcome read from the macro: ("merge" | "allocate" | "drop", entry)."""
        entry = self.find(index)
        if entry is not None:
            self.dirty[entry] = True
            self.used[entry] = True
            return "merge", entry
        candidates = self.replaceable(set(pinned))
        if not candidates:
            return "drop", None
        entry = self.choose(candidates, highest=True)
        self.take(entry, index)
        return "allocate", entry

    def drain(self, pinned=()):
        entry = self.victim(set(pinned))
        if entry is not None:
            self.dirty[entry] = False
        return entry


def history_order_held(order):
    """Held requests of the bench phase history_order, cycle by cycle.

    Sets 0 and 1 are evicted into the history buffer alone. Then set 0 takes
    three requests in every four cycles and sets 2 to 7 one each, in turn,
    and each of those posts five cycles after its request. A post that
    evicts while the request in cycle 0-1 reads the macro holds it.
    """
    buffer = WriteBackBuffer("pointer", order)
    for index in (0, 1):
        buffer.post(index)
        while buffer.drain() is not None:
            pass
    requests = []
    for index in range(2, 8):
        requests += [0, 0, 0, index]
    requests += [0] * 6 + [None] * 8
    held = 0
    for cycle, index in enumerate(requests):
        pinned = {index, requests[cycle - 1] if cycle else None}
        reads = index is not None and buffer.find(index) is None
        posted = requests[cycle - 5] if cycle >= 5 else None
        pinned.add(posted)
        if posted not in (None, 0):
            action, _ = buffer.post(posted, pinned)
            held += action == "evict" and reads
            if action == "evict":
                continue
        if not reads:
            buffer.drain(pinned)
    return held


def counter_use_order_drops(order):
    """Outcome drops of the bench phase counter_use_order.

    Streams 0 to 6 (A to G) of one way are posted alone, and A's outcome is
    allocated while D's repeated line pins D. Twelve outcomes of B then come
    one a cycle while E repeats its line. The queue is read in a cycle in
    which E skips the counter read, because its set is buffered.
    """
    buffer = WriteBackBuffer("use", order)
    for index in range(5):
        buffer.post(index)
        buffer.drain()
    buffer.outcome(0, pinned={3})
    for index in (5, 6):
        buffer.post(index)
        buffer.drain()
    slot_free = buffer.find(4) is not None
    queued = 0
    drops = 0
    for _ in range(12):
        queued += 1
        if queued > 8:
            queued = 8
            drops += 1
        if slot_free:
            action, _ = buffer.outcome(1, pinned={4})
            drops += action == "drop"
            queued -= 1
    return drops


# ------------------------------------------------------------------------------
# Release and flit rules
# ------------------------------------------------------------------------------

def release_of(speculated, probe_delay, hit):
    """(rel_issued, flit) for one request: flit is None, 'spec' or 'demand'."""
    if 1 <= probe_delay <= 4:
        speculated = False
    if speculated:
        return 1, "spec"
    if hit:
        return 0, None
    return 1, "demand"


def check_line_order(flits, accepted):
    """flits: request numbers in link order; accepted: (number, line) in order."""
    line_of = dict(accepted)
    rank = {number: position for position, (number, _) in enumerate(accepted)}
    last = {}
    for number in flits:
        line = line_of[number]
        if line in last and rank[last[line]] > rank[number]:
            return False
        last[line] = number
    return True


# ------------------------------------------------------------------------------
# Directed vectors
# ------------------------------------------------------------------------------

KIND_REQUEST = 0
KIND_CONTROL = 1
KIND_DRAIN = 2
KIND_END = 15

EXPECT_HELD = 0
EXPECT_SPEC = 1
EXPECT_ANY = 2

PROBE_DELAY = 56
UNIT_HELD_DELAY = 90
UNIT_GAP = 48
RELEASE_LAG = 2
DECISION_EDGE = 5


class Item:
    def __init__(self, kind, gap=0, delay=0, hit=0, line=0, value=0):
        self.kind = kind
        self.gap = gap
        self.delay = delay
        self.hit = hit
        self.line = line
        self.value = value
        self.expect = EXPECT_ANY

    def word(self):
        bits = self.kind << 124 | self.gap << 112 | self.delay << 104
        bits |= self.hit << 100 | self.expect << 96
        if self.kind in (KIND_CONTROL, KIND_DRAIN):
            bits |= self.value
        else:
            bits |= self.line
        return "%032x" % bits


def eviction_group(home, used):
    """Streams of home's set that evict home last, leaving its history way alone."""
    index = set_index(home)
    fold = (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3
    found = []
    region = home + 1
    while len(found) < 4 + fold:
        if (set_index(region) == index and region not in used
                and tag_of(region) & 1 != tag_of(home) & 1):
            found.append(region)
            used.add(region)
        region += 1
    return found


def stride_items():
    items = []
    used = set()

    def stream(region, offsets, gap=1, hit=0, delay=PROBE_DELAY):
        for offset in offsets:
            items.append(Item(KIND_REQUEST, gap, delay, hit, region << 6 | offset))

    # a loose drain excuses decisions that differ when the tracker counted a
    # held request or a dropped update, which several streams in one set allow
    def drain(strict=True):
        items.append(Item(KIND_DRAIN, value=1 if strict else 0))

    # unit stride, one request per cycle, across four regions
    # At a fab_clk period equal to lclk's the link has no cycle to spare for
    # demand flits, so the held misses of each region are probed late enough
    # for theirs to leave after its speculative flits, before the next region.
    base = 0x123456 << 4
    for step in range(4):
        region = base + step
        used.add(region)
        stream(region, [0], gap=1 if step == 0 else UNIT_GAP, delay=UNIT_HELD_DELAY)
        stream(region, range(1, 3), delay=UNIT_HELD_DELAY)
        stream(region, range(3, 64))
    drain()

    # other strides, a stride change and a repeated line
    region = 0x0ABCDE00
    used.add(region)
    stream(region, [0, 2, 4, 6, 8, 10, 12, 14, 15, 16, 17, 18, 19, 20, 20, 21, 22, 23])
    region = 0x0ABCDF00
    used.add(region)
    stream(region, range(63, 0, -3))
    region = 0x0ABCE000
    used.add(region)
    stream(region, [0, 63, 0, 63, 0, 63])
    drain()

    # threshold 7, then speculation off, then threshold field 0 (taken as 1)
    items.append(Item(KIND_CONTROL, value=0xF))
    region = 0x0BCDE000
    used.add(region)
    stream(region, range(0, 40))
    drain()
    items.append(Item(KIND_CONTROL, value=0x4))
    region = 0x0BCDE001
    used.add(region)
    stream(region, range(0, 20))
    drain()
    items.append(Item(KIND_CONTROL, value=0x1))
    region = 0x0BCDE002
    used.add(region)
    stream(region, range(0, 20))
    drain()
    items.append(Item(KIND_CONTROL, value=0x5))

    # sixteen interleaved unit-stride streams in distinct sets, four per fold
    regions = []
    sets = set()
    folds = [0] * 4
    region = 0x00F00000
    while len(regions) < 16:
        index = set_index(region)
        fold = (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3
        if index not in sets and region not in used and folds[fold] < 4:
            sets.add(index)
            folds[fold] += 1
            regions.append(region)
            used.add(region)
        region += 7
    # A request every other cycle keeps the flits within the link's rate, so
    # the speculative FIFO never fills and every decision is the model's.
    for offset in range(48):
        for region in regions:
            items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 0, region << 6 | offset))
    drain()

    # probe hits at a slow rate stop speculation until misses catch up
    region = 0x0CDEF000
    used.add(region)
    stream(region, range(0, 6), gap=80, hit=1)
    stream(region, range(6, 24), gap=80, hit=0)
    drain()

    # region history: train, evict with other streams of the set, return
    home = 0x0DEF0000
    used.add(home)
    group = eviction_group(home, used)
    stream(home, range(0, 8), gap=4)
    for region in group:
        stream(region, range(0, 3), gap=4)
    stream(home, range(20, 28), gap=4)
    drain(strict=False)

    # an early probe result gives no outcome, even from an entry that last
    # held a request of the same stream
    region = 0x0E0F1000
    used.add(region)
    for offset, hit in zip(range(10), [1, 0] * 5):
        items.append(Item(KIND_REQUEST, 1, PROBE_DELAY, hit, region << 6 | offset))
    drain()
    items.append(Item(KIND_REQUEST, 1, 2, 1, region << 6 | 10))
    drain()
    stream(region, range(11, 15))
    drain()

    set_study(items, used, drain)

    # one hit more than misses (H = 4), read back from every buffer entry of
    # every way: four streams of each first way, in sets of their own
    taken = {set_index(region) for region in used}
    for fold in range(4):
        regions = []
        for _ in range(4):
            index = next(index for index in range(256) if index not in taken
                         and (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3 == fold)
            taken.add(index)
            regions += regions_of_set(index, 1, used, 0x07C00000, 0)
        for region in regions:
            for offset, hit in zip(range(7), [1, 1, 1, 1, 0, 0, 0]):
                items.append(Item(KIND_REQUEST, 1, PROBE_DELAY, hit, region << 6 | offset))
        drain()
        for region in regions:
            stream(region, [7, 8])
        drain()

    # the same streams once more at one request per cycle, where evictions
    # take read slots and the held requests must be counted
    for region, stride in rotation(items, used, drain, 2, 8):
        items.append(Item(KIND_REQUEST, 1, 150, 0, region << 6 | 10 * stride))
    drain(strict=False)
    # Bursts of 56 requests, one per cycle. Every probe result of a burst
    # comes after its last request, so a request that an eviction holds can't
    # delay the burst's speculative flits with its demand flit, and each hold
    # is one that HELD_REQUESTS counts. The pause keeps req_ready high.
    rotation(items, used, drain, 1, 7, steps=8, delay_base=56, spread=8, burst=2, pause=96)

    victim_study(items, used, drain)

    deep_table(items, used, drain)

    items.append(Item(KIND_END))
    return items


def regions_of_set(index, count, used, start, tag_bit):
    """count unused regions of one set whose tag bit 0 is tag_bit."""
    found = []
    region = start
    while len(found) < count:
        if (set_index(region) == index and region not in used
                and tag_of(region) & 1 == tag_bit):
            found.append(region)
            used.add(region)
        region += 1
    return found


def set_study(items, used, drain):
    """Streams in sets one bit apart, trained, then revisited from the macros.

    Four streams fill each set. Their strides differ, and their outcomes come
    late, so a word read from the wrong set or way, or an outcome lost on its
    way through the queue, changes a decision. Streams 0 and 2 end with as
    many hits as misses (speculated on the revisit), streams 1 and 3 with one
    hit more, the early probe result giving no outcome (held).

    Four more streams then evict the first four, set by set, so that every
    reading of the victim counter agrees. The last one evicted is the only
    one in history way 0 when it returns, after the other sets have pushed
    its history word out of the buffer.
    """
    taken = {set_index(region) for region in used}
    base = next(index for index in range(256)
                if all(index ^ mask not in taken for mask in [0] + [1 << bit for bit in range(8)]))
    sets = [base] + [base ^ 1 << bit for bit in range(8)]
    patterns = [[1, 0, 1, 0], [1, 0, 1, None], [0, 1, 0, 1], [1, 1, 0, None]]
    streams = []
    for number, index in enumerate(sets):
        regions = regions_of_set(index, 4, used, 0x07A00000 + number * 0x10000, 0)
        streams.append([(region, 1 + (number * 4 + slot) % 9, patterns[slot])
                        for slot, region in enumerate(regions)])

    # late outcomes at even edges, early results at odd ones, so no probe
    # result is moved off its edge
    for group in streams:
        for region, stride, pattern in group:
            for step, hit in enumerate(pattern):
                delay = 3 if hit is None else 120
                items.append(Item(KIND_REQUEST, 2, delay, hit or 0, region << 6 | step * stride))
    drain(strict=False)

    # revisit after every outcome has landed
    for group in streams:
        for region, stride, pattern in group:
            for step in (4, 5):
                items.append(Item(KIND_REQUEST, 2, 120, 0, region << 6 | step * stride))
    drain(strict=False)

    # evict all four, set by set
    for number, index in enumerate(sets):
        extra = regions_of_set(index, 4, used, 0x07B00000 + number * 0x10000, 1)
        for slot, region in enumerate(extra):
            for step in range(3):
                items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 0, region << 6 | step * (slot + 2)))
    drain(strict=False)

    # return: the stream of the last way from history, the others afresh
    for number, index in enumerate(sets):
        fold = (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3
        by_way = {(fold + slot) & 3: stream for slot, stream in enumerate(streams[number])}
        for way in (3, 0, 1, 2):
            region, stride, _ = by_way[way]
            for step in (6, 7, 8):
                if step * stride < 64:
                    items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 0, region << 6 | step * stride))
    drain(strict=False)


def rotation(items, used, drain, gap, count, steps=10, delay_base=50, spread=24, burst=0, pause=0):
    """Four streams in each of count sets, one request of each in turn.

    Every way's buffers see count sets between two requests of a stream, so
    words and outcomes keep passing through the macros and the outcome
    queue. Every probe misses, so the outcome times never change a decision.
    From a delay_base of 50 the probe delays spread the outcomes over the next
    requests. With burst, the steps come in bursts of that many, and the first
    request of each burst after the first waits pause cycles.
    """
    taken = {set_index(region) for region in used}
    sets = [index for index in range(256) if index not in taken][:count]
    streams = []
    for number, index in enumerate(sets):
        start = 0x07D00000 + gap * 0x100000 + number * 0x10000
        for slot, region in enumerate(regions_of_set(index, 4, used, start, 0)):
            streams.append((region, 1 + (number + slot) % 5))
    for step in range(steps):
        for number, (region, stride) in enumerate(streams):
            delay = delay_base + (number * 7 + step * 3) % spread
            wait = pause if burst and step and step % burst == 0 and number == 0 else gap
            items.append(Item(KIND_REQUEST, wait, delay, 0, region << 6 | step * stride))
    drain(strict=False)
    return streams


def victim_study(items, used, drain):
    """A fifth stream of one first way evicts a buffered word at its post.

    Four streams of first way 1 are trained, one request every other cycle,
    then posted back to back while streams of way 0 keep the way-1 macro
    busy, so that all four buffered words are dirty when the fifth stream
    posts. The request at the post cycle hits its own buffered word, which
    must not be the one evicted: read from the macro, its last offset is a
    step behind and it is held. The word evicted is the one at the lowest
    place, so the second round names the stream that the first round leaves
    there whatever the buffer held before.
    """
    taken = {set_index(region) for region in used}

    def fresh_region(fold, start):
        index = next(index for index in range(256) if index not in taken
                     and (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3 == fold)
        taken.add(index)
        return regions_of_set(index, 1, used, start, 0)[0]

    for round_number, pinned in enumerate((0, 3)):
        start = 0x07E00000 + round_number * 0x10000
        streams = [fresh_region(1, start) for _ in range(4)]
        fifth = fresh_region(1, start)
        other = fresh_region(0, start)
        for offset in range(4):
            for region in streams:
                items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 0, region << 6 | offset))
        for number, region in enumerate(streams):
            items.append(Item(KIND_REQUEST, 2 if number == 0 else 1, PROBE_DELAY, 0, region << 6 | 4))
        for region, offset in ((other, 0), (fifth, 0), (other, 1), (other, 2)):
            items.append(Item(KIND_REQUEST, 1, PROBE_DELAY, 0, region << 6 | offset))
        items.append(Item(KIND_REQUEST, 1, PROBE_DELAY, 0, streams[pinned] << 6 | 5))
        drain(strict=False)


DEEP_DELAY = 128
PENDING_ENTRIES = 72


def set_entries(count):
    global PENDING_ENTRIES
    PENDING_ENTRIES = count


def deep_table(items, used, drain):
    """Late probe results keep more than 60 requests in flight.

    Eight unit-stride streams of first way 0 or 2, in sets of their own, take
    one request every other cycle with every probe a miss, so the entries up
    to about 65 each carry an outcome. The same number of hits then follows
    with few requests in flight. The last request of each stream comes after
    every outcome has landed and is speculated only while H <= M. A single
    miss outcome sent to the neighbouring way, which holds no stream, is lost
    and holds that request.
    """
    taken = {set_index(region) for region in used}
    regions = []
    for fold in (0, 2):
        for _ in range(4):
            index = next(index for index in range(256) if index not in taken
                         and (index ^ index >> 2 ^ index >> 4 ^ index >> 6) & 3 == fold)
            taken.add(index)
            regions += regions_of_set(index, 1, used, 0x07F00000, 0)

    rounds = 24
    for offset in range(rounds):
        for region in regions:
            items.append(Item(KIND_REQUEST, 2, DEEP_DELAY, 0, region << 6 | offset))
    drain()
    for offset in range(rounds, 2 * rounds):
        for region in regions:
            items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 1, region << 6 | offset))
    drain()
    for region in regions:
        items.append(Item(KIND_REQUEST, 2, PROBE_DELAY, 0, region << 6 | 2 * rounds))
    drain()


def in_flight(items):
    """(cycle, requests between acceptance and release) at each acceptance."""
    cycle = 0
    releases = []
    counts = []
    for item in items:
        if item.kind == KIND_DRAIN:
            cycle += 400
        if item.kind != KIND_REQUEST:
            continue
        cycle += item.gap
        releases = [edge for edge in releases if edge > cycle]
        releases.append(cycle + item.delay + RELEASE_LAG)
        counts.append((cycle, len(releases)))
    return counts


def expect_items(items):
    """Sets expect on every request; readings that disagree give EXPECT_ANY."""
    readings = []
    for global_victim in (False, True):
        for zero_step_outcome in (False, True):
            for early in (False, True):
                readings.append(simulate(items, global_victim, zero_step_outcome, early))
    for number, item in enumerate(items):
        if item.kind != KIND_REQUEST:
            continue
        answers = {reading[number] for reading in readings}
        item.expect = answers.pop() if len(answers) == 1 else EXPECT_ANY
    return items


def simulate(items, global_victim, zero_step_outcome, early):
    """Decision per item, with outcomes applied at their release edge.

    An outcome released within 8 cycles of a decision is applied before it
    when early is set, else after it, because the specification gives no
    exact edge at which an outcome reaches the tracker.
    """
    tracker = Tracker(global_victim, zero_step_outcome)
    decisions = {}
    outcomes = []
    cycle = 0
    for number, item in enumerate(items):
        if item.kind == KIND_CONTROL:
            tracker.set_control(item.value)
            continue
        if item.kind == KIND_DRAIN:
            cycle += 400
            continue
        if item.kind != KIND_REQUEST:
            continue
        cycle += item.gap
        decision_edge = cycle + DECISION_EDGE
        pending = []
        for release_edge, handle, hit in outcomes:
            if release_edge < decision_edge - 8:
                tracker.outcome(handle, hit)
            elif release_edge <= decision_edge + 8 and early:
                tracker.outcome(handle, hit)
            else:
                pending.append((release_edge, handle, hit))
        outcomes = pending
        speculate, handle = tracker.request(item.line)
        if 1 <= item.delay <= 4:
            speculate = False
        decisions[number] = EXPECT_SPEC if speculate else EXPECT_HELD
        if not 1 <= item.delay <= 4:
            outcomes.append((cycle + item.delay + RELEASE_LAG, handle, item.hit))
    return decisions


# ------------------------------------------------------------------------------
# Room in the speculative FIFO
# ------------------------------------------------------------------------------

SPEC_ROWS = 8
DEMAND_EDGE = 3
FAB_RANGE = (1.0, 2.0)
LCLK_FULL = 1.0


def row_life(fab_period, lclk_period):
    """Longest time from a row's write at edge 6 until a write sees its place free.

    The row reaches the holding register within 3 lclk cycles, is committed
    one lclk cycle after it is chosen, and the commit pointer reaches the
    write side's full flag through two flip-flops, for the next edge.
    """
    return 3 * lclk_period, lclk_period + 3 * fab_period


def full_risks(items, fab_period, lclk_period, offset=0.0):
    """Requests expected speculated whose row may find the FIFO full.

    The link sends one flit per lclk cycle, demand flits first, with every
    crossing at its longest. Credits are taken as plenty, and a drain
    empties both queues. In a loose phase any request may be held by an
    eviction, so each missing one is also taken to give a demand flit.
    """
    reach, free_after = row_life(fab_period, lclk_period)
    loose = loose_requests(items)
    risks = []
    cycle = 0
    rows = []
    demands = []

    def serve():
        flits = sorted([(time, 0, None) for time in demands]
                       + [(time + reach, 1, number) for time, number in rows])
        ready = []
        sent = {}
        slot = None
        position = 0
        while position < len(flits) or ready:
            if not ready:
                start = flits[position][0]
                steps = -(-(start - offset) // lclk_period)
                candidate = offset + steps * lclk_period
                slot = candidate if slot is None or candidate > slot else slot
            while position < len(flits) and flits[position][0] <= slot + 1e-9:
                ready.append(flits[position])
                position += 1
            if ready:
                ready.sort(key=lambda flit: (flit[1], flit[0]))
                _, kind, number = ready.pop(0)
                if kind:
                    sent[number] = slot + free_after
                slot += lclk_period
        writes = [time for time, _ in rows]
        for index, (time, number) in enumerate(rows):
            held = sum(1 for earlier in range(index)
                       if writes[earlier] < time and sent[rows[earlier][1]] > time + 1e-9)
            if held >= SPEC_ROWS:
                risks.append(number)

    for number, item in enumerate(items):
        if item.kind == KIND_DRAIN:
            serve()
            rows, demands = [], []
            cycle += 400
            continue
        if item.kind != KIND_REQUEST:
            continue
        cycle += item.gap
        early = 1 <= item.delay <= 4
        if item.expect != EXPECT_HELD and not early:
            rows.append(((cycle + DECISION_EDGE + 1) * fab_period, number))
        if (item.expect == EXPECT_HELD or number in loose) and not item.hit and item.delay:
            demands.append((cycle + item.delay + DEMAND_EDGE) * fab_period + 2 * lclk_period)
    serve()
    return risks


def room_periods(step=0.01):
    """fab_clk periods of the specified range, in steps, with the link at full rate."""
    count = int(round((FAB_RANGE[1] - FAB_RANGE[0]) / step))
    return [round(FAB_RANGE[0] + number * step, 4) for number in range(count + 1)]


def loose_requests(items):
    """Numbers of the requests in phases that end in a loose drain."""
    loose = set()
    phase = []
    for number, item in enumerate(items):
        if item.kind == KIND_DRAIN:
            if not item.value & 1:
                loose.update(phase)
            phase = []
        elif item.kind == KIND_REQUEST:
            phase.append(number)
    return loose


def room_failures(items, periods=None):
    """{request: [fab_clk periods]} where a speculated request may find no room."""
    found = {}
    for fab_period in periods or room_periods():
        for offset in (0.0, 0.5):
            for number in full_risks(items, fab_period, LCLK_FULL, offset * LCLK_FULL):
                found.setdefault(number, set()).add(fab_period)
    return {number: sorted(values) for number, values in found.items()}


def write_vectors(path, items, generator):
    requests = [item for item in items if item.kind == KIND_REQUEST]
    loose = sum(1 for item in requests if item.expect == EXPECT_ANY)
    spec = sum(1 for item in requests if item.expect == EXPECT_SPEC)
    with open(path, "w") as handle:
        handle.write("// generated by %s; do not edit\n" % generator)
        handle.write("// %d requests, %d speculated, %d left open by the specification\n"
                     % (len(requests), spec, loose))
        handle.write("// word: kind[127:124] gap[123:112] delay[111:104] hit[100] "
                     "expect[97:96] line[45:0] or value[31:0]\n")
        for item in items:
            handle.write(item.word() + "\n")


def read_vectors(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                words.append(text.lower())
    return words


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(vector_path):
    failures = []

    def expect(condition, text):
        if not condition:
            failures.append(text)

    # hash against long division and hand-worked values
    expect(set_index(1 << 8) == 0x09, "x^8 must reduce to x^3 + 1")
    expect(set_index(1 << 9) == 0x12, "x^9 must reduce to x^4 + x")
    expect(set_index(1 << 13) == 0x29, "x^13 must reduce to x^5 + x^3 + 1")
    expect(set_index(0xFF) == 0xFF, "a region below x^8 is its own set")
    generator = random.Random(1)
    for _ in range(2000):
        region = generator.getrandbits(40)
        if set_index(region) != set_index_division(region):
            failures.append("fold and division disagree for region 0x%x" % region)
            break

    # unit stride from a new stream speculates from offset 3 at threshold 2
    tracker = Tracker()
    decisions = [tracker.request(0x4000 << 6 | offset)[0] for offset in range(64)]
    expect(decisions[:3] == [False] * 3, "offsets 0 to 2 must be held")
    expect(all(decisions[3:]), "offsets 3 and up must be speculated")

    # threshold 7 needs eight steps, and speculation off stops it
    tracker = Tracker()
    tracker.set_control(0xF)
    decisions = [tracker.request(0x4100 << 6 | offset)[0] for offset in range(12)]
    expect(decisions.index(True) == 8, "threshold 7 must start at offset 8")
    tracker.set_control(0x4)
    expect(not tracker.request(0x4100 << 6 | 12)[0], "disabled speculation must hold")
    tracker.set_control(0x1)
    decisions = [tracker.request(0x4200 << 6 | offset)[0] for offset in range(4)]
    expect(decisions == [False, False, True, True], "threshold field 0 must act as 1")

    # history restores stride and confidence after an eviction
    tracker = Tracker()
    home = 0x5000
    for offset in range(8):
        tracker.request(home << 6 | offset)
    others = eviction_group(home, {home})
    for region in others:
        tracker.request(region << 6)
    expect(not tracker.request(home << 6 | 20)[0], "a new stream is never speculated")
    expect(tracker.request(home << 6 | 21)[0], "restored confidence must speculate at once")

    # H > M stops speculation
    tracker = Tracker()
    for offset in range(4):
        speculate, handle = tracker.request(0x6000 << 6 | offset)
        tracker.outcome(handle, True)
    expect(not tracker.request(0x6000 << 6 | 4)[0], "H > M must hold")

    # write-back buffers: pointer order, use bits, and the two bench phases
    buffer = WriteBackBuffer("pointer")
    expect([buffer.post(index)[1] for index in range(4)] == [0, 1, 2, 3], "posts fill entries 0 to 3")
    for _ in range(4):
        buffer.drain()
    expect(buffer.post(4) == ("allocate", 0) and buffer.post(5) == ("allocate", 1),
           "clean entries are replaced in turn from the entry after the last allocated")
    expect(buffer.post(6, pinned={2}) == ("allocate", 3), "a pinned set is never replaced")
    expect(buffer.post(7, pinned={2}) == ("evict", 0), "with every entry dirty or pinned the lowest dirty one is evicted")
    buffer = WriteBackBuffer("use")
    for index in range(4):
        buffer.post(index)
        buffer.drain()
    expect(buffer.post(4) == ("allocate", 0) and buffer.used == [True, False, False, False],
           "a post that finds no unused entry takes the lowest and clears the other use bits")
    expect(buffer.outcome(9) == ("allocate", 3), "an outcome takes the highest unused entry")
    expect(history_order_held("specified") == 0, "history_order holds no request in the specified order")
    expect(history_order_held("lowest") == 2, "history_order holds two requests when the lowest entry is replaced")
    expect(counter_use_order_drops("specified") == 0, "counter_use_order drops no outcome in the specified order")
    expect(counter_use_order_drops("lowest") == 4, "counter_use_order drops four outcomes when the lowest entry is replaced")

    # room in the speculative FIFO: four unit-stride regions at one request
    # per cycle, with the held misses probed at edge 56, fill it near the end
    # of each region at a fab_clk period of 1.000 ns and leave it room at 2.000 ns
    crowded = []
    for step in range(4):
        for offset in range(64):
            crowded.append(Item(KIND_REQUEST, 1, PROBE_DELAY, 0, (0x7000 + step) << 6 | offset))
    crowded.append(Item(KIND_DRAIN, value=1))
    crowded = expect_items(crowded)
    risks = full_risks(crowded, 1.0, LCLK_FULL)
    expect(risks and all(number % 64 >= 56 for number in risks),
           "the last requests of each region must find the FIFO full at 1.000 ns")
    expect(not full_risks(crowded, 2.0, LCLK_FULL), "every request must find room at 2.000 ns")

    # release rules and one-line order
    expect(release_of(True, 56, 1) == (1, "spec"), "speculated hit issues")
    expect(release_of(True, 3, 1) == (0, None), "an early hit holds")
    expect(release_of(False, 56, 0) == (1, "demand"), "a held miss issues a demand flit")
    expect(check_line_order([0, 2, 1], [(0, 5), (1, 5), (2, 6)]), "other lines are free")
    expect(not check_line_order([1, 0], [(0, 5), (1, 5)]), "one line keeps its order")

    # the stored vectors are those that the model generates
    if vector_path:
        expected = [item.word() for item in expect_items(stride_items())]
        try:
            stored = read_vectors(vector_path)
        except OSError as error:
            stored = None
            failures.append("cannot read %s: %s" % (vector_path, error))
        if stored is not None:
            if len(stored) != len(expected):
                failures.append("%s has %d words, the model gives %d"
                                % (vector_path, len(stored), len(expected)))
            for number, (have, want) in enumerate(zip(stored, expected)):
                if have != want:
                    failures.append("%s word %d is %s, the model gives %s"
                                    % (vector_path, number, have, want))
                    break
            stride_check = [item for item in expect_items(stride_items())
                            if item.kind == KIND_REQUEST][:64]
            deep = []
            deep_table(deep, set(), lambda strict=True: deep.append(Item(KIND_DRAIN, value=1)))
            deep = expect_items(deep)
            full = [cycle for cycle, count in in_flight(deep) if count > 60]
            expect(full and full[-1] - full[0] > DEEP_DELAY + RELEASE_LAG,
                   "the deep table phase must keep more than 60 requests in flight "
                   "for longer than a request's life, so entry 60 is used")
            # req_ready needs two entries free after the allocation
            expect(all(count <= PENDING_ENTRIES - 2 for _, count in in_flight(deep)),
                   "the deep table phase must leave req_ready high")
            expect([item.expect for item in deep if item.kind == KIND_REQUEST][-8:] == [EXPECT_SPEC] * 8,
                   "the last request of each deep table stream must be speculated")
            expect(all(count <= PENDING_ENTRIES - 2 for _, count in in_flight(expect_items(stride_items()))),
                   "every phase must leave req_ready high")
            for number, periods in sorted(room_failures(expect_items(stride_items())).items()):
                failures.append("request %d may find the speculative FIFO full "
                                "at fab_clk %.3f to %.3f ns" % (number, periods[0], periods[-1]))
            expect([item.expect for item in stride_check[:3]] == [EXPECT_HELD] * 3
                   and all(item.expect == EXPECT_SPEC for item in stride_check[3:]),
                   "the first unit-stride stream must speculate from offset 3")

    for text in failures:
        print("FAIL " + text)
    print("%d passed, %d failed" % (1 if not failures else 0, len(failures)))
    return 1 if failures else 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    default = os.path.join(root, "tests", "cases", "stride.hex")
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--vectors", metavar="FILE", help="write the stride vectors")
    parser.add_argument("--check", metavar="FILE", default=default,
                        help="vectors compared by the self-test")
    parser.add_argument("--entries", type=int, default=PENDING_ENTRIES,
                        help="pending entries of the design that runs the vectors")
    options = parser.parse_args()
    set_entries(options.entries)

    if options.vectors:
        items = expect_items(stride_items())
        if any(count > PENDING_ENTRIES - 2 for _, count in in_flight(items)):
            print("FAIL more than %d requests in flight, so req_ready may fall" % (PENDING_ENTRIES - 2))
            return 1
        failures = room_failures(items)
        if failures:
            for number, periods in sorted(failures.items()):
                print("FAIL request %d may find the speculative FIFO full at fab_clk %.3f to %.3f ns"
                      % (number, periods[0], periods[-1]))
            return 1
        write_vectors(options.vectors, items, "model/mse_ref.py --vectors")
        return 0
    if options.self_test:
        return self_test(options.check)
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
