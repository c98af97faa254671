#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Stimulus and expected records for the testbench runs
# ============================================================================

import argparse
import collections
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import boerne_model as model  # noqa: E402

GENERATOR = "model/make_cases.py"

CORE_NS = 13.333
COL_NS  = 25.0
MARGIN  = 64
SHUFFLES = 6

# Action codes, shared with the testbench
ACTION_WRITE       = 0x01
ACTION_READ        = 0x02
ACTION_READY       = 0x03
ACTION_RESET       = 0x04
ACTION_STALL_CLEAR = 0x05
ACTION_STALL_CHECK = 0x06
ACTION_WRITE_ERROR = 0x08
ACTION_READ_ERROR  = 0x0A
ACTION_HALF_ERROR  = 0x0B
ACTION_FILL        = 0x0C
ACTION_RELEASE     = 0x0D
ACTION_WAIT        = 0x0E
ACTION_QUEUE       = 0x10
ACTION_BURST       = 0x11
ACTION_EPOCH       = 0x12

# Options of a reset action, above the domain number in its argument
RESET_OUTSTANDING = 0x10
RESET_SHORT       = 0x20

# Transfer kinds of a pipelined burst, shared with the testbench
KIND_WRITE       = 0
KIND_READ        = 1
KIND_WRITE_ERROR = 2
KIND_READ_ERROR  = 3
KIND_IDLE        = 4
KIND_BUSY        = 5
KIND_FOREIGN     = 6
KIND_SEQ         = 0x10

# Parameter slots, shared with the testbench
PARAM_COEF_COUNT      = 0
PARAM_WALK_COUNT      = 1
PARAM_LINK_COUNT      = 2
PARAM_EXPECT_COUNT    = 10
PARAM_ACTION_COUNT    = 11
PARAM_GROUP_COUNT     = 12
PARAM_SLOTS           = 13
PARAM_STEADY_START    = 14
PARAM_STEADY_END      = 15
PARAM_HIT_COUNT       = 16
PARAM_CLUSTER_COUNT   = 17
PARAM_LOST_COUNT      = 18
PARAM_MULTI_COUNT     = 19
PARAM_THRESHOLD_COUNT = 20
PARAM_COLUMN_ERRORS   = 21
PARAM_READY           = 29
PARAM_WATCHDOG_US     = 31
PARAM_SEED            = 32
PARAM_LAST_CYCLE      = 33
PARAM_TEST_RESET      = 34

UNCHECKED = 0xFFFFFFFF
FROM_TRANSFERS = 0xFFFFFFFE

GROUP_COMPLETE = 1
GROUP_SUBSET   = 2
GROUP_IF_SENT  = 3

# Expected rows that are never accepted and name the fault that gives their record
RECORD_PART   = 0x05
RECORD_JOINED = 0x06

REGISTER_CTRL      = 0x8000
REGISTER_STATUS    = 0x8004
REGISTER_WINDOW    = 0x8008
REGISTER_LATE      = 0x800C
REGISTER_FLUSH     = 0x8010
REGISTER_THRESHOLD = 0x8014
REGISTER_CATCHUP   = 0x8018
REGISTER_ID        = 0x801C
REGISTER_HITS      = 0x8020
REGISTER_CLUSTERS  = 0x8024
REGISTER_LOST      = 0x8028
REGISTER_MULTI     = 0x802C
REGISTER_DROPPED   = 0x8030
REGISTER_COLUMN    = 0x8040

CTRL_MEMBERS      = 0x1
CTRL_FLUSH        = 0x2
CTRL_CLEAR        = 0x4
CTRL_LINK_FORCE   = 0xFF00
CTRL_ENGINE_FORCE = 0x10000

STATUS_LINK_ENABLE   = 0xFF00
STATUS_ENGINE_ENABLE = 0x10000
STATUS_ALL           = 0x3F01FFFF

BANK_WORDS   = 512
WALK_ENTRIES = 1024
MEMBER_WORDS = 256
WALK_BASE    = 0x4000
MEMBER_BASE  = 0x5000

# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------


# Link word flags, shared with the testbench; bits 15:8 hold the reset number of a probe
FLAG_PROBE       = 0x1
FLAG_CONDITIONAL = 0x2
FLAG_GATED       = 0x4
FLAG_HELD        = 0x8
FLAG_EPOCH       = 0x10


class Hit:
    def __init__(self, link, column, row, tot, time, cycle, cluster, kind="hit", flags=0):
        self.link = link
        self.column = column
        self.row = row
        self.tot = tot
        self.time = time
        self.cycle = cycle
        self.cluster = cluster
        self.kind = kind
        self.flags = flags
        self.segment = 0


class Cluster:
    def __init__(self, hits, segment):
        self.hits = hits
        self.segment = segment
        self.mode = "exact"
        self.alternatives = None


class Segment:
    """Register settings of a stretch of traffic.

    Hits of an ordered segment reach the engine in the order in which the links
    send them, because the segment uses one link at a time.
    """

    def __init__(self, window, late, members, threshold, flush, directed=False, ordered=False, coefficients=None,
                 curve=None):
        self.directed = directed
        self.ordered = ordered
        self.window = window
        self.late = late
        self.members = members
        self.threshold = threshold
        self.flush = flush
        self.coefficients = coefficients
        self.curve = curve


def pause_cycles(flush):
    """Link cycles without any hit after which the idle count has surely closed every slot."""
    return int(math.ceil((flush + 80) * CORE_NS / COL_NS)) + 24


def longest_quiet_cycles(flush):
    """Longest gap between hits that surely keeps the idle count below FLUSH."""
    return int((flush - 80) * CORE_NS / COL_NS) - 16


class Case:
    def __init__(self, name, seed, slots=model.DEFAULT_SLOTS):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.slots = slots
        self.coefficients = {}
        self.curve = {}
        self.hits = []
        self.clusters = []
        self.actions = []
        self.segments = [Segment(model.DEFAULT_WINDOW, model.DEFAULT_LATE, False, 0, model.DEFAULT_FLUSH)]
        self.segment_start = [0]
        self.occupied = set()
        self.placed = []
        self.tot_palette = []
        self.base_time = 0
        self.time_jump = 0
        self.params = {}
        self.checked = {"hits": True, "clusters": True, "lost": True, "multi": True, "dropped": True}
        self.ready = 256
        self.watchdog_us = 400
        self.sites = []
        self.reserved_pixels = set()
        self.default_flags = 0

    # setup

    @property
    def segment(self):
        return self.segments[-1]

    def new_segment(self, cycle, **changes):
        values = dict(vars(self.segment))
        values.update(changes)
        self.segments.append(Segment(**values))
        self.segment_start.append(cycle)

    def action(self, cycle, op, address=0, data=0, mask=0xFFFFFFFF, argument=0):
        self.actions.append((cycle, op, argument, address, data, mask))

    def write(self, cycle, address, data):
        self.action(cycle, ACTION_WRITE, address, data)

    def read(self, cycle, address, data, mask=0xFFFFFFFF):
        self.action(cycle, ACTION_READ, address, data, mask)

    def make_palette(self, count, low=8, high=1023):
        values = set()
        while len(values) < count:
            values.add(self.rng.randint(low, high))
        self.tot_palette = sorted(values)
        for tot in self.tot_palette:
            self.walk_entry(tot)

    def walk_entry(self, tot, value=None):
        if tot not in self.curve:
            self.curve[tot] = self.rng.randint(0, 255) if value is None else value

    def pixel(self, column, row, word=None):
        if word is not None:
            self.coefficients[(column, row)] = word
        elif (column, row) not in self.coefficients:
            gain = self.rng.randint(8, 255)
            tot_offset = self.rng.randint(0, 40)
            time_offset = self.rng.randint(0, 15)
            walk_scale = self.rng.randint(0, 255)
            self.coefficients[(column, row)] = model.coefficient_word(gain, tot_offset, time_offset, walk_scale)
        return self.coefficients[(column, row)]

    def random_tot(self):
        return self.rng.choice(self.tot_palette)

    def time_at(self, cycle, fine):
        return self.base_time + self.time_jump + 16 * cycle + fine

    # sites

    def make_sites(self, links, per_link, straddle=True):
        sites = []
        taken = []

        def free(column, row):
            for other_column, other_row in taken:
                if abs(column - other_column) < 4 and abs(row - other_row) < 4:
                    return False
            return True

        for link in links:
            made = 0
            tries = 0
            while made < per_link and tries < 2000:
                tries += 1
                column = 8 * link + self.rng.randint(0, 6)
                row = self.rng.randint(0, 62)
                if free(column, row) and not self.reserved(column, row):
                    taken.append((column, row))
                    sites.append(self.site_pixels(column, row))
                    made += 1
            if straddle and link + 1 in links:
                for _ in range(200):
                    row = self.rng.randint(0, 62)
                    column = 8 * link + 7
                    if free(column, row) and not self.reserved(column, row):
                        taken.append((column, row))
                        sites.append(self.site_pixels(column, row))
                        break
        return sites

    def reserved(self, column, row):
        for c in (column, column + 1):
            for r in (row, row + 1):
                if (c, r) in self.reserved_pixels:
                    return True
        return False

    def site_pixels(self, column, row):
        pixels = [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]
        for c, r in pixels:
            self.pixel(c, r)
        return pixels

    # placement

    def isolated(self, pixels, time_low, time_high):
        limit = self.segment.window + self.segment.late + MARGIN
        column_min = min(c for c, _ in pixels)
        column_max = max(c for c, _ in pixels)
        row_min = min(r for _, r in pixels)
        row_max = max(r for _, r in pixels)
        for entry in reversed(self.placed):
            other_low, other_high, box = entry
            if other_high < time_low - 4 * limit:
                break
            if other_low > time_high + limit or other_high < time_low - limit:
                continue
            if box[0] - 1 <= column_max and column_min <= box[1] + 1 and box[2] - 1 <= row_max and row_min <= box[3] + 1:
                return False
        return True

    def remember(self, pixels, time_low, time_high):
        box = (min(c for c, _ in pixels), max(c for c, _ in pixels),
               min(r for _, r in pixels), max(r for _, r in pixels))
        self.placed.append((time_low, time_high, box))
        self.placed.sort(key=lambda entry: entry[1])

    def free_slot(self, link, cycle):
        return (link, cycle) not in self.occupied

    def add_hit(self, column, row, tot, time, cycle, cluster=None, kind="hit", link=None, flags=0):
        if link is None:
            link = column >> 3
        assert self.free_slot(link, cycle), (link, cycle)
        self.occupied.add((link, cycle))
        hit = Hit(link, column, row, tot, time, cycle, cluster, kind, flags | self.default_flags)
        hit.segment = len(self.segments) - 1
        self.hits.append(hit)
        return hit

    def energy_of(self, column, row, tot):
        gain, tot_offset, _, _ = model.unpack_coefficient(self.pixel(column, row))
        return model.hit_energy(tot, gain, tot_offset)

    def place_cluster(self, pixels, first_cycle, spread, check=True, tots=None, times=None, cycles=None, flags=0):
        """Place one cluster of the given pixels; returns the cluster or None when it collides."""
        offsets = []
        used = set()
        if cycles is not None:
            for (column, _), cycle in zip(pixels, cycles):
                if not self.free_slot(column >> 3, cycle) or (column >> 3, cycle) in used:
                    return None
                used.add((column >> 3, cycle))
                offsets.append(cycle - first_cycle)
        for column, _ in pixels if cycles is None else []:
            link = column >> 3
            choices = [o for o in range(spread + 1)
                       if (link, o) not in used and self.free_slot(link, first_cycle + o)]
            if not choices:
                return None
            offset = self.rng.choice(choices)
            used.add((link, offset))
            offsets.append(offset)
        if times is None:
            times = []
            for offset in offsets:
                for _ in range(20):
                    fine = self.rng.randint(0, 15)
                    time = self.time_at(first_cycle + offset, fine)
                    if time not in times:
                        break
                times.append(time)
        if len(set(times)) != len(times):
            return None
        low = min(times)
        high = max(times)
        if check and high - low > self.segment.window:
            return None
        if check and not self.isolated(pixels, low, high):
            return None
        if tots is None:
            tots = []
            energies = set()
            for column, row in pixels:
                for _ in range(40):
                    tot = self.random_tot()
                    energy = self.energy_of(column, row, tot)
                    if energy not in energies:
                        break
                energies.add(energy)
                tots.append(tot)
        cluster = Cluster([], len(self.segments) - 1)
        index = len(self.clusters)
        self.clusters.append(cluster)
        for (column, row), offset, time, tot in zip(pixels, offsets, times, tots):
            cluster.hits.append(self.add_hit(column, row, tot, time, first_cycle + offset, index, flags=flags))
        if check:
            self.remember(pixels, low, high)
        return cluster

    def traffic(self, start, end, links, rate, sites, spread=3, sizes=(1, 2, 3, 4), weights=(15, 30, 30, 25)):
        """Clusters on the given sites at about rate hits per link cycle on each link."""
        mean_size = sum(s * w for s, w in zip(sizes, weights)) / sum(weights)
        interval = mean_size / (rate * len(links))
        spread = max(0, min(spread, (self.segment.window + 1) // 16 - 1))
        usable = [s for s in sites if all((c >> 3) in links for c, _ in s)]
        position = float(start)
        placed = 0
        while True:
            position += interval * self.rng.uniform(0.4, 1.6)
            first = int(position)
            if first + spread >= end:
                break
            size = self.rng.choices(sizes, weights)[0]
            for attempt in range(24):
                site = self.rng.choice(usable)
                pixels = self.rng.sample(site, size)
                if self.place_cluster(pixels, first + attempt // 8, spread) is not None:
                    placed += 1
                    break
        return placed

    def stray(self, cycle, link, kind):
        """A word that the pipe drops: outside its column group or below the threshold."""
        for shift in range(8):
            if self.free_slot(link, cycle + shift):
                cycle += shift
                break
        else:
            return None
        row = self.rng.randint(0, 63)
        if kind == "column_error":
            column = self.rng.choice([c for c in range(64) if (c >> 3) != link])
            tot = self.rng.randint(max(self.segment.threshold, 1), 1023)
        else:
            column = 8 * link + self.rng.randint(0, 7)
            tot = self.rng.randint(0, self.segment.threshold - 1)
        time = self.time_at(cycle, self.rng.randint(0, 15))
        return self.add_hit(column, row, tot, time, cycle, None, kind, link=link)

    def mark(self, cycle_low, cycle_high, mode):
        for cluster in self.clusters:
            if any(cycle_low <= h.cycle <= cycle_high for h in cluster.hits):
                if cluster.mode == "exact":
                    cluster.mode = mode
                elif cluster.mode == "partition" and mode == "subset":
                    cluster.mode = "subset"

    def last_cycle(self):
        return max([h.cycle for h in self.hits] + [a[0] for a in self.actions] + [0])

# ----------------------------------------------------------------------------
# Model runs and proof of order independence
# ----------------------------------------------------------------------------


def tables(case, segment_index):
    """Coefficient words and walk curve in use during a segment.

    A segment after an appended part keeps the part's words, and a pixel or
    ToT first used after the part has only the run's own.
    """
    segment = case.segments[segment_index]
    coefficients = case.coefficients if segment.coefficients is None else \
        collections.ChainMap(segment.coefficients, case.coefficients)
    curve = case.curve if segment.curve is None else collections.ChainMap(segment.curve, case.curve)
    return coefficients, curve


def raw_word(case, hit, coefficients=None):
    coefficients = coefficients or tables(case, hit.segment)[0]
    if hit.kind == "hit":
        _, _, time_offset, _ = model.unpack_coefficient(coefficients[(hit.column, hit.row)])
    else:
        time_offset = 0
    return model.link_word(hit.column, hit.row, model.time_wrap(hit.time + time_offset), hit.tot)


def calibrated(case, hits, coefficients=None):
    """Calibrate with the given coefficients the words that the links carry."""
    result = []
    for index, hit in hits:
        calibration = model.Calibration(coefficients or tables(case, hit.segment)[0],
                                        case.segments[hit.segment].threshold)
        value = calibration.calibrate(hit.link, raw_word(case, hit), tag=index)
        if value is not None:
            result.append(value)
    return result


def run_segment(case, segment_index, order_keys):
    segment = case.segments[segment_index]
    members = [(i, h) for i, h in enumerate(case.hits) if h.segment == segment_index]
    members.sort(key=lambda pair: order_keys[pair[0]])
    coefficients, curve = tables(case, segment_index)
    calibration = model.Calibration(coefficients, segment.threshold)
    merged = []
    for index, hit in members:
        value = calibration.calibrate(hit.link, raw_word(case, hit), tag=index)
        if value is not None:
            merged.append(value)
    engine = model.cluster_hits(merged, curve, case.slots, segment.window, segment.late, segment.members)
    return engine, calibration


def arrival_keys(case, rng, late):
    """Merge order with up to LATE of lateness across links; each link keeps its own order."""
    keys = {}
    previous = {}
    for index in sorted(range(len(case.hits)), key=lambda i: (case.hits[i].cycle, i)):
        hit = case.hits[index]
        key = hit.time + rng.uniform(0, late)
        if hit.link in previous:
            key = max(key, previous[hit.link] + 1e-6)
        previous[hit.link] = key
        keys[index] = (key, index)
    return keys


def sending_keys(case):
    return {i: (h.cycle, i) for i, h in enumerate(case.hits)}


def record_multiset(engine):
    return sorted(record.key() for record in engine.records)


def prove(case, counted_from=0):
    """Cluster every segment in time order and in shuffled arrival orders; all must agree.

    The totals cover the segments from counted_from on.
    """
    totals = {"hits": 0, "clusters": 0, "lost": 0, "multi": 0, "dropped": 0, "column": [0] * 8}
    engines = []
    for segment_index, segment in enumerate(case.segments):
        if segment.directed:
            engines.append(None)
            continue
        if segment.ordered:
            engine, calibration = run_segment(case, segment_index, sending_keys(case))
        else:
            keys = {i: (h.time, h.link, i) for i, h in enumerate(case.hits)}
            engine, calibration = run_segment(case, segment_index, keys)
            reference = record_multiset(engine)
            for trial in range(SHUFFLES):
                rng = random.Random(case.seed * 1000 + segment_index * 100 + trial)
                shuffled = arrival_keys(case, rng, segment.late)
                other, _ = run_segment(case, segment_index, shuffled)
                if record_multiset(other) != reference:
                    raise SystemExit("%s: segment %d depends on merge order (trial %d)"
                                     % (case.name, segment_index, trial))
            assert engine.peak_open <= case.slots - 4, (case.name, segment_index, engine.peak_open)
        engines.append(engine)
        if segment_index < counted_from:
            continue
        totals["hits"] += engine.hit_count
        totals["clusters"] += engine.cluster_count
        totals["lost"] += engine.lost_count
        totals["multi"] += engine.multi_count
        totals["dropped"] += calibration.threshold_count
        for link in range(8):
            totals["column"][link] += calibration.column_errors[link]
    return engines, totals


def check_intent(case, engines):
    """Every cluster the generator meant must come out as exactly one record."""
    produced = set()
    for engine in engines:
        for record in engine.records if engine else []:
            produced.add(frozenset(record.tags))
    for index, cluster in enumerate(case.clusters):
        if case.segments[cluster.segment].directed or getattr(cluster, "multi", False):
            continue
        tags = frozenset(case.hits.index(h) for h in cluster.hits)
        if tags not in produced:
            raise SystemExit("%s: cluster %d is not one record" % (case.name, index))


def check_quiet_gaps(case):
    """Gaps inside a segment stay below FLUSH, and gaps between segments exceed it."""
    for segment_index, segment in enumerate(case.segments):
        cycles = sorted(h.cycle for h in case.hits if h.segment == segment_index)
        for a, b in zip(cycles, cycles[1:]):
            if b - a > longest_quiet_cycles(segment.flush):
                raise SystemExit("%s: gap of %d cycles in segment %d" % (case.name, b - a, segment_index))
        if segment_index > 0 and cycles and not segment.ordered:
            previous = [h.cycle for h in case.hits if h.segment == segment_index - 1]
            if previous and cycles[0] - max(previous) < pause_cycles(case.segments[segment_index - 1].flush):
                raise SystemExit("%s: pause before segment %d too short" % (case.name, segment_index))

# ----------------------------------------------------------------------------
# Expected records
# ----------------------------------------------------------------------------


def cluster_record(case, hits, coefficients=None, curve=None):
    segment = case.segments[hits[0][1].segment]
    values = calibrated(case, hits, coefficients)
    values.sort(key=lambda h: (case.hits[h.tag].time, h.tag))
    return model.single_record(values, curve or tables(case, hits[0][1].segment)[1], case.slots, segment.members)


def expected_groups(case):
    """Groups of acceptable records: (mode, full mask, [(mask, record)])."""
    groups = []
    index_of = {id(h): i for i, h in enumerate(case.hits)}
    for cluster in case.clusters:
        hits = [(index_of[id(h)], h) for h in cluster.hits]
        hits.sort(key=lambda pair: pair[1].time)
        full = (1 << len(hits)) - 1
        if cluster.mode in ("exact", "if_sent"):
            record = getattr(cluster, "record", None) or cluster_record(case, hits)
            if getattr(cluster, "multi", False):
                record.summary |= 1 << 3
            mode = GROUP_COMPLETE if cluster.mode == "exact" else GROUP_IF_SENT
            groups.append((mode, 1, [(1, record)]))
        elif cluster.mode == "alternatives":
            entries = []
            seen = set()
            for coefficients, curve in cluster.alternatives:
                record = cluster_record(case, hits, coefficients, curve)
                if record.key() not in seen:
                    seen.add(record.key())
                    entries.append((1, record))
            groups.append((GROUP_COMPLETE, 1, entries))
        else:
            assert len(hits) <= 8
            entries = []
            seen = {}
            for size in range(1, len(hits) + 1):
                for chosen in itertools.combinations(range(len(hits)), size):
                    mask = sum(1 << i for i in chosen)
                    record = cluster_record(case, [hits[i] for i in chosen])
                    if record.key() in seen:
                        raise SystemExit("%s: two pieces of one cluster give the same record" % case.name)
                    seen[record.key()] = mask
                    entries.append((mask, record))
            mode = GROUP_COMPLETE if cluster.mode == "partition" else GROUP_SUBSET
            groups.append((mode, full, entries))
    return groups


def check_groups(case, engines, groups):
    """The record of every cluster in time order is one of its group's entries."""
    produced = set()
    for engine in engines:
        for record in engine.records if engine else []:
            produced.add(record.key())
    for number, (_, full, entries) in enumerate(groups):
        if case.segments[case.clusters[number].segment].directed:
            continue
        if not any(mask == full and record.key() in produced for mask, record in entries):
            cluster = case.clusters[number]
            if cluster.mode != "alternatives":
                raise SystemExit("%s: group %d has no whole record" % (case.name, number))
    keys = {}
    for number, (_, _, entries) in enumerate(groups):
        for _, record in entries:
            other = keys.setdefault(record.key(), number)
            if other != number:
                raise SystemExit("%s: groups %d and %d share a record" % (case.name, other, number))


def fault_records(case, groups):
    """Records of the parts of every watched cluster, and of each cluster joined with the one it must stay apart from.

    Rows are (kind, cluster, mask of its hits in time order or the other
    cluster, record).
    """
    index_of = {id(h): i for i, h in enumerate(case.hits)}
    accepted = {record.key() for _, _, entries in groups for _, record in entries}
    rows = []
    for number, cluster in enumerate(case.clusters):
        hits = sorted(((index_of[id(h)], h) for h in cluster.hits), key=lambda pair: pair[1].time)
        if getattr(cluster, "watched", False):
            assert len(hits) <= 8, number
            for size in range(1, len(hits)):
                for chosen in itertools.combinations(range(len(hits)), size):
                    record = cluster_record(case, [hits[i] for i in chosen])
                    rows.append((RECORD_PART, number, sum(1 << i for i in chosen), record))
        other = getattr(cluster, "apart_from", None)
        if other is not None:
            assert other <= 0xFFFF, other
            both = hits + [(index_of[id(h)], h) for h in case.clusters[other].hits]
            rows.append((RECORD_JOINED, number, other, cluster_record(case, both)))
    for _, number, _, record in rows:
        if record.key() in accepted:
            raise SystemExit("%s: a fault record of cluster %d is also an expected one" % (case.name, number))
    return rows


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def header(case, what):
    return "// %s: run %s, %s\n" % (GENERATOR, case.name, what)


def write_case(case, folder):
    engines, totals = prove(case, case.params.get("counted_from", 0))
    check_intent(case, engines)
    check_quiet_gaps(case)
    groups = expected_groups(case)
    check_groups(case, engines, groups)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "coef.hex"), "w") as handle:
        handle.write(header(case, "coefficient words {address, word}"))
        for (column, row), word in sorted(case.coefficients.items()):
            handle.write("%04x%08x\n" % (model.bank_address(column, row), word))

    with open(os.path.join(folder, "walk.hex"), "w") as handle:
        handle.write(header(case, "walk curve entries {address, value}"))
        for tot, value in sorted(case.curve.items()):
            handle.write("%04x%08x\n" % (model.walk_address(tot), value))

    counts = []
    for link in range(8):
        hits = sorted((h for h in case.hits if h.link == link), key=lambda h: h.cycle)
        counts.append(len(hits))
        with open(os.path.join(folder, "link%d.hex" % link), "w") as handle:
            handle.write(header(case, "link %d words {flags, group, cycle, word}" % link))
            for hit in hits:
                group = hit.cluster if hit.cluster is not None else 0xFFFFFF
                handle.write("%04x%06x%08x%012x\n" % (hit.flags, group, hit.cycle, raw_word(case, hit)))

    entry_count = 0
    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(header(case, "expected records {kind, group, mask, members, record}"))
        for number, (_, _, entries) in enumerate(groups):
            for mask, record in entries:
                handle.write("01%06x%04x%04x%016x\n" % (number, mask, len(record.members), record.summary))
                entry_count += 1
                for word in record.members:
                    handle.write("03%06x%04x%04x%016x\n" % (number, 0, 0, word))
                    entry_count += 1
        for kind, number, mask, record in fault_records(case, groups):
            handle.write("%02x%06x%04x%04x%016x\n" % (kind, number, mask, len(record.members), record.summary))
            entry_count += 1
            for word in record.members:
                handle.write("03%06x%04x%04x%016x\n" % (number, 0, 0, word))
                entry_count += 1

    with open(os.path.join(folder, "groups.hex"), "w") as handle:
        handle.write(header(case, "record groups {mode, full mask}"))
        for mode, full, _ in groups:
            handle.write("%02x%06x\n" % (mode, full))

    actions = sorted(case.actions, key=lambda a: a[0])
    with open(os.path.join(folder, "actions.hex"), "w") as handle:
        handle.write(header(case, "actions {cycle, op, argument, address, data, mask}"))
        for cycle, op, argument, address, data, mask in actions:
            handle.write("%08x%02x%02x%04x%08x%08x\n" % (cycle, op, argument, address, data, mask))

    params = [0] * 64
    params[PARAM_COEF_COUNT] = len(case.coefficients)
    params[PARAM_WALK_COUNT] = len(case.curve)
    for link in range(8):
        params[PARAM_LINK_COUNT + link] = counts[link]
    params[PARAM_EXPECT_COUNT] = entry_count
    params[PARAM_ACTION_COUNT] = len(actions)
    params[PARAM_GROUP_COUNT] = len(groups)
    params[PARAM_SLOTS] = case.slots
    params[PARAM_STEADY_START] = case.params.get("steady_start", 0)
    params[PARAM_STEADY_END] = case.params.get("steady_end", 0)
    params[PARAM_HIT_COUNT] = totals["hits"] if case.checked["hits"] else UNCHECKED
    if case.params.get("hits_from_transfers"):
        params[PARAM_HIT_COUNT] = FROM_TRANSFERS
    params[PARAM_CLUSTER_COUNT] = totals["clusters"] if case.checked["clusters"] else UNCHECKED
    params[PARAM_LOST_COUNT] = totals["lost"] if case.checked["lost"] else UNCHECKED
    params[PARAM_MULTI_COUNT] = totals["multi"] if case.checked["multi"] else UNCHECKED
    params[PARAM_THRESHOLD_COUNT] = totals["dropped"] if case.checked["dropped"] else UNCHECKED
    for link in range(8):
        params[PARAM_COLUMN_ERRORS + link] = totals["column"][link] if case.checked["dropped"] else UNCHECKED
    if case.params.get("cleared_at_end"):
        for index in (PARAM_HIT_COUNT, PARAM_CLUSTER_COUNT, PARAM_LOST_COUNT, PARAM_MULTI_COUNT,
                      PARAM_THRESHOLD_COUNT):
            params[index] = 0
        for link in range(8):
            params[PARAM_COLUMN_ERRORS + link] = 0
    params[PARAM_READY] = case.ready
    params[PARAM_WATCHDOG_US] = case.watchdog_us
    params[PARAM_SEED] = case.seed
    params[PARAM_LAST_CYCLE] = case.last_cycle()
    params[PARAM_TEST_RESET] = case.params.get("test_reset", 0)
    names = {PARAM_COEF_COUNT: "coefficient words", PARAM_WALK_COUNT: "walk entries",
             PARAM_EXPECT_COUNT: "expected entries", PARAM_ACTION_COUNT: "actions",
             PARAM_GROUP_COUNT: "groups", PARAM_SLOTS: "slots of the model", PARAM_STEADY_START: "steady start",
             PARAM_STEADY_END: "steady end", PARAM_HIT_COUNT: "HIT_COUNT", PARAM_CLUSTER_COUNT: "CLUSTER_COUNT",
             PARAM_LOST_COUNT: "LOST_COUNT", PARAM_MULTI_COUNT: "MULTI_COUNT",
             PARAM_THRESHOLD_COUNT: "THRESHOLD_COUNT", PARAM_READY: "rec_ready in 256ths",
             PARAM_WATCHDOG_US: "watchdog in us", PARAM_SEED: "seed", PARAM_LAST_CYCLE: "last cycle",
             PARAM_TEST_RESET: "AHB reset in test mode"}
    for link in range(8):
        names[PARAM_LINK_COUNT + link] = "link %d words" % link
        names[PARAM_COLUMN_ERRORS + link] = "COLUMN_ERRORS[%d]" % link
    with open(os.path.join(folder, "params.hex"), "w") as handle:
        handle.write(header(case, "parameters"))
        for index, value in enumerate(params):
            label = names.get(index)
            handle.write("%08x%s\n" % (value, "  // " + label if label else ""))

    hits = sum(1 for h in case.hits if h.kind == "hit")
    summary = "%-12s %5d words %4d clusters %4d entries %3d pixels %3d actions, last cycle %d" % (
        case.name, len(case.hits), len(case.clusters), entry_count, len(case.coefficients), len(actions),
        case.last_cycle())
    return summary, hits

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------


def set_registers(case, cycle, **values):
    addresses = {"window": REGISTER_WINDOW, "late": REGISTER_LATE, "flush": REGISTER_FLUSH,
                 "threshold": REGISTER_THRESHOLD, "catchup": REGISTER_CATCHUP}
    for name, value in values.items():
        case.write(cycle, addresses[name], value)


def lone_pixels(case, count, links):
    """Pixels far from every site, for single hits, and clear of the tables of an appended part."""
    loaded = case.segment.coefficients or {}
    pixels = []
    while len(pixels) < count:
        link = case.rng.choice(links)
        column = 8 * link + case.rng.randint(0, 7)
        row = case.rng.randint(0, 63)
        if (column, row) not in case.coefficients and (column, row) not in loaded and \
                all(abs(column - c) > 2 or abs(row - r) > 2 for c, r in pixels):
            case.pixel(column, row)
            case.reserved_pixels.add((column, row))
            pixels.append((column, row))
    return pixels

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------


def build_workload():
    case = Case("workload", 101)
    case.ready = 232
    case.make_palette(40, low=12)
    case.segments[0] = Segment(64, 96, False, 10, model.DEFAULT_FLUSH)
    set_registers(case, 0, threshold=10)
    case.base_time = (0x10000 - 800) * 16
    sites = case.make_sites(range(8), 5)
    case.traffic(8, 1500, list(range(8)), 0.21, sites)
    for n in range(12):
        case.stray(60 + n * 113, n % 8, "column_error")
        case.stray(90 + n * 109, (n + 3) % 8, "threshold")
    case.params["steady_start"] = 200
    case.params["steady_end"] = 1400
    return case


def build_reset(domain):
    number = {"core": 0, "col": 1, "ahb": 2}[domain]
    case = Case("reset_" + domain, 201 + number)
    case.ready = 250
    case.make_palette(24)
    sites = case.make_sites(range(8), 4)
    probes = lone_pixels(case, 7, list(range(8)))
    case.checked = {"hits": domain == "ahb", "clusters": domain == "ahb", "lost": True, "multi": True,
                    "dropped": domain == "ahb"}
    cycle = 20
    for event in range(7):
        reset_cycle = cycle + 160 + case.rng.randint(0, 40)
        length_ns = case.rng.choice([120, 300, 610, 1000])
        release = reset_cycle + int(length_ns / COL_NS) + 4
        resume = release + 36
        end = resume + 120
        offset_ps = [300, 150, 600, 900, 50, 450, 1200][event]
        options = RESET_OUTSTANDING if domain != "ahb" else 0
        case.action(reset_cycle, ACTION_RESET, event, length_ns, offset_ps, argument=number | options)

        # probe word presented at the first link edge after the release
        if domain != "ahb":
            column, row = probes[event]
            probe_link = column >> 3
            probe_cycle = reset_cycle - 4
            for k in range(0, 44):
                case.occupied.add((probe_link, probe_cycle + k))
            case.occupied.discard((probe_link, probe_cycle))
            time = case.time_at(release + 1, case.rng.randint(0, 15))
            probe = case.place_cluster([(column, row)], probe_cycle, 0, check=False, times=[time],
                                       flags=FLAG_PROBE | ((event + 1) << 8))
            assert probe is not None
        case.traffic(cycle, end, list(range(8)), 0.1, sites)
        if domain == "core":
            case.stray(reset_cycle - 90, event % 8, "column_error")

        # clusters near a core or link reset may lose hits
        if domain != "ahb":
            hold = reset_cycle - 48 if domain == "core" else reset_cycle - 8
            for cluster in case.clusters:
                if cluster.hits[0].flags & FLAG_PROBE:
                    continue
                if any(hold <= h.cycle <= resume for h in cluster.hits):
                    cluster.mode = "subset"
        cycle = end
    if domain == "core":
        short_resets(case, cycle, sites)
    if domain == "ahb":
        case.params["test_reset"] = 1

    # merger order after a column reset, behind a link whose catch-up flag stays set
    if domain == "col":
        append_part(case, merger_catchup(), event_base=7)

        # a cluster across a column reset longer than the age bound
        append_part(case, column_reset_cluster(), event_base=7 + len(CATCHUP_VALUES))
        lost_so_far(case, case.last_cycle() + 40)

        # a catch-up flag kept set by words that the pipe drops, below the threshold and then column errors
        cycle = case.last_cycle() + 40
        case.write(cycle, REGISTER_CTRL, CTRL_FLUSH)
        case.write(cycle, REGISTER_THRESHOLD, STALE_THRESHOLD)
        cycle += 400
        words = (("threshold", 2400), ("column_error", 1600))
        for event, (kind, length) in enumerate(words, 9 + len(CATCHUP_VALUES)):
            cycle = dropped_catchup(case, cycle, event, kind, length)
        case.write(cycle, REGISTER_THRESHOLD, 0)
    return case


def short_resets(case, cycle, sites):
    """Core resets shorter than a core period in mid-traffic, each after one or two register writes.

    The writes leave the AHB request toggle at either value when the pulse
    comes. A write at the first edge after the pulse must get ERROR, and every
    register must read its reset value afterwards.
    """
    probes = lone_pixels(case, 3, list(range(8)))
    for number, (length_ns, offset_ps, writes) in enumerate([(2, 300, 1), (6, 900, 2), (11, 50, 1)]):
        event = 7 + number
        reset_cycle = cycle + 160 + case.rng.randint(0, 40)
        release = reset_cycle + 4
        resume = release + 36
        end = resume + 120
        if writes == 2:
            case.write(reset_cycle, REGISTER_FLUSH, 3000)
        case.write(reset_cycle, REGISTER_CATCHUP, 0x5A)
        case.action(reset_cycle, ACTION_RESET, event, length_ns, offset_ps, argument=RESET_SHORT)

        column, row = probes[number]
        probe_link = column >> 3
        probe_cycle = reset_cycle - 4
        for k in range(0, 44):
            case.occupied.add((probe_link, probe_cycle + k))
        case.occupied.discard((probe_link, probe_cycle))
        time = case.time_at(release + 1, case.rng.randint(0, 15))
        probe = case.place_cluster([(column, row)], probe_cycle, 0, check=False, times=[time],
                                   flags=FLAG_PROBE | ((event + 1) << 8))
        assert probe is not None
        case.traffic(cycle, end, list(range(8)), 0.1, sites)
        hold = reset_cycle - 48
        for cluster in case.clusters:
            if cluster.hits[0].flags & FLAG_PROBE:
                continue
            if any(hold <= h.cycle <= resume for h in cluster.hits):
                cluster.mode = "subset"
        cycle = end


def build_idle():
    case = Case("idle", 301)
    case.make_palette(24)
    case.segments[0].members = True
    case.write(0, REGISTER_CTRL, CTRL_MEMBERS)
    register_checks(case, 0)
    cycle = 40

    # lone hits on every link, each link asleep between its own hits
    pixels = lone_pixels(case, 16, list(range(8)))
    by_link = {}
    for column, row in pixels:
        by_link.setdefault(column >> 3, []).append((column, row))
    for link in range(8):
        if link not in by_link:
            column = 8 * link + 3
            row = case.rng.randint(0, 63)
            case.pixel(column, row)
            by_link[link] = [(column, row)]
    for round_number in range(8):
        for link in range(8):
            pixel = by_link[link][round_number % len(by_link[link])]
            case.place_cluster([pixel], cycle, 0)
            cycle += 16

    # equal raw times on an idle link and a busy neighbour
    cycle += 40
    for pair in range(6):
        idle_link = [0, 2, 5, 4, 6, 1][pair]
        busy_link = idle_link + 1 if pair % 2 == 0 else idle_link - 1
        busy_sites = [s for s in case.make_sites([busy_link], 3, straddle=False)]
        start = cycle
        case.traffic(start, start + 120, [busy_link], 0.35, busy_sites)
        edge = 8 * max(idle_link, busy_link)
        row = case.rng.randint(1, 62)
        idle_column = edge - 1 if idle_link < busy_link else edge
        busy_column = edge if idle_link < busy_link else edge - 1
        idle_word = case.pixel(idle_column, row)
        gain, tot_offset, time_offset, walk_scale = model.unpack_coefficient(idle_word)
        busy_offset = time_offset + 1 if time_offset < 255 else time_offset - 1
        case.pixel(busy_column, row, model.coefficient_word(case.rng.randint(8, 255), case.rng.randint(0, 40),
                                                            busy_offset, case.rng.randint(0, 255)))
        meet = start + 60
        while not (case.free_slot(idle_link, meet) and case.free_slot(busy_link, meet)):
            meet += 1
        fine = case.rng.randint(0, 15)
        raw = case.time_at(meet, fine)
        times = [raw - time_offset, raw - busy_offset]
        placed = case.place_cluster([(idle_column, row), (busy_column, row)], meet, 0, check=True, times=times)
        assert placed is not None, "equal-time pair"
        cycle = start + 160

    # every slot kept open by words that the pipes drop
    stale_dropped_words(case, case.last_cycle() + pause_cycles(model.DEFAULT_FLUSH), case.slots, 5)
    return case


def register_checks(case, cycle):
    case.action(cycle, ACTION_READ, REGISTER_ID, 0xB0E50000 | case.slots, 0xFFFF00FF)
    case.read(cycle, REGISTER_WINDOW, model.DEFAULT_WINDOW)
    case.read(cycle, REGISTER_LATE, model.DEFAULT_LATE)
    case.read(cycle, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.read(cycle, REGISTER_CATCHUP, model.DEFAULT_CATCHUP)
    case.read(cycle, REGISTER_THRESHOLD, 0)
    case.read(cycle, REGISTER_CTRL, CTRL_MEMBERS, 0x1FF07)
    case.write(cycle, REGISTER_ID, 0)
    case.action(cycle, ACTION_READ, REGISTER_ID, 0xB0E50000 | case.slots, 0xFFFF00FF)
    case.read(cycle, 0x8034, 0)
    case.read(cycle, 0x807C, 0)
    case.action(cycle, ACTION_READ_ERROR, 0x6000)
    case.action(cycle, ACTION_READ_ERROR, REGISTER_WINDOW + 2)
    case.action(cycle, ACTION_WRITE_ERROR, 0x9000, 0x1234)
    case.action(cycle, ACTION_HALF_ERROR, REGISTER_WINDOW, 0x55)
    case.read(cycle, REGISTER_WINDOW, model.DEFAULT_WINDOW)
    case.write(cycle, REGISTER_CATCHUP, 0x1A5)
    case.read(cycle, REGISTER_CATCHUP, 0xA5)
    case.write(cycle, REGISTER_CATCHUP, model.DEFAULT_CATCHUP)
    case.write(cycle, 0x5000 + 4 * 77, 0x5A5A1234)
    case.read(cycle, 0x5000 + 4 * 77, 0x5A5A1234)
    for (column, row), word in list(case.coefficients.items())[:3]:
        case.read(cycle, model.bank_address(column, row), word)
    for tot, value in list(case.curve.items())[:3]:
        case.read(cycle, model.walk_address(tot), value)


def build_flush():
    case = Case("flush", 401)
    case.make_palette(24)
    flush = 400
    case.segments[0] = Segment(64, 96, True, 0, flush)
    case.write(0, REGISTER_CTRL, CTRL_MEMBERS)
    set_registers(case, 0, flush=flush)
    case.ready = 232
    sites = case.make_sites([1, 2, 5, 6], 5)

    # flush commands against open clusters, at a load that the member readout keeps up with
    case.traffic(20, 700, [1, 2, 5, 6], 0.08, sites)
    for command in range(6):
        cycle = 80 + command * 100 + case.rng.randint(0, 30)
        case.write(cycle, REGISTER_CTRL, CTRL_MEMBERS | CTRL_FLUSH)
        case.mark(cycle - 12, cycle + 28, "partition")

    # window-edge pairs
    cycle = 720
    pixels = lone_pixels(case, 12, [0, 3, 4, 7])
    for pair in range(12):
        column, row = pixels[pair]
        neighbour = (column + 1, row) if (column & 7) != 7 else (column - 1, row)
        case.pixel(*neighbour)
        gap = 64 if pair % 2 == 0 else 65
        first = case.time_at(cycle, case.rng.randint(0, 15))
        later = first + gap
        later_cycle = cycle + (later - case.time_at(cycle, 0)) // 16
        if gap == 64:
            placed = case.place_cluster([(column, row), neighbour], cycle, 0, times=[first, later],
                                        cycles=[cycle, later_cycle])
            assert placed is not None
        else:
            a = case.place_cluster([(column, row)], cycle, 0, times=[first], check=False)
            b = case.place_cluster([neighbour], later_cycle, 0, times=[later], check=False)
            assert a is not None and b is not None
            case.remember([(column, row), neighbour], first, later)
        cycle += 14

    # idle flush, then a long window for multiple matches and saturation
    cycle += pause_cycles(flush)
    case.write(cycle - 60, REGISTER_WINDOW, 2000)
    case.new_segment(cycle, window=2000)
    multi_match(case, cycle)
    cycle += 110
    saturation(case, cycle)
    cycle += 120 + pause_cycles(flush)
    case.write(cycle - 40, REGISTER_WINDOW, 64)
    case.new_segment(cycle, window=64)
    case.traffic(cycle, cycle + 200, [1, 2, 5, 6], 0.08, sites)

    # FLUSH lowered below the running idle count
    cycle = flush_lowered(case, case.last_cycle() + pause_cycles(flush))
    flush_lowered_late(case, cycle + 100)
    case.checked["clusters"] = False
    return case


def multi_match(case, cycle):
    row = 20
    left = (9, row)
    right = (11, row)
    middle = (10, row)
    for pixel in (left, right, middle):
        case.pixel(*pixel)
    cluster = Cluster([], len(case.segments) - 1)
    case.clusters.append(cluster)
    number = len(case.clusters) - 1
    for offset, pixel in zip((0, 16, 32), (left, right, middle)):
        _, _, time_offset, _ = model.unpack_coefficient(case.pixel(*pixel))
        tot = case.random_tot()
        hit = case.add_hit(pixel[0], pixel[1], tot, case.time_at(cycle + offset, 3), cycle + offset, number)
        if pixel == right:
            other = Cluster([hit], len(case.segments) - 1)
            case.clusters.append(other)
            hit.cluster = len(case.clusters) - 1
        else:
            cluster.hits.append(hit)
    cluster.multi = True


def saturation(case, cycle):
    column, row = 44, 50
    pixels = [(column, row), (column + 1, row), (column, row + 1), (column + 1, row + 1)]
    for pixel in pixels:
        case.pixel(pixel[0], pixel[1], model.coefficient_word(255, 0, 3, 200))
    case.walk_entry(1023, 90)
    cluster = Cluster([], len(case.segments) - 1)
    case.clusters.append(cluster)
    number = len(case.clusters) - 1
    for k in range(70):
        pixel = pixels[k % 4]
        cluster.hits.append(case.add_hit(pixel[0], pixel[1], 1023, case.time_at(cycle + k, k % 16), cycle + k,
                                         number))


def build_backpressure():
    case = Case("backpressure", 501)
    case.make_palette(32)
    flush = 300
    case.segments[0] = Segment(64, 96, False, 0, flush)
    set_registers(case, 0, flush=flush)
    sites = case.make_sites(range(8), 5)

    # output held for 10 us under full traffic
    case.traffic(10, 900, list(range(8)), 0.2, sites)
    case.action(200, ACTION_READY, data=0)
    case.action(200, ACTION_STALL_CLEAR, mask=0xFF)
    case.action(600, ACTION_STALL_CHECK, data=1, mask=0xFF)
    case.action(600, ACTION_READY, data=240)

    # one busy link, one lone hit on another, output held for 10 us
    cycle = 900 + pause_cycles(flush)
    case.new_segment(cycle)
    busy = 3
    quiet = 6
    busy_sites = case.make_sites([busy], 8, straddle=False)
    case.traffic(cycle, cycle + 720, [busy], 0.2, busy_sites, sizes=(1, 2), weights=(50, 50))
    case.action(cycle + 40, ACTION_READY, data=0)
    case.action(cycle + 40, ACTION_STALL_CLEAR, mask=1 << busy)
    case.action(cycle + 440, ACTION_STALL_CHECK, data=1, mask=1 << busy)
    case.action(cycle + 440, ACTION_READY, data=256)
    lone = lone_pixels(case, 1, [quiet])[0]
    case.place_cluster([lone], cycle + 40 + 360, 0)

    # every slot taken behind the held output for 1 ms
    stale_output_held(case, case.last_cycle() + pause_cycles(flush) + 40)

    # merger order after the output is held now and then
    append_part(case, merger_ready())

    # a cluster across a port hold longer than the age bound
    append_part(case, port_hold_cluster())
    lost_so_far(case, case.last_cycle() + 200)

    # hits held in the merger through a hold of 1.5 ms, then groups, pairs and a hit one range after a held one
    wrap_output_held(case, case.last_cycle() + pause_cycles(model.DEFAULT_FLUSH) + 40)
    return case


def build_rollover():
    case = Case("rollover", 601)
    case.make_palette(24)
    flush = 300
    case.segments[0] = Segment(64, 96, False, 0, flush)
    set_registers(case, 0, flush=flush)
    sites = case.make_sites(range(8), 3)
    case.base_time = (0x10000 - 150) * 16

    # coarse rollover under traffic
    case.traffic(10, 300, list(range(8)), 0.15, sites)

    # idle beyond FLUSH, then time jumps by more than half the range
    cycle = 300 + pause_cycles(flush)
    case.new_segment(cycle)
    case.time_jump += model.TIME_HALF + 4096 + case.rng.randint(0, 4096)
    case.traffic(cycle, cycle + 250, list(range(8)), 0.15, sites)
    cycle += 250 + pause_cycles(flush)
    spread_heads(case, cycle)
    cycle += pause_cycles(flush)
    held_slots(case, cycle)

    # slots closed by FLUSH behind the held output past half the range
    stale_groups_held(case, case.last_cycle() + pause_cycles(flush) + 400)
    case.checked["hits"] = False
    case.checked["clusters"] = False
    case.params["hits_from_transfers"] = True
    return case


def spread_heads(case, cycle):
    """Three hits in one link cycle whose times lie a third of the range apart, so that none is earliest.

    The pixels and their coefficients are fixed, which leaves the random draws
    of the later steps as they were.
    """
    case.new_segment(cycle, directed=True)
    base = case.time_at(cycle, 5)
    for number, link in enumerate((1, 4, 6)):
        pixel = next((8 * link + column, row) for row in range(64) for column in (1, 3, 5, 7)
                     if (8 * link + column, row) not in case.coefficients)
        case.pixel(pixel[0], pixel[1], model.coefficient_word(16 + 40 * number, 3, 2 * number, 64))
        time = base + number * (model.TIME_RANGE // 3)
        case.place_cluster([pixel], cycle, 0, check=False, times=[time], tots=[case.tot_palette[number]])


def held_slots(case, cycle):
    """Every slot is held behind the output while the next hit is nearly half the range later.

    The slots fill with clusters whose closing flags were set before the jump.  The
    newest time then moves by just under half the range, which turns every slot's
    time difference negative, so only a latched closing flag keeps the hit stalled.
    """
    case.new_segment(cycle, directed=True)
    case.action(cycle - 20, ACTION_READY, data=0)

    # records that fill the close pipe and output queue
    early = lone_pixels(case, 16, [0])
    for k, pixel in enumerate(early):
        time = case.time_at(cycle, 0) + 200 * k
        case.place_cluster([pixel], cycle + 13 * k, 0, check=False, times=[time])
    base = case.time_at(cycle, 0) + 200 * len(early) + 300

    # older clusters, sent one at a time until one slot is left
    older = []
    while len(older) < 40:
        column = 8 + 2 * case.rng.randint(0, 3)
        row = 2 * case.rng.randint(0, 31)
        if (column, row) not in older:
            older.append((column, row))
            case.pixel(column, row)
    fill_cycle = cycle + 13 * len(early) + 40
    for k, pixel in enumerate(older):
        case.place_cluster([pixel], fill_cycle + k, 0, check=False, times=[base - (k % 7)],
                           flags=FLAG_CONDITIONAL | FLAG_GATED)
        case.clusters[-1].mode = "if_sent"

    # a joined cluster that sets the newest time, then the hit beyond the jump
    seed = (20, 40)
    joiner = (21, 40)
    case.pixel(*seed)
    case.pixel(*joiner)
    late_cycle = fill_cycle + 60
    case.place_cluster([seed, joiner], late_cycle, 0, check=False, times=[base + 150, base + 200],
                       cycles=[late_cycle, late_cycle + 4], flags=FLAG_HELD)
    beyond = lone_pixels(case, 1, [5])[0]
    case.place_cluster([beyond], late_cycle + 20, 0, check=False, times=[base + model.TIME_HALF + 175],
                       flags=FLAG_HELD)

    case.action(fill_cycle, ACTION_FILL, data=case.slots - 1, argument=1)
    case.action(fill_cycle, ACTION_RELEASE, mask=1 << 2)
    case.action(fill_cycle, ACTION_WAIT, data=1500)
    case.action(fill_cycle, ACTION_RELEASE, mask=1 << 5)
    case.action(fill_cycle, ACTION_WAIT, data=4000)
    case.action(fill_cycle, ACTION_READY, data=256)


def build_rewrite():
    case = Case("rewrite", 701)
    case.make_palette(24)
    flush = 400
    case.segments[0] = Segment(64, 96, False, 0, flush)
    set_registers(case, 0, flush=flush)
    case.ready = 256

    # every clock gate held open while two neighbouring links run at 32 Mhit/s each
    case.write(0, REGISTER_CTRL, 0x1FF00)
    case.read(0, REGISTER_CTRL, 0x1FF00)
    case.read(0, REGISTER_STATUS, 0x1FF00, 0x1FF00)
    sites = case.make_sites([3, 4], 16)
    case.traffic(10, 610, [3, 4], 0.9, sites, spread=3)
    case.action(60, ACTION_STALL_CLEAR, mask=0x18)
    case.action(600, ACTION_STALL_CHECK, data=0, mask=0x18)

    # coefficient and walk entry rewritten while the pixel fires
    cycle = 610 + pause_cycles(flush)
    case.write(cycle - 30, REGISTER_CTRL, 0)
    case.new_segment(cycle)
    target = (20, 33)
    old_word = case.pixel(*target)
    gain, tot_offset, time_offset, walk_scale = model.unpack_coefficient(old_word)
    new_word = model.coefficient_word((gain + 97) % 248 + 8, (tot_offset + 17) % 41, (time_offset + 1) % 16,
                                      (walk_scale + 101) % 256)
    tot = next(t for t in range(600, 1024) if t not in case.curve)
    case.walk_entry(tot)
    old_walk = case.curve[tot]
    new_walk = (old_walk + 77) % 256
    background = case.make_sites([2], 4, straddle=False)
    background = [s for s in background if all(abs(c - target[0]) > 3 or abs(r - target[1]) > 3 for c, r in s)]
    case.reserved_pixels.add(target)
    firing = []
    for k in range(120):
        hit_cycle = cycle + 15 * k
        cluster = case.place_cluster([target], hit_cycle, 0, tots=[tot])
        assert cluster is not None
        firing.append(cluster)
    case.traffic(cycle, cycle + 1800, [2], 0.12, background)
    alternatives = []
    for word in (old_word, new_word):
        for walk in (old_walk, new_walk):
            coefficients = dict(case.coefficients)
            coefficients[target] = word
            curve = dict(case.curve)
            curve[tot] = walk
            alternatives.append((coefficients, curve))
    for cluster in firing:
        cluster.mode = "alternatives"
        cluster.alternatives = alternatives
    address = model.bank_address(*target)
    for k in range(100):
        write_cycle = cycle + 10 + 17 * k
        case.write(write_cycle, address, new_word if k % 2 == 0 else old_word)
        if k % 4 == 0:
            case.write(write_cycle, model.walk_address(tot), new_walk if k % 8 == 0 else old_walk)
    case.write(cycle + 10 + 17 * 100, address, old_word)
    case.write(cycle + 10 + 17 * 100, model.walk_address(tot), old_walk)
    rewrite_every_bank(case, cycle + 1800 + pause_cycles(flush))
    return case


def rewrite_every_bank(case, cycle):
    """Two pixels of each bank fire in turn at every link cycle while their words and walk entries are rewritten.

    The window is 0, so that every hit is a cluster of its own that uses one
    coefficient word and one walk entry. The two words of a bank, and the two
    walk entries, have complementary addresses. The hits of a bank are held
    until its writes start, so that both run together at full rate.
    """
    firings = 520
    case.write(cycle - 40, REGISTER_WINDOW, 0)
    case.new_segment(cycle, window=0)
    for link in range(8):
        first = lone_pixels(case, 1, [link])[0]
        second = (8 * link + 7 - (first[0] & 7), 63 - first[1])
        tot = next(t for t in range(300, 1024) if t not in case.curve and 1023 - t not in case.curve)
        targets = []
        for pixel, pixel_tot in ((first, tot), (second, 1023 - tot)):
            old_word = case.pixel(*pixel)
            gain, tot_offset, time_offset, walk_scale = model.unpack_coefficient(old_word)
            new_word = model.coefficient_word((gain + 97) % 248 + 8, (tot_offset + 17) % 41,
                                              (time_offset + 1) % 16, (walk_scale + 101) % 256)
            case.walk_entry(pixel_tot)
            old_walk = case.curve[pixel_tot]
            new_walk = (old_walk + 77) % 256
            alternatives = []
            for word in (old_word, new_word):
                for walk in (old_walk, new_walk):
                    coefficients = dict(case.coefficients)
                    coefficients[pixel] = word
                    curve = dict(case.curve)
                    curve[pixel_tot] = walk
                    alternatives.append((coefficients, curve))
            targets.append((pixel, pixel_tot, old_word, new_word, old_walk, new_walk, alternatives))

        # The pixels take turns at random, so that the reads of a word meet the
        # writes at every phase of the three clocks. A firing whose record could
        # be taken for another firing's is left out.
        records = set()
        for k in range(firings):
            pixel, pixel_tot, _, _, _, _, alternatives = case.rng.choice(targets)
            for _ in range(8):
                time = case.time_at(cycle + k, case.rng.randint(0, 15))
                trial = Hit(link, pixel[0], pixel[1], pixel_tot, time, cycle + k, None)
                trial.segment = len(case.segments) - 1
                keys = {cluster_record(case, [(0, trial)], coefficients, curve).key()
                        for coefficients, curve in alternatives}
                if not keys & records:
                    break
            else:
                continue
            records |= keys
            cluster = case.place_cluster([pixel], cycle + k, 0, check=False, tots=[pixel_tot], times=[time],
                                         flags=FLAG_HELD)
            cluster.mode = "alternatives"
            cluster.alternatives = alternatives

        case.action(cycle, ACTION_RELEASE, mask=1 << link)
        for k in range(firings // 9):
            pixel, pixel_tot, old_word, new_word, old_walk, new_walk, _ = targets[k % 2]
            case.write(cycle, model.bank_address(*pixel), new_word if k % 4 < 2 else old_word)
            if k % 4 == 1:
                case.write(cycle, model.walk_address(pixel_tot), new_walk if k % 8 < 4 else old_walk)
        for pixel, pixel_tot, old_word, _, old_walk, _, _ in targets:
            case.write(cycle, model.bank_address(*pixel), old_word)
            case.write(cycle, model.walk_address(pixel_tot), old_walk)
        cycle += firings + 60


class Burst:
    """Transfers that the testbench runs back to back as one pipelined sequence."""

    def __init__(self, case, cycle):
        self.case = case
        self.cycle = cycle
        self.count = 0

    def add(self, kind, address, data=0, mask=0xFFFFFFFF):
        self.case.action(self.cycle, ACTION_QUEUE, address, data & 0xFFFFFFFF, mask, argument=kind)
        self.count += 1
        if self.count == 500:
            self.run()

    def write(self, address, data, seq=False):
        self.add(KIND_WRITE | (KIND_SEQ if seq else 0), address, data)

    def read(self, address, data, mask=0xFFFFFFFF, seq=False):
        self.add(KIND_READ | (KIND_SEQ if seq else 0), address, data, mask)

    def run(self):
        if self.count:
            self.case.action(self.cycle, ACTION_BURST)
        self.count = 0


def memory_words():
    """A few words of every memory, whose addresses differ from the first in one bit each."""
    words = []
    for bank in range(8):
        offsets = [0] + [1 << bit for bit in range(9)] + [BANK_WORDS - 1]
        words += [(0x800 * bank + 4 * offset, 0xFFFFFFFF) for offset in offsets]
    offsets = [0] + [1 << bit for bit in range(10)] + [WALK_ENTRIES - 1]
    words += [(WALK_BASE + 4 * offset, 0xFF) for offset in offsets]
    offsets = [0] + [1 << bit for bit in range(8)] + [MEMBER_WORDS - 1]
    words += [(MEMBER_BASE + 4 * offset, 0xFFFFFFFF) for offset in offsets]
    return words


def memory_test(case, cycle):
    """Address and data tests of every macro over AHB, in pipelined transfers."""
    rng = case.rng
    words = memory_words()

    # distinct words everywhere, written with every clock gate held open
    case.write(cycle, REGISTER_CTRL, CTRL_LINK_FORCE | CTRL_ENGINE_FORCE)
    burst = Burst(case, cycle)
    values = {}
    for address, width in words:
        value = rng.getrandbits(32)
        values[address] = value & width
        burst.write(address, value)
    burst.run()
    for address, width in words:
        burst.read(address, values[address])
    burst.run()

    # walking one and walking zero on one word of each macro, with the gates free
    case.write(cycle, REGISTER_CTRL, 0)
    for base, width in [(0x800 * bank + 4 * rng.randint(0, BANK_WORDS - 1), 32) for bank in range(8)] + \
                       [(WALK_BASE + 4 * rng.randint(0, WALK_ENTRIES - 1), 8),
                        (MEMBER_BASE + 4 * rng.randint(0, MEMBER_WORDS - 1), 32)]:
        ignored = 0xFFFFFFFF ^ ((1 << width) - 1)
        for bit in range(width):
            for value in (1 << bit, ((1 << width) - 1) ^ (1 << bit)):
                burst.write(base, value | (ignored & rng.getrandbits(32)))
                burst.read(base, value)
        burst.run()

    # incrementing bursts with SEQ beats and a BUSY cycle in the middle
    for bank in (2, 5):
        base = 0x800 * bank + 4 * rng.randint(0, BANK_WORDS - 16)
        data = [rng.getrandbits(32) for _ in range(8)]
        for beat in range(8):
            if beat == 4:
                burst.add(KIND_BUSY, base + 4 * beat, rng.getrandbits(32))
            burst.write(base + 4 * beat, data[beat], seq=beat > 0)
        for beat in range(8):
            if beat == 3:
                burst.add(KIND_BUSY, base + 4 * beat)
            burst.read(base + 4 * beat, data[beat], seq=beat > 0)
        burst.run()

    # put back the words of the run's own tables
    for (column, row), word in sorted(case.coefficients.items()):
        burst.write(model.bank_address(column, row), word)
    for tot, value in sorted(case.curve.items()):
        burst.write(model.walk_address(tot), value)
    for (column, row), word in sorted(case.coefficients.items())[:8]:
        burst.read(model.bank_address(column, row), word)
    burst.run()


def bus_protocol(case, cycle):
    """Transfer types, other slaves and errors between back-to-back transfers."""
    burst = Burst(case, cycle)
    window = model.DEFAULT_WINDOW

    # IDLE and BUSY with the slave selected, and writes meant for another slave
    burst.add(KIND_IDLE, REGISTER_WINDOW, 0x1111)
    burst.read(REGISTER_WINDOW, window)
    burst.write(REGISTER_WINDOW, window)
    burst.add(KIND_BUSY, REGISTER_LATE, 0x2222)
    burst.write(REGISTER_LATE, model.DEFAULT_LATE, seq=True)
    burst.read(REGISTER_WINDOW, window)
    burst.add(KIND_BUSY, REGISTER_LATE, 0x2323)
    burst.add(KIND_BUSY, REGISTER_LATE, 0x2424)
    burst.read(REGISTER_LATE, model.DEFAULT_LATE, seq=True)
    for waits in range(4):
        burst.add(KIND_FOREIGN, REGISTER_WINDOW, waits, mask=0x3330 + waits)
        burst.read(REGISTER_WINDOW, window)
        burst.add(KIND_FOREIGN, REGISTER_CATCHUP, waits, mask=0x44)
        burst.write(REGISTER_WINDOW, window + 1 + waits)
        burst.add(KIND_FOREIGN, 0x800 * waits, waits, mask=0x5550)
        window += 1 + waits
    burst.add(KIND_IDLE, REGISTER_WINDOW, 0x6666)
    burst.read(REGISTER_ID, 0xB0E50000 | case.slots, 0xFFFF00FF)
    burst.add(KIND_BUSY, REGISTER_HITS, 0x7777)
    burst.read(REGISTER_HITS, 0, seq=True)
    burst.add(KIND_IDLE, REGISTER_WINDOW, 0x8888)
    burst.read(REGISTER_WINDOW, window)
    burst.read(REGISTER_CATCHUP, model.DEFAULT_CATCHUP)

    # every irregular case, each followed at once by a transfer that must be done
    errors = [(KIND_READ_ERROR, 0x5400, 2), (KIND_WRITE_ERROR, 0x7FFC, 2), (KIND_READ_ERROR, 0x8080, 2),
              (KIND_WRITE_ERROR, 0xFFFC, 2), (KIND_WRITE_ERROR, REGISTER_WINDOW + 2, 2),
              (KIND_READ_ERROR, REGISTER_WINDOW + 1, 2), (KIND_WRITE_ERROR, REGISTER_WINDOW, 1),
              (KIND_READ_ERROR, REGISTER_WINDOW, 0), (KIND_WRITE_ERROR, REGISTER_WINDOW, 3),
              (KIND_READ_ERROR, 0x4000, 1), (KIND_WRITE_ERROR, 0x5000, 4)]
    for number, (kind, address, size) in enumerate(errors):
        burst.add(kind, address, 0x9999, mask=size)
        if number % 3 == 0:
            burst.add(kind, address, 0x9999, mask=size)
        if number % 2 == 0:
            window = (window + 7) & 0xFFFF
            burst.write(REGISTER_WINDOW, window)
        else:
            burst.read(REGISTER_WINDOW, window)
    burst.read(REGISTER_WINDOW, window)
    burst.write(REGISTER_ID, 0)
    burst.read(REGISTER_ID, 0xB0E50000 | case.slots, 0xFFFF00FF)
    burst.read(0x8034, 0)
    burst.read(0x807C, 0)
    burst.write(REGISTER_WINDOW, model.DEFAULT_WINDOW)
    burst.read(REGISTER_WINDOW, model.DEFAULT_WINDOW)
    burst.run()


def status_checks(case, cycle):
    """Gate enables in STATUS while the block is idle, each held open by CTRL in turn."""
    case.action(cycle, ACTION_WAIT, data=1000)
    case.read(cycle, REGISTER_STATUS, 0, STATUS_ALL)
    for link in range(8):
        case.write(cycle, REGISTER_CTRL, 1 << (8 + link))
        case.read(cycle, REGISTER_STATUS, 1 << (8 + link), STATUS_LINK_ENABLE)
    case.write(cycle, REGISTER_CTRL, CTRL_ENGINE_FORCE)
    case.read(cycle, REGISTER_STATUS, STATUS_ENGINE_ENABLE, STATUS_ALL)
    case.write(cycle, REGISTER_CTRL, 0)
    case.action(cycle, ACTION_WAIT, data=1000)
    case.read(cycle, REGISTER_STATUS, 0, STATUS_ALL)


def build_bus():
    case = Case("bus", 801)
    case.make_palette(24)
    flush = 400
    case.segments[0] = Segment(64, 96, False, 0, flush)
    case.watchdog_us = 900
    sites = case.make_sites([0, 3, 6], 6, straddle=False)

    # the block is idle while the macros and the slave are tested
    memory_test(case, 0)
    bus_protocol(case, 0)
    set_registers(case, 0, flush=flush)
    status_checks(case, 0)

    # gate enables while links carry traffic: link 3 alone, then links 0 and 6
    start = 40
    case.action(0, ACTION_EPOCH, data=start)
    case.default_flags = FLAG_EPOCH
    case.traffic(start, start + 200, [3], 0.9, sites, sizes=(1, 2), weights=(50, 50))
    case.read(start + 120, REGISTER_STATUS, STATUS_ENGINE_ENABLE | 1 << 11, STATUS_ENGINE_ENABLE | STATUS_LINK_ENABLE)
    start += 200 + 60
    case.traffic(start, start + 200, [0, 6], 0.8, sites, sizes=(1, 2), weights=(50, 50))
    case.read(start + 120, REGISTER_STATUS, STATUS_ENGINE_ENABLE | 1 << 8 | 1 << 14,
              STATUS_ENGINE_ENABLE | STATUS_LINK_ENABLE)
    return case

# ----------------------------------------------------------------------------
# Slot tests in sending order
# ----------------------------------------------------------------------------

# ToT thresholds, every bit both 0 and 1, odd and even
TOT_THRESHOLDS = [1, 2, 0x155, 0x2AA, 0x3FF, 0x1E, 0x201]

# Runs of ones (the next time carries through them) and of zeros (the time
# before borrows through them) at the bottom of a cluster's first time
TIME_PATTERNS = [(length, kind) for length in range(21) for kind in ("ones", "zeros")]

# What a test hit must do: be lost, make a cluster of its own, or join the
# cluster of the hit whose index is given
MEANT_LOST  = "lost"
MEANT_ALONE = "alone"

# Box tests around a seed at (0, 0): offset and whether the hit joins
BOX_STEPS = [((1, 0), True), ((-1, 0), True), ((3, 0), False), ((-3, 0), False), ((2, 0), True),
             ((0, 1), True), ((0, -1), True), ((0, 3), False), ((0, -3), False), ((-2, -2), True),
             ((4, 3), False), ((3, 2), True)]

# Box tests at a corner of the matrix, seed one pixel in from the corner
CORNER_STEPS = [((0, 1), True), ((1, 0), True), ((0, 0), True), ((2, 2), True), ((4, 0), False),
                ((0, 4), False), ((3, 3), True)]


def pattern_time(lower, length, kind, rng):
    """A time from lower on whose lowest bits hold the given run, the bits above it random."""
    if length >= model.TIME_BITS:
        modulus = model.TIME_RANGE
        residue = model.TIME_MASK if kind == "ones" else 0
    else:
        modulus = 1 << (length + 1)
        residue = (1 << length) - 1 if kind == "ones" else 1 << length
    start = lower + rng.randint(0, 1 << 17)
    return start + (residue - start) % modulus


class OrderedTraffic:
    """Hits sent one per link cycle, one link at a time, in the order given."""

    def __init__(self, case, cycle):
        self.case = case
        self.cycle = cycle
        self.newest = None
        self.intents = {}

    def send(self, link, pixel, time, flags=0, meant=None, unlike=None, tot=None):
        """Send a hit; with unlike, its energy differs from that hit's, so that two lone hits on one pixel
        at one time leave different records."""
        while not self.case.free_slot(link, self.cycle):
            self.cycle += 1
        self.case.pixel(*pixel)
        if tot is None:
            tot = self.case.random_tot()
        if unlike is not None:
            other = self.case.hits[unlike]
            for tot in self.case.tot_palette:
                if self.case.energy_of(pixel[0], pixel[1], tot) != self.case.energy_of(pixel[0], pixel[1], other.tot):
                    break
        hit = self.case.add_hit(pixel[0], pixel[1], tot, time, self.cycle, None, link=link, flags=flags)
        self.cycle += 1
        self.newest = time if self.newest is None else max(self.newest, time)
        index = len(self.case.hits) - 1
        if meant is not None:
            self.intents[index] = meant
        return index

    def send_pair(self, first, second):
        """Send two hits, given as (link, pixel, time, meant), in the same link cycle on two links."""
        while not (self.case.free_slot(first[0], self.cycle) and self.case.free_slot(second[0], self.cycle)):
            self.cycle += 1
        indices = []
        for link, pixel, time, meant in (first, second):
            self.case.pixel(*pixel)
            self.case.add_hit(pixel[0], pixel[1], self.case.random_tot(), time, self.cycle, None, link=link)
            self.newest = time if self.newest is None else max(self.newest, time)
            indices.append(len(self.case.hits) - 1)
            self.intents[indices[-1]] = meant
        self.cycle += 1
        return indices

    def advance(self, link, target):
        """Lone hits that move the newest time on until the target is less than half the range ahead."""
        while self.newest is not None and target - self.newest >= model.TIME_HALF - (1 << 16):
            self.send(link, (8 * link + 3, 3), self.newest + (1 << 18))

    def next_round(self, window, late):
        base = 1 << 16 if self.newest is None else self.newest + 3 * window + late + 64
        self.cycle += 16
        return base


def time_round(traffic, link, window, late, length, kind):
    """Sixteen clusters that open the slots in order, each tested at its window edges."""
    case = traffic.case
    rng = case.rng
    earliest = pattern_time(traffic.next_round(window, late), length, kind, rng)
    traffic.advance(link, earliest)
    traffic.cycle += 4
    pixels = rng.sample([(8 * link + c, r) for c in (1, 5) for r in range(1, 64, 4)], 16)
    seeds = [traffic.send(link, pixel, earliest) for pixel in pixels]

    # later edges, earlier edges, then earlier hits that move the seed
    current = [earliest] * len(pixels)
    offsets = [window, window + 1, window - 1, 1, -window - 1]
    for step in range(len(offsets) + 2):
        for number, pixel in enumerate(pixels):
            if step < len(offsets):
                time = earliest + offsets[step]
            elif step == len(offsets):
                time = current[number] - 1
            else:
                time = current[number] - window
            joins = abs(time - current[number]) <= window
            traffic.send(link, pixel, time, meant=seeds[number] if joins else MEANT_LOST)
            if joins and time < current[number]:
                current[number] = time


def close_round(traffic, link, window, late, length, kind, pusher_first, shift, pattern_on_pusher):
    """Fifteen clusters at E or E - 1 and a hit at E + WINDOW + LATE, then a late hit on each cluster.

    Only the clusters at E - 1 are closing, so only the late hits on the clusters
    at E join. The pushing hit opens the first or the last slot. The run of ones
    or zeros is put at the bottom of E or of the pushing hit's time.
    """
    case = traffic.case
    rng = case.rng
    if pattern_on_pusher:
        earliest = pattern_time(traffic.next_round(window, late) + window + late, length, kind, rng) - window - late
    else:
        earliest = pattern_time(traffic.next_round(window, late), length, kind, rng)
    traffic.advance(link, earliest)
    traffic.cycle += 4
    pixels = rng.sample([(8 * link + c, r) for c in (1, 5) for r in range(1, 64, 4)], 16)
    pusher = pixels.pop()
    firsts = [earliest - (number + shift) % 2 for number in range(len(pixels))]
    if pusher_first:
        traffic.send(link, pusher, earliest + window + late)
        traffic.cycle += 8
    seeds = [traffic.send(link, pixel, time) for pixel, time in zip(pixels, firsts)]
    if not pusher_first:
        traffic.cycle += 40
        traffic.send(link, pusher, earliest + window + late)
    traffic.cycle += 8
    for pixel, time, seed in zip(pixels, firsts, seeds):
        traffic.send(link, pixel, time, meant=seed if time == earliest else MEANT_ALONE, unlike=seed)


def multi_round(traffic, link, window, late, odd):
    """Pairs of clusters two columns apart and a hit between them that matches both.

    The lower slot of each pair takes the hit and its multi-match flag. Which
    slot is lower depends on the slots that are free, so a first lone hit closes
    the clusters before and the pairs follow once their slots are freed. A
    second lone cluster moves the pairs by one slot.
    """
    case = traffic.case
    rng = case.rng
    earliest = traffic.next_round(window, late) + rng.randint(0, 1 << 17)
    traffic.advance(link, earliest)
    traffic.cycle += 4
    column = 8 * link + 2
    rows = range(2, 64, 8)
    traffic.send(link, (column + 5, 30), earliest)
    traffic.cycle += 60
    if odd:
        traffic.send(link, (column + 5, 62), earliest)
        rows = rows[:-1]
    lower = []
    for row in rows:
        lower.append(traffic.send(link, (column, row), earliest))
        traffic.send(link, (column + 2, row), earliest)
    traffic.cycle += 8
    for row, seed in zip(rows, lower):
        traffic.send(link, (column + 1, row), earliest + rng.randint(0, window), meant=seed)


def box_round(traffic, link, window, late):
    """Sixteen clusters far apart in time on the same pixels, each grown and tested at its box edges."""
    case = traffic.case
    rng = case.rng
    spacing = 2 * window + 48
    base = traffic.next_round(window, late) + rng.randint(0, 1 << 17)
    traffic.advance(link, base)
    traffic.cycle += 4
    plans = []
    for number in range(16):
        if link in (0, 7) and number % 2:
            corner_column = 0 if link == 0 else 63
            corner_row = rng.choice((0, 63))
            inward_column = 1 if corner_column == 0 else -1
            inward_row = 1 if corner_row == 0 else -1
            seed = (corner_column + inward_column, corner_row + inward_row)
            steps = [((corner_column + inward_column * dx, corner_row + inward_row * dy), joins)
                     for (dx, dy), joins in CORNER_STEPS]
        else:
            mirror_column = 1 if number % 4 < 2 else -1
            mirror_row = 1 if number % 4 in (0, 3) else -1
            seed = (8 * link + (3 if mirror_column == 1 else 4), 8 + 6 * link)
            steps = [((seed[0] + mirror_column * dx, seed[1] + mirror_row * dy), joins)
                     for (dx, dy), joins in BOX_STEPS]
        plans.append((base + number * spacing, seed, steps))
    seeds = [traffic.send(link, seed, time) for time, seed, _ in plans]
    for step in range(max(len(steps) for _, _, steps in plans)):
        for (time, _, steps), seed in zip(plans, seeds):
            if step < len(steps):
                pixel, joins = steps[step]
                traffic.send(link, pixel, time + rng.randint(0, window // 2), meant=seed if joins else MEANT_LOST)


def threshold_round(traffic, threshold):
    """Lone hits one below, at and one above the ToT threshold on every link."""
    case = traffic.case
    time = traffic.next_round(model.DEFAULT_WINDOW, model.DEFAULT_LATE)
    traffic.advance(0, time)
    traffic.cycle += 4
    for link in range(8):
        for number, tot in enumerate((threshold - 1, threshold, threshold + 1)):
            if not 0 <= tot <= 1023:
                continue
            case.walk_entry(tot)
            meant = MEANT_ALONE if tot >= threshold else MEANT_LOST
            traffic.send(link, (8 * link + 1 + 3 * number, 9 + 20 * number), time, meant=meant, tot=tot)
            time += model.DEFAULT_WINDOW + model.DEFAULT_LATE + 8


def order_patterns(lowest, top, rng):
    """Pairs of group values, earlier first: one bit apart at each bit, and crossed at each pair of neighbours."""
    patterns = []
    for bit in range(lowest, top + 1):
        rest = rng.randrange(1 << (top + 1)) & ~(1 << bit)
        patterns.append((rest, rest | 1 << bit))
    for bit in range(lowest + 1, top + 1):
        rest = rng.randrange(1 << (top + 1)) & ~(3 << (bit - 1))
        patterns.append((rest | 1 << (bit - 1), rest | 1 << bit))
    return patterns


def order_round(traffic, group):
    """Two links send in the same cycle, the earlier hit joins a cluster and the later one closes it.

    The two times agree outside one four-bit group of the merger's compare.
    Merged in the wrong order, the later hit closes the cluster first and the
    earlier hit stands alone. Every ordered pair of links is used.
    """
    case = traffic.case
    rng = case.rng
    lowest = 4 * group
    top = min(lowest + 3, model.TIME_BITS - 2)
    late = (1 << lowest) - 1
    pairs = [(early, later) for early in range(8) for later in range(8) if early != later]
    for earlier_value, later_value in order_patterns(lowest, top, rng):
        for number, (early, later) in enumerate(pairs):
            base = traffic.newest + late + 1
            low = earlier_value | rng.randrange(1 << lowest)
            earliest = base + (low - base) % (1 << (top + 1))
            traffic.advance(early, earliest)
            traffic.cycle += 2
            row = 10 + 7 * (number % 7)
            seed = traffic.send(early, (8 * early + 2, row), earliest)
            traffic.send_pair((early, (8 * early + 3, row), earliest, seed),
                              (later, (8 * later + 6, 60 - row), earliest + later_value - earlier_value,
                               MEANT_ALONE))


def start_segment(case, traffic, window, late, threshold=0):
    """Flush what is open, then set the join window, lateness bound and threshold for the next hits."""
    cycle = traffic.cycle + 30
    case.write(cycle, REGISTER_CTRL, CTRL_FLUSH)
    case.write(cycle, REGISTER_WINDOW, window)
    case.write(cycle, REGISTER_LATE, late)
    case.write(cycle, REGISTER_THRESHOLD, threshold)
    case.new_segment(cycle + 100, window=window, late=late, threshold=threshold, ordered=True)
    traffic.cycle = cycle + 100


def held_close(case, traffic, link):
    """Clusters closed by a flush command while the output is held must not take more hits."""
    case.action(traffic.cycle - 60, ACTION_READY, data=0)
    base = traffic.next_round(model.DEFAULT_WINDOW, model.DEFAULT_LATE)
    pixels = [(8 * link + column, row) for column in (1, 5) for row in range(2, 64, 13)]
    for number, pixel in enumerate(pixels):
        traffic.send(link, pixel, base + 2 * number)

    # words that the pipes drop, one below the threshold and one outside its column group on each link
    traffic.send(link, pixels[0], base, tot=case.segment.threshold - 1)
    for other in range(8):
        traffic.send(other, (8 * ((other + 1) % 8) + 3, 40), base)
    cycle = traffic.cycle + 30
    case.write(cycle, REGISTER_CTRL, CTRL_FLUSH)
    case.action(cycle, ACTION_RELEASE, mask=1 << link)
    case.new_segment(cycle, ordered=True)
    traffic.cycle = cycle
    for number, pixel in enumerate(pixels):
        traffic.send(link, pixel, base + 2 * number + 3, flags=FLAG_HELD)
    case.action(traffic.cycle + 60, ACTION_READY, data=case.ready)


def counters_then_reset(case, traffic):
    """Every counter is read at its expected count, and must read 0 after a core reset."""
    _, totals = prove(case)
    cycle = traffic.cycle + 60
    case.write(cycle, REGISTER_CTRL, CTRL_FLUSH)
    case.action(cycle, ACTION_WAIT, data=5000)
    case.read(cycle, REGISTER_HITS, totals["hits"])
    case.read(cycle, REGISTER_CLUSTERS, totals["clusters"])
    case.read(cycle, REGISTER_LOST, totals["lost"])
    case.read(cycle, REGISTER_MULTI, totals["multi"])
    case.read(cycle, REGISTER_DROPPED, totals["dropped"])
    for link in range(8):
        case.read(cycle, REGISTER_COLUMN + 4 * link, totals["column"][link])
    case.action(cycle, ACTION_RESET, 0, 300, 300, argument=0)
    case.params["cleared_at_end"] = True
    assert all(totals[name] for name in ("hits", "clusters", "lost", "multi", "dropped"))
    assert all(totals["column"])


def ordered_clusters(case, intents):
    """Clusters of the ordered segments as the model forms them in sending order.

    Every hit sent as a test must join its cluster or be lost as it was meant to.
    """
    keys = sending_keys(case)
    lost = 0
    cluster_of = {}
    for segment_index, segment in enumerate(case.segments):
        if not segment.ordered:
            continue
        engine, _ = run_segment(case, segment_index, keys)
        lost += engine.lost_count
        for record in engine.records:
            hits = [(tag, case.hits[tag]) for tag in record.tags]
            cluster = Cluster([hit for _, hit in hits], segment_index)
            for tag, hit in hits:
                hit.cluster = len(case.clusters)
                cluster_of[tag] = set(record.tags)
            cluster.record = record
            case.clusters.append(cluster)
    for index, meant in intents.items():
        tags = cluster_of.get(index)
        if meant == MEANT_LOST:
            right = tags is None
        elif meant == MEANT_ALONE:
            right = tags == {index}
        else:
            right = tags is not None and meant in tags
        if not right:
            raise SystemExit("%s: hit %d does not do what it was meant to (%s)" % (case.name, index, meant))
    return lost


def build_slots():
    case = Case("slots", 901)
    case.make_palette(24)
    case.ready = 240
    case.watchdog_us = 1500
    case.segments[0] = Segment(model.DEFAULT_WINDOW, model.DEFAULT_LATE, False, 0, model.DEFAULT_FLUSH,
                               ordered=True)
    traffic = OrderedTraffic(case, 40)
    rng = case.rng

    # window and close edges on every slot for every carry length, then at other windows
    plan = [(model.DEFAULT_WINDOW, model.DEFAULT_LATE, TIME_PATTERNS, TIME_PATTERNS[::2])]
    for window, late in ((0, 8), (1, 40), (0x2AA, 0x300), (0x1555, 0x1600)):
        plan.append((window, late, rng.sample(TIME_PATTERNS, 6), rng.sample(TIME_PATTERNS, 12)))
    number = 0
    for window, late, time_patterns, close_patterns in plan:
        if number:
            start_segment(case, traffic, window, late)
        for count in range(max(len(time_patterns), len(close_patterns))):
            if count < len(time_patterns):
                time_round(traffic, number % 8, window, late, *time_patterns[count])
            if count < len(close_patterns):
                close_round(traffic, (number + 3) % 8, window, late, *close_patterns[count],
                            pusher_first=count % 4 < 2, shift=count % 3, pattern_on_pusher=count % 2 == 1)
            if count % 10 < 2:
                multi_round(traffic, (number + 5) % 8, window, late, count % 10 == 1)
            number += 1

    # box edges on every slot, with a lateness bound that keeps all sixteen open
    window = model.DEFAULT_WINDOW
    late = 16 * (2 * window + 48) + 256
    start_segment(case, traffic, window, late)
    for link in range(8):
        box_round(traffic, link, window, late)

    # ToT threshold edges on every link
    for threshold in TOT_THRESHOLDS:
        start_segment(case, traffic, model.DEFAULT_WINDOW, model.DEFAULT_LATE, threshold=threshold)
        threshold_round(traffic, threshold)

    # merge order of every link pair, decided in each four-bit group of the time
    for group in range(5):
        start_segment(case, traffic, 0, (1 << (4 * group)) - 1)
        order_round(traffic, group)

    # the closing flag holds after a flush command
    start_segment(case, traffic, model.DEFAULT_WINDOW, model.DEFAULT_LATE, threshold=8)
    held_close(case, traffic, 4)

    lost = ordered_clusters(case, traffic.intents)
    counters_then_reset(case, traffic)
    print("slots: %d hits, %d clusters, %d lost" % (len(case.hits), len(case.clusters), lost))
    return case

# ----------------------------------------------------------------------------
# Slots and newest time past half the time range
# ----------------------------------------------------------------------------

ACTION_QUIET       = 0x20
ACTION_TIMED_WRITE = 0x21
ACTION_MARK        = 0x22
ACTION_RECORDS     = 0x23

# Arguments of a timed write
TIMED_REFERENCE = 0x00
TIMED_BOUND     = 0x01
TIMED_OR_BEFORE = 0x02

# A register write applies within two core cycles, and the end of an AHB
# write is seen up to two core cycles apart from the core side's write.
TIMED_SLACK = 4

HALF_RANGE_CYCLES  = model.TIME_HALF // 16
MILLISECOND_CYCLES = 40000
STALE_THRESHOLD    = 100

# A hold of 1.5 ms puts new hits 2^20 - 2^17 to 2^20 LSBs past the held ones,
# where they compare as slightly earlier and no time jump is seen.
WRAP_HOLD_CYCLES = 60000

# Hits held in the merger buffers, six on each link so that every entry of
# every buffer holds one, taken link by link in this order of their times, with
# the link of the groups last, so that its groups pass no held hit. The first
# link also fills the merger output register and the engine's skid and entry
# registers. Behind the held hits, each link takes fresh hits late in the hold,
# which pass the held hits of later links in the merger and keep the low slots
# open, so that later held hits open higher-numbered slots.
HELD_LINKS     = [0, 1, 2, 3, 4, 6, 7, 5]
HELD_PER_LINK  = 6
HELD_IN_ENGINE = 3
FRESH_HITS     = [2, 2, 2, 2, 1, 1, 1, 1]
FRESH_LEAD     = 400

# Held hits lie 64 LSBs apart, so that the hits one range after them never hold
# more than three slots at once
HELD_SPACING   = 64

# Link of the groups, and the period of the groups that keep the block busy
# until the hits one range after the held ones
GROUP_LINK     = 5
BURST_GROUPS   = 60
SPARSE_PERIOD  = 128

# Behind its held hits, one link is offered lone hits every third edge. Its
# FIFO and capture register take at most 17, so at least two wait at the port
# while link_stall is high. They are taken once it falls after the release,
# with time stamps about 1.5 ms old.
STALL_LINK   = 2
STALL_WORDS  = 19
STALL_PERIOD = 3

# The held hits and words leave within 110 link cycles of the release (101 in
# a traced simulation), and the groups follow 300 core cycles later.
DRAIN_CYCLES = 110 + 160

# Behind its held hits, link 4 takes lone hits until link_stall is high, and a
# touching pair is then presented exactly 24 steps of 1024 link cycles before
# the edge at which the stall falls after the release, 56 edges after it in a
# traced simulation. The first word waits 24 steps whatever the phase of the
# step counter, and the second takes a lag of 24 from its time stamp. Both are
# one step short of stale.
AGED_LINK   = 4
AGED_FILL   = 16
AGED_STEPS  = 24
STEP_CYCLES = 1024
AGED_FALL   = 56


def quiet(case, cycle, until):
    """No transfer or record is due from cycle to until, so the activity watchdog waits."""
    case.action(cycle, ACTION_QUIET, data=int((until - cycle) * COL_NS))


def send_lone(case, pixel, time, cycle, tot=None):
    link = pixel[0] >> 3
    while not case.free_slot(link, cycle):
        cycle += 1
    case.pixel(*pixel)
    cluster = case.place_cluster([pixel], cycle, 0, check=False, times=[time], cycles=[cycle],
                                 tots=None if tot is None else [tot])
    assert cluster is not None
    return cycle


def good_tot(case):
    return case.rng.choice([tot for tot in case.tot_palette if tot >= STALE_THRESHOLD])


def boundary_pairs(case, cycle, count, tots=False):
    """Touching pairs across link boundaries, one pair per link cycle, each word at the edge of its time."""
    sites = [(8 * link + 7, row) for row in (12, 44) for link in range(7)]
    for number in range(count):
        column, row = sites[number % len(sites)]
        pixels = [(column, row), (column + 1, row)]
        for pixel in pixels:
            case.pixel(*pixel)
        fine = case.rng.randint(0, 7)
        times = [case.time_at(cycle, fine), case.time_at(cycle, fine + case.rng.randint(1, 8))]
        pair_tots = [good_tot(case), good_tot(case)] if tots else None
        cluster = case.place_cluster(pixels, cycle, 0, check=False, times=times, cycles=[cycle, cycle],
                                     tots=pair_tots)
        assert cluster is not None, number
        cycle += 1
    return cycle


def link_pairs(case, cycle, count, tots=False):
    """Touching pairs in time order, each on one link at two successive edges, the links taken in turn."""
    for number in range(count):
        link = number % 8
        column = 8 * link + 2 + 3 * (number // 8 % 2)
        row = 6 + 13 * (number // 16 % 4)
        pixels = [(column, row), (column + 1, row)]
        for pixel in pixels:
            case.pixel(*pixel)
        fine = case.rng.randint(0, 15)
        cycles = [cycle, cycle + 1]
        times = [case.time_at(c, fine) for c in cycles]
        pair_tots = [good_tot(case), good_tot(case)] if tots else None
        cluster = case.place_cluster(pixels, cycle, 0, check=False, times=times, cycles=cycles, tots=pair_tots)
        assert cluster is not None, number
        cycle += 2
    return cycle


def block_sites(link):
    """Four 2x2 blocks of one link, apart from each other and from the boundary pairs."""
    return [[(8 * link + column + dc, row + dr) for dr in (0, 1) for dc in (0, 1)]
            for column in (1, 5) for row in (20, 50)]


def link_groups(case, sites, cycle, count, period):
    """2x2 groups on the sites in turn, one word per edge, each word at the edge of its time; returns the next cycle."""
    for number in range(count):
        pixels = sites[number % len(sites)]
        for pixel in pixels:
            case.pixel(*pixel)
        fine = case.rng.randint(0, 15)
        cycles = [cycle + k for k in range(4)]
        times = [case.time_at(c, fine) for c in cycles]
        cluster = case.place_cluster(pixels, cycle, 0, check=False, times=times, cycles=cycles)
        assert cluster is not None
        cycle += period
    return cycle


def lost_so_far(case, cycle):
    _, totals = prove(case, case.params.get("counted_from", 0))
    case.read(cycle, REGISTER_LOST, totals["lost"])


def held_output_slots(case, cycle, closing, pixels):
    """Five records fill the held output, every slot is taken with the oldest closing, and a hit at T + 100 waits.

    Returns the cycle at which the slots are taken, T, the last cycle of the
    slot hits and the cycle of the waiting hit.
    """
    ctrl = CTRL_MEMBERS if case.segment.members else 0
    case.write(cycle - 40, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.new_segment(cycle, ordered=True, directed=False, flush=model.DEFAULT_FLUSH)
    case.action(cycle, ACTION_READY, data=0)

    # records that fill the output
    for number in range(5):
        send_lone(case, pixels[number], case.time_at(cycle + 10 + 4 * number, 5), cycle + 10 + 4 * number)
    case.write(cycle + 40, REGISTER_CTRL, ctrl | CTRL_FLUSH)

    # every slot taken, the older ones closing
    taken = cycle + 120
    base = case.time_at(taken, 0)
    times = [base - 300 + k for k in range(closing)] + [base + k for k in range(case.slots - closing)]
    last = taken
    for number, time in enumerate(times):
        last = max(last, send_lone(case, pixels[5 + number], time, taken - 19 if number < closing else taken))
    waiting = send_lone(case, pixels[5 + case.slots], base + 100, last + 4)
    return taken, base, last, waiting


def stale_output_held(case, cycle, closing=1, hold=MILLISECOND_CYCLES):
    """Every slot taken behind a held output and one hit waiting for hold link cycles, then touching pairs.

    Five records fill the output. The oldest slots close once the others open,
    and the hit at T + 100 finds no free slot, so it waits for a closing slot.
    The pairs come more than half the range after every time held in the slots.
    """
    pixels = lone_pixels(case, 5 + case.slots + 1, list(range(8)))
    taken, _, last, _ = held_output_slots(case, cycle, closing, pixels)

    # output held from the start
    release = cycle + hold
    quiet(case, last + 40, release + 40)
    case.action(release, ACTION_READY, data=case.ready)

    start = taken + hold + 40
    case.new_segment(start, ordered=True)
    end = boundary_pairs(case, start, 80)
    lost_so_far(case, end + 200)
    case.watchdog_us += int(hold * COL_NS / 1000) + 100
    return end + 400


def apart(pixels, others):
    return [p for p in pixels if all(abs(p[0] - c) > 2 or abs(p[1] - r) > 2 for c, r in others)]


def clear_pixels(case, count, link, avoid, below):
    """Pixels of one link apart from avoid and from each other, each with the pixel below it when below is set."""
    chosen = []
    while len(chosen) < count:
        column = 8 * link + case.rng.randint(0, 7)
        row = case.rng.randint(0, 62)
        pixels = [(column, row), (column, row + 1)] if below else [(column, row)]
        taken = [p for other in chosen for p in other] + avoid
        if any(p in case.coefficients or p in case.reserved_pixels for p in pixels):
            continue
        if len(apart(pixels, taken)) < len(pixels):
            continue
        for pixel in pixels:
            case.pixel(*pixel)
            case.reserved_pixels.add(pixel)
        chosen.append(pixels)
    return chosen


def wrap_output_held(case, cycle):
    """Every slot taken and hits held in the block through a 1.5 ms hold, then hits that follow the wall clock.

    The slots and the hit at T + 100 are those of stale_output_held. Behind it,
    every link takes six lone hits, 64 LSBs apart from T + 110 on, which fill
    its merger buffer, and the first link three more before them, which wait
    in the merger output and the engine's input registers. Every held hit was
    taken more than 60,000 core cycles before it reaches the match stage, so it
    must leave as a record of its own and must never stand as the newest time.
    Link 2 is then offered lone hits every third edge until its FIFO and
    capture register are full and link_stall is high, and the words left at
    the port are taken after the release, when their time stamps are about
    1.5 ms old. They must not stand as the newest time either. Link 4 takes
    16 lone hits in the same way, which fill its FIFO, and a touching pair is
    presented at its port 24 steps of 1024 link cycles before its stall falls.
    The first word takes 24 steps as its wait and the second, one edge later
    with the same time-stamp steps, 24 as its lag, so neither is stale and the
    pair must leave as one record. Late in the hold every link takes one or
    two fresh lone hits. The merger issues them as soon as the held hits of
    their own link have left, so they keep the low slots open, and the held
    hits of later links open higher-numbered ones.
    Once the held hits and words have left and 300 core cycles more have
    passed, link 5 takes 60 2x2 groups back to back, then every link takes
    touching pairs, and link 5 a group every 128 edges, which keeps the FLUSH
    idle count below its limit.
    One whole range and 3 LSBs after each held hit, a hit on the pixel below it
    must leave apart from it. The new hits lie 2^20 - 2^17 to 2^20 LSBs past the
    held ones, so they compare as slightly earlier and no time jump is seen.
    """
    avoid = [p for site in block_sites(GROUP_LINK) for p in site]
    avoid += [(8 * link + 7 + step, row) for row in (12, 44) for link in range(7) for step in (0, 1)]
    drawn = lone_pixels(case, 5 + case.slots + 13, list(range(8)))
    pixels = apart(drawn, avoid)[:5 + case.slots]
    assert len(pixels) == 5 + case.slots
    for pixel in set(drawn) - set(pixels):
        del case.coefficients[pixel]
    avoid += pixels
    counts = [HELD_PER_LINK + HELD_IN_ENGINE] + [HELD_PER_LINK] * (len(HELD_LINKS) - 1)
    held = clear_pixels(case, 1, HELD_LINKS[0], avoid, True)
    for link, count in zip(HELD_LINKS, counts):
        held += clear_pixels(case, count, link, avoid + [p for pair in held for p in pair], True)
    avoid += [p for pair in held for p in pair]
    stalled = clear_pixels(case, STALL_WORDS, STALL_LINK, avoid, False)
    avoid += [single[0] for single in stalled]
    fresh = []
    for link, count in zip(HELD_LINKS, FRESH_HITS):
        fresh += clear_pixels(case, count, link, avoid + [p for single in fresh for p in single], False)
    avoid += [single[0] for single in fresh]
    filled = clear_pixels(case, AGED_FILL, AGED_LINK, avoid, False)
    avoid += [single[0] for single in filled]
    aged = clear_pixels(case, 1, AGED_LINK, avoid, True)[0]
    taken, base, last, waiting = held_output_slots(case, cycle, 1, pixels + [held[0][0]])
    held_hits = [(len(case.clusters) - 1, base + 100)]

    # held behind the waiting hit, a segment per link, in which the model finds free slots
    first = waiting + 6
    times = (base + 110 + HELD_SPACING * k for k in itertools.count())
    for order, count in enumerate(counts):
        case.new_segment(first, ordered=True)
        for k in range(count):
            number = len(held_hits)
            send = first + k if order == 0 else first + HELD_IN_ENGINE + 4 + k
            time = next(times)
            last = max(last, send_lone(case, held[number][0], time, send))
            held_hits.append((len(case.clusters) - 1, time))

        # the stalled link's FIFO filled, and words left waiting at the port
        if HELD_LINKS[order] == STALL_LINK:
            case.new_segment(first, ordered=True)
            send = first + HELD_IN_ENGINE + 4 + count + 8
            case.action(send - 1, ACTION_STALL_CLEAR, mask=1 << STALL_LINK)
            for single in stalled:
                last = max(last, send_lone(case, single[0], next(times), send))
                send += STALL_PERIOD

        # the FIFO of the aged link filled with hits that follow the wall clock
        if HELD_LINKS[order] == AGED_LINK:
            case.new_segment(first, ordered=True)
            send = first + HELD_IN_ENGINE + 4 + count + 8
            case.action(send - 1, ACTION_STALL_CLEAR, mask=1 << AGED_LINK)
            for single in filled:
                last = max(last, send_lone(case, single[0], case.time_at(send, 8), send))
                send += STALL_PERIOD

    # a touching pair at the port of the aged link, one step short of stale when taken
    release = cycle + WRAP_HOLD_CYCLES
    presented = release + AGED_FALL - AGED_STEPS * STEP_CYCLES
    case.action(presented - 1, ACTION_STALL_CHECK, data=1, mask=1 << AGED_LINK)
    case.new_segment(presented, ordered=True)
    cycles = [presented, presented + 1]
    pair = case.place_cluster(aged, presented, 0, check=False, times=[case.time_at(c, 4) for c in cycles],
                              cycles=cycles, tots=[good_tot(case), good_tot(case)])
    pair.watched = True
    steps = {raw_word(case, hit) >> 24 & 0x3F for hit in pair.hits}
    assert len(steps) == 1, "the aged pair spans two time-stamp steps"

    # fresh hits late in the hold
    fresh_cycle = release - FRESH_LEAD
    quiet(case, last + 40, fresh_cycle)
    case.action(fresh_cycle - 1, ACTION_STALL_CHECK, data=1, mask=1 << STALL_LINK)
    case.new_segment(fresh_cycle, ordered=True)
    for number, single in enumerate(fresh):
        send_lone(case, single[0], case.time_at(fresh_cycle, number), fresh_cycle + number)

    # output held from the start
    quiet(case, fresh_cycle + 40, release + 40)
    case.action(release, ACTION_READY, data=case.ready)

    # groups back to back once the held hits have left, then pairs, then groups that keep the block busy
    start = release + DRAIN_CYCLES
    rejoin = taken + model.TIME_RANGE // 16 + 7
    case.new_segment(start, ordered=True)
    watched = len(case.clusters)
    sites = block_sites(GROUP_LINK)
    end = link_groups(case, sites, start, BURST_GROUPS, 4)
    end = boundary_pairs(case, end + 4, 80)
    end = link_groups(case, sites, end + 4, (rejoin - end - 12) // SPARSE_PERIOD + 1, SPARSE_PERIOD)

    # one whole range after each held hit, and 3 LSBs later, on the pixel below it
    for number, (cluster, held_time) in enumerate(held_hits):
        time = held_time + 3 + model.TIME_RANGE
        last = send_lone(case, held[number][1], time, rejoin + (time - case.time_at(rejoin, 0)) // 16)
        case.clusters[-1].apart_from = cluster
    end = link_groups(case, sites, last + 24, 2, SPARSE_PERIOD)
    for cluster in case.clusters[watched:]:
        cluster.watched = True

    lost_so_far(case, end + 200)
    case.watchdog_us += int((end - cycle) * COL_NS / 1000) + 100
    return end + 400


def stale_groups_held(case, cycle):
    """Lone hits closed by FLUSH behind a held output, then 2x2 groups more than half the range later."""
    case.write(cycle - 40, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.new_segment(cycle, ordered=True, directed=False, flush=model.DEFAULT_FLUSH)
    case.action(cycle, ACTION_READY, data=0)
    pixels = lone_pixels(case, 12, list(range(8)))
    base = case.time_at(cycle + 10, 0)
    last = cycle
    for number, pixel in enumerate(pixels):
        last = max(last, send_lone(case, pixel, base + number, cycle + 10))

    # groups on one link, one word per edge, in time order
    sites = block_sites(3)
    first = cycle + 10 + HALF_RANGE_CYCLES + 640
    quiet(case, last + 40, first)
    case.new_segment(first, ordered=True)
    group_cycle = link_groups(case, sites, first, 60, 8)

    # output held until 0.9 ms from the start
    release = cycle + 36000
    quiet(case, group_cycle, release + 40)
    case.action(release, ACTION_READY, data=case.ready)
    lost_so_far(case, release + 400)
    case.watchdog_us += 1000
    return release + 600


def stale_dropped_words(case, cycle, open_count, link):
    """Open slots, then 1 ms of words that the pipe drops below the ToT threshold, then touching pairs."""
    members = case.segment.members
    case.write(cycle - 40, REGISTER_CTRL, 0)
    case.write(cycle - 40, REGISTER_THRESHOLD, STALE_THRESHOLD)
    case.write(cycle - 40, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.new_segment(cycle, ordered=True, directed=False, members=False, threshold=STALE_THRESHOLD,
                     flush=model.DEFAULT_FLUSH)
    pixels = lone_pixels(case, open_count, [l for l in range(8) if l != link])
    base = case.time_at(cycle, 0)
    last = cycle
    for number, pixel in enumerate(pixels):
        last = max(last, send_lone(case, pixel, base + number, cycle, tot=good_tot(case)))

    # one dropped word every eight link cycles, times following the wall clock
    word_cycle = last + 8
    end = cycle + MILLISECOND_CYCLES
    while word_cycle < end:
        column = 8 * link + case.rng.randint(0, 7)
        time = case.time_at(word_cycle, case.rng.randint(0, 15))
        case.add_hit(column, case.rng.randint(0, 63), case.rng.randint(0, STALE_THRESHOLD - 1), time, word_cycle,
                     None, "threshold", link=link)
        word_cycle += 8
    case.read(end + 40, REGISTER_STATUS, 0, 0x3F000000)

    start = end + 80
    case.new_segment(start, ordered=True)
    finish = link_pairs(case, start, 60, tots=True)
    lost_so_far(case, finish + 200)

    # the last pairs close before member readout returns
    case.write(finish + 200, REGISTER_CTRL, CTRL_FLUSH)
    case.write(finish + 300, REGISTER_THRESHOLD, 0)
    case.write(finish + 300, REGISTER_CTRL, CTRL_MEMBERS if members else 0)
    case.watchdog_us += 1100
    return finish + 500

# ----------------------------------------------------------------------------
# FLUSH lowered below the running idle count
# ----------------------------------------------------------------------------


def flush_lowered(case, cycle):
    """One open slot on an idle block, closed after 1,500 idle cycles by a flush command and by FLUSH = 100.

    The command gives the latency of the close path, which the lowered FLUSH
    may exceed only by the time a register write takes to apply.
    """
    ctrl = CTRL_MEMBERS if case.segment.members else 0
    idle = int(1500 * CORE_NS / COL_NS)
    case.write(cycle - 40, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.action(cycle - 40, ACTION_READY, data=256)
    case.new_segment(cycle, ordered=True, directed=False, flush=model.DEFAULT_FLUSH)
    pixels = lone_pixels(case, 2, list(range(8)))
    send_lone(case, pixels[0], case.time_at(cycle, 7), cycle)
    case.action(cycle + idle, ACTION_TIMED_WRITE, REGISTER_CTRL, ctrl | CTRL_FLUSH, 0, TIMED_REFERENCE)
    cycle += idle + 200
    send_lone(case, pixels[1], case.time_at(cycle, 7), cycle)
    case.action(cycle + idle, ACTION_TIMED_WRITE, REGISTER_FLUSH, 100, TIMED_SLACK, TIMED_BOUND)
    case.action(cycle + idle + 200, ACTION_READY, data=case.ready)
    return cycle + idle + 400


def flush_lowered_late(case, cycle):
    """FLUSH = 32,767 lowered late in the idle count, then touching pairs just after half the range.

    The slot ages out 16,384 to 32,768 core cycles after it opens, so it is
    closed by age before the write unless it opened early in an age epoch.
    Its record must come before the write or within the bound of a lowered
    FLUSH after it.
    """
    members = case.segment.members
    lowered = case.rng.randint(30500, 32000)
    idle_core = case.rng.randint(32000, 32650)
    idle = int(idle_core * CORE_NS / COL_NS)
    assert lowered < idle_core - 200
    case.write(cycle - 40, REGISTER_CTRL, 0)
    case.write(cycle - 40, REGISTER_FLUSH, 32767)
    case.new_segment(cycle, ordered=True, directed=False, members=False, flush=32767)
    pixel = lone_pixels(case, 1, list(range(8)))[0]
    send_lone(case, pixel, case.time_at(cycle, 2), cycle)
    case.action(cycle + 40, ACTION_MARK)
    quiet(case, cycle + 40, cycle + idle)
    case.action(cycle + idle, ACTION_TIMED_WRITE, REGISTER_FLUSH, lowered, TIMED_SLACK, TIMED_OR_BEFORE)

    start = cycle + HALF_RANGE_CYCLES + 40
    quiet(case, cycle + idle + 40, start)
    case.new_segment(start, ordered=True, flush=model.DEFAULT_FLUSH)
    end = link_pairs(case, start, 40)

    # the last pairs close before member readout returns
    case.write(end + 200, REGISTER_CTRL, CTRL_FLUSH)
    case.write(end + 300, REGISTER_FLUSH, model.DEFAULT_FLUSH)
    case.write(end + 300, REGISTER_CTRL, CTRL_MEMBERS if members else 0)
    case.watchdog_us += 900
    return end + 400

# ----------------------------------------------------------------------------
# Merger order while it waits
# ----------------------------------------------------------------------------

CATCHUP_VALUES = (64, 160, 255)
TICK_PERIOD    = (16, 21)

# Periods of link 7 in a round, the first ones with groups on link 0
CATCHUP_ROUND  = 8
CATCHUP_BURST  = 4
CATCHUP_BURSTS = 2

# Stretches of link cycles, hits per link cycle, core cycles of each output
# hold and link cycles between holds
READY_STRETCHES = 8
READY_LENGTH    = 2400
READY_RATE      = (0.5, 0.6)
READY_HOLD      = (200, 600)
READY_GAP       = (50, 150)

# AHB writes of a part's own tables, in link cycles each
TABLE_WRITE_CYCLES = 16


def group_times(case, cycles, spread):
    """Times at the edges of the given link cycles, all within spread of each other."""
    rng = case.rng
    for _ in range(200):
        times = [case.time_at(cycle, rng.randint(0, 15)) for cycle in cycles]
        if max(times) - min(times) <= spread and len(set(times)) == len(times):
            return times
    return None


def place_block(case, sites, first):
    """Four hits of a 2x2 block at four link cycles from first on, times within 48 LSBs."""
    cycles = [first + j for j in range(4)]
    times = group_times(case, cycles, 48)
    for _ in range(20):
        pixels = case.rng.sample(case.rng.choice(sites), 4)
        if case.place_cluster(pixels, first, 0, times=times, cycles=cycles) is not None:
            return
    raise SystemExit("%s: no free site at cycle %d" % (case.name, first))


def merger_catchup():
    """Groups on link 0 while the merger waits behind link 7, whose catch-up flag a column reset set.

    Link 7 takes a lone hit every 16 to 21 link cycles, so it is never quiet
    for CATCHUP cycles and its flag stays set. Once the other flags have
    cleared, link 0 takes two 2x2 groups in each of its periods, one word per
    edge in time order, in bursts short enough that no link stalls. Words of
    link 0 queue behind its merger buffer while the merger waits, and every
    group must still come out whole.
    """
    case = Case("merger_catchup", 1201)
    case.make_palette(24)
    case.ready = 256
    case.watchdog_us = 900
    rng = case.rng
    sites = case.make_sites([0], 6, straddle=False)
    ticks = lone_pixels(case, 3, [7])
    cycle = 40
    groups = 0
    for event, catchup in enumerate(CATCHUP_VALUES):
        set_registers(case, cycle - 20, catchup=catchup)
        case.action(cycle, ACTION_RESET, event, 300, 400, argument=1)

        # link 7 ticks from shortly after the release, link 0 once the other flags are clear
        tick = cycle + 60
        start = tick + 220
        case.read(start - 20, REGISTER_STATUS, 0x80, 0xFF)  # only link 7 catching up
        case.action(start - 20, ACTION_STALL_CLEAR, mask=0xFF)
        number = 0
        while True:
            placed = case.place_cluster([ticks[tick % len(ticks)]], tick, 0)
            assert placed is not None, tick
            period = rng.randint(*TICK_PERIOD)
            if tick >= start:
                if (number % CATCHUP_ROUND) < CATCHUP_BURST:
                    first = tick + rng.randint(1, 3)
                    second = first + 4 + rng.randint(1, period - 12)
                    for group_start in (first, second):
                        place_block(case, sites, group_start)
                        groups += 1
                number += 1
            tick += period
            if number == CATCHUP_BURSTS * CATCHUP_ROUND:
                break
        case.action(tick, ACTION_STALL_CHECK, data=0, mask=0xFF)
        cycle = tick + 60
    print("merger_catchup: %d groups on link 0" % groups)
    return case


def merger_ready():
    """Random groups of two to five touching hits while the output is held now and then.

    Each stretch draws its groups and holds from a seed of its own. Every word
    is taken at the edge of its time, and rec_ready is held low for 200 to 600
    core cycles at a time. The engine then waits for a closing slot, the
    merger waits behind it, and the links queue words behind their merger
    buffers. At 0.5 to 0.6 hits per link cycle most links queue more than a
    buffer holds without reaching link_stall.
    """
    case = Case("merger_ready", 1301)
    case.make_palette(32)
    case.ready = 256
    sites = case.make_sites(range(8), 5)
    seeds = range(1311, 1311 + READY_STRETCHES)
    case.watchdog_us = 200 + len(seeds) * READY_LENGTH * 25 // 1000
    cycle = 40
    groups = 0
    for seed in seeds:
        case.rng = random.Random(seed)
        groups += ready_stretch(case, sites, cycle, cycle + READY_LENGTH)
        cycle += READY_LENGTH
    print("merger_ready: %d groups" % groups)
    return case


def ready_stretch(case, sites, start, end):
    """Groups and output holds from link cycle start to end; returns the number of groups."""
    rng = case.rng
    placed = 0
    hold = start + rng.randint(50, 300)
    position = float(start)
    rate = rng.uniform(*READY_RATE)
    rate_until = start + 200
    while True:
        if position >= rate_until:
            rate = rng.uniform(*READY_RATE)
            rate_until += 200
        size = rng.randint(2, 5)
        position += size / rate * rng.uniform(0.5, 1.5)
        first = int(position)
        if first + 6 >= end:
            break

        # A group of five repeats one pixel, so that every hit touches every other
        for _ in range(12):
            pixels = rng.sample(rng.choice(sites), 4)[:size]
            if size == 5:
                pixels.append(rng.choice(pixels))
            rng.shuffle(pixels)
            cycles = []
            used = set()
            for column, _ in pixels:
                link = column >> 3
                cycle = first
                while (link, cycle) in used or not case.free_slot(link, cycle):
                    cycle += 1
                used.add((link, cycle))
                cycles.append(cycle)
            if max(cycles) - first > 4:
                continue
            times = group_times(case, cycles, 60)
            if times is None:
                continue
            if case.place_cluster(pixels, first, 0, times=times, cycles=cycles) is not None:
                placed += 1
                break

        # output held now and then
        while hold <= first:
            core_cycles = rng.randint(*READY_HOLD)
            case.action(hold, ACTION_READY, data=0)
            case.action(hold, ACTION_WAIT, data=int(core_cycles * CORE_NS))
            case.action(hold, ACTION_READY, data=256)
            hold += int(core_cycles * CORE_NS / COL_NS) + 1 + rng.randint(*READY_GAP)
    return placed


def append_part(case, part, event_base=0):
    """Append a case made on its own as the last segments of a run, with its words, times and tables unchanged.

    The part starts once every slot of the run has closed. Its coefficient
    words and walk entries are written over AHB beforehand, where the tables
    in use differ, so that its link words and records are those of the part
    alone. The tables in use then hold the run's own words with those of
    every part appended so far. Its column resets are numbered after the
    run's own.
    """
    for name in ("window", "late", "members", "threshold", "flush"):
        assert getattr(case.segment, name) == getattr(part.segments[0], name), (case.name, name)
    loaded_coefficients, loaded_curve = tables(case, len(case.segments) - 1)
    coefficients = dict(loaded_coefficients)
    coefficients.update(part.coefficients)
    curve = dict(loaded_curve)
    curve.update(part.curve)
    loads = [(model.bank_address(column, row), word) for (column, row), word in sorted(part.coefficients.items())
             if loaded_coefficients.get((column, row)) != word]
    loads += [(model.walk_address(tot), value) for tot, value in sorted(part.curve.items())
              if loaded_curve.get(tot) != value]

    # every slot closed, run counters read, part tables loaded
    last = case.last_cycle()
    cycle = last + pause_cycles(case.segment.flush)
    offset = cycle + TABLE_WRITE_CYCLES * len(loads) + 100
    quiet(case, cycle, offset + 40)
    if not all(case.checked.values()):
        _, totals = prove(case)
        for name, register in (("lost", REGISTER_LOST), ("multi", REGISTER_MULTI)):
            if case.checked[name]:
                case.read(cycle, register, totals[name])
        case.write(cycle, REGISTER_CTRL, CTRL_CLEAR)
        case.params["counted_from"] = len(case.segments)
        case.checked = dict(part.checked)
    for address, value in loads:
        case.write(cycle, address, value)
    case.action(offset, ACTION_READY, data=part.ready)

    # segments, groups, words and actions of the part, moved by offset link cycles
    first_segment = len(case.segments)
    first_cluster = len(case.clusters)
    for segment, start in zip(part.segments, part.segment_start):
        values = dict(vars(segment))
        values.update(coefficients=coefficients, curve=curve)
        case.segments.append(Segment(**values))
        case.segment_start.append(start + offset)
    for cluster in part.clusters:
        moved = Cluster([], cluster.segment + first_segment)
        for name in ("mode", "alternatives", "multi", "record"):
            if hasattr(cluster, name):
                setattr(moved, name, getattr(cluster, name))
        case.clusters.append(moved)
    for hit in part.hits:
        group = None if hit.cluster is None else hit.cluster + first_cluster
        assert case.free_slot(hit.link, hit.cycle + offset)
        case.occupied.add((hit.link, hit.cycle + offset))
        moved = Hit(hit.link, hit.column, hit.row, hit.tot, hit.time + 16 * offset, hit.cycle + offset, group,
                    hit.kind, hit.flags)
        moved.segment = hit.segment + first_segment
        case.hits.append(moved)
        if group is not None:
            case.clusters[group].hits.append(moved)
    for cycle, op, argument, address, data, mask in part.actions:
        if op == ACTION_RESET:
            address += event_base
        case.action(cycle + offset, op, address, data, mask, argument)
    case.watchdog_us += part.watchdog_us + int((offset - last) * COL_NS / 1000)
    return offset

# ----------------------------------------------------------------------------
# Slot age while a hit waits inside the block
# ----------------------------------------------------------------------------

# Core cycles of each hold, past the latest close by age and below half the range
STRADDLE_HOLD   = 40000
STRADDLE_PIXELS = [(7, 10), (8, 10), (44, 50)]


def straddle_lone_pixels(case, count):
    """Lone pixels clear of the straddling pair and its far neighbour."""
    pixels = []
    for column, row in lone_pixels(case, count + 12, list(range(8))):
        if all(abs(column - c) > 2 or abs(row - r) > 2 for c, r in STRADDLE_PIXELS):
            pixels.append((column, row))
    assert len(pixels) >= count
    return pixels[:count]


def port_hold_cluster():
    """A pair whose second hit waits behind a hit without a free slot while rec_ready is held low.

    Five records fill the output. Fifteen lone hits take every slot but one,
    and A, 300 LSBs later, takes the last one and sets the fifteen closing.
    C, far away at A + 5, finds no free slot and waits, and B, beside A on
    another link at A + 10, waits behind it at the engine input. The port is
    held for 40,000 core cycles from A on, past the latest close by age, and
    A and B must still come out as one record.
    """
    case = Case("port_hold_cluster", 1401)
    case.make_palette(24)
    case.segments[0] = Segment(model.DEFAULT_WINDOW, model.DEFAULT_LATE, False, 0, model.DEFAULT_FLUSH,
                               ordered=True)
    case.ready = 256
    first, beside, far = STRADDLE_PIXELS
    pixels = straddle_lone_pixels(case, 5 + case.slots - 1)
    cycle = 40
    case.action(cycle, ACTION_READY, data=0)

    # records that fill the output
    for number in range(5):
        send_lone(case, pixels[number], case.time_at(cycle + 10 + 4 * number, 5), cycle + 10 + 4 * number)
    case.write(cycle + 40, REGISTER_CTRL, CTRL_FLUSH)

    # every slot but one taken, closing once A arrives
    taken = cycle + 100
    base = case.time_at(taken, 0)
    last = taken
    for number in range(case.slots - 1):
        last = max(last, send_lone(case, pixels[5 + number], base + number, taken))

    # A, then C without a slot, then B behind C
    opened = max(last + 4, taken + 19)
    send_lone(case, first, base + 300, opened)
    send_lone(case, far, base + 305, opened + 1)
    pair = case.clusters[-2]
    pair.hits.append(case.add_hit(beside[0], beside[1], case.random_tot(), base + 310, opened + 2,
                                  len(case.clusters) - 2))
    case.pixel(*beside)

    # output held for 40,000 core cycles from A on
    release = opened + int(STRADDLE_HOLD * CORE_NS / COL_NS)
    quiet(case, opened + 40, release + 40)
    case.action(release, ACTION_READY, data=case.ready)
    case.watchdog_us += int(STRADDLE_HOLD * CORE_NS / 1000)
    return case


def column_reset_cluster():
    """A pair whose second hit waits in the merger behind the catch-up flags while rst_col_n is held low.

    A opens a slot. A short column reset sets every catch-up flag, and B,
    beside A on another link at A + 10, is taken at the first edge after the
    stall falls. B then waits in its merger buffer until the other flags
    have counted CATCHUP = 255 quiet cycles (3.4 us). A second column reset,
    asserted about 1.5 us after B is taken, sets the flags again and is held
    for 40,000 core cycles, past the latest close by age. B is reported after
    the release and must join A.
    """
    case = Case("column_reset_cluster", 1501)
    case.make_palette(24)
    case.segments[0] = Segment(model.DEFAULT_WINDOW, model.DEFAULT_LATE, False, 0, model.DEFAULT_FLUSH,
                               ordered=True)
    case.ready = 256
    first, beside, _ = STRADDLE_PIXELS
    set_registers(case, 20, catchup=255)

    # A opens a slot well before the first reset
    opened = 40
    time = case.time_at(opened, 3)
    send_lone(case, first, time, opened)
    pair = case.clusters[-1]

    # B presented during the short reset, taken once the stall falls
    reset = opened + 40
    case.action(reset, ACTION_RESET, 0, 300, 400, argument=1)
    pair.hits.append(case.add_hit(beside[0], beside[1], case.random_tot(), time + 10, reset + 30,
                                  len(case.clusters) - 1))
    case.pixel(*beside)

    # long reset while B waits in the merger
    held = reset + 100
    length_ns = int(STRADDLE_HOLD * CORE_NS)
    release = held + int(length_ns / COL_NS)
    quiet(case, held, release + 200)
    case.action(held, ACTION_RESET, 1, length_ns, 400, argument=1)

    # The run's closing flush must wait until B has left the merger, 3.4 us
    # after the stall falls, so the flags and the one open slot are read first.
    case.read(release + 400, REGISTER_STATUS, 0x01000000, 0x3F0000FF)
    case.watchdog_us += length_ns // 1000
    return case

# ----------------------------------------------------------------------------
# Catch-up flag held by words that the pipe drops
# ----------------------------------------------------------------------------

# Link, and link cycles of the dropped words, the pairs and the record checks
DROPPED_LINK   = 6
DROPPED_PERIOD = 8
PAIRS_FROM     = 400
PAIR_PERIOD    = 10
RECORD_LATENCY = 80
RECORD_CHECKS  = 200

# The first dropped word is presented while rst_col_n is low, so that it is
# taken at the first edge with link_stall low, 20 link cycles after the reset
# action, and the next ones follow it.
STALL_EDGES = 20


def dropped_catchup(case, cycle, event, kind, length):
    """A column reset, then a word that the pipe drops every eight link cycles on link 6, and pairs on the others.

    The reset sets every catch-up flag. Link 6 takes its first word at the
    first edge with link_stall low and one every eight link cycles (5 Mword/s)
    for length link cycles, so its flag never sees CATCHUP quiet cycles. From
    10 us on, the other links take touching pairs in time order, one pair
    every ten link cycles, each word at the edge of its time. Every pair must
    come out as one record within 2 us of its last word, which is checked
    every 5 us, and no other link may raise link_stall. A flush command ends
    the segment, so that the next one can follow 10 us after the words;
    returns its first cycle.
    """
    case.new_segment(cycle, ordered=True, directed=False, threshold=STALE_THRESHOLD, flush=model.DEFAULT_FLUSH)
    case.action(cycle, ACTION_RESET, event, 200, 400, argument=1 | RESET_SHORT)

    # dropped words on link 6
    first = cycle + STALL_EDGES
    noise = [cycle + 4] + list(range(first + DROPPED_PERIOD, first + length, DROPPED_PERIOD))
    for word_cycle in noise:
        assert case.stray(word_cycle, DROPPED_LINK, kind) is not None

    # pairs on the other links, with the records counted as they leave
    links = [link for link in range(8) if link != DROPPED_LINK]
    start = first + PAIRS_FROM
    end = first + length
    case.action(start - 1, ACTION_MARK)
    case.action(start - 1, ACTION_STALL_CLEAR, mask=0xFF ^ 1 << DROPPED_LINK)
    sent = []
    for number, pair_cycle in enumerate(range(start, end - 1, PAIR_PERIOD)):
        link = links[number % len(links)]
        column = 8 * link + 2 + 3 * (number // len(links) % 2)
        row = 6 + 13 * (number // (2 * len(links)) % 4)
        pixels = [(column, row), (column + 1, row)]
        for pixel in pixels:
            case.pixel(*pixel)
        fine = case.rng.randint(0, 15)
        cycles = [pair_cycle, pair_cycle + 1]
        times = [case.time_at(c, fine) for c in cycles]
        cluster = case.place_cluster(pixels, pair_cycle, 0, check=False, times=times, cycles=cycles,
                                     tots=[good_tot(case), good_tot(case)])
        assert cluster is not None, number
        sent.append(pair_cycle + 1)
    for check in range(start + RECORD_CHECKS, end + 1, RECORD_CHECKS):
        due = sum(1 for last in sent if last + RECORD_LATENCY <= check)
        case.action(check, ACTION_RECORDS, data=due)
    case.action(end, ACTION_STALL_CHECK, data=0, mask=0xFF ^ 1 << DROPPED_LINK)
    dropped_so_far(case, end + 40)
    case.write(end + 300, REGISTER_CTRL, CTRL_FLUSH)
    case.watchdog_us += int((length + 400) * COL_NS / 1000) + 100
    return end + 400


def dropped_so_far(case, cycle):
    _, totals = prove(case, case.params.get("counted_from", 0))
    case.read(cycle, REGISTER_DROPPED, totals["dropped"])
    for link in range(8):
        case.read(cycle, REGISTER_COLUMN + 4 * link, totals["column"][link])

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


BUILDERS = {
    "workload": build_workload,
    "reset_core": lambda: build_reset("core"),
    "reset_col": lambda: build_reset("col"),
    "reset_ahb": lambda: build_reset("ahb"),
    "idle": build_idle,
    "flush": build_flush,
    "backpressure": build_backpressure,
    "rollover": build_rollover,
    "rewrite": build_rewrite,
    "bus": build_bus,
    "slots": build_slots,
}


def self_test():
    """The order proof must reject a case whose clusters touch within the lateness bound."""
    case = Case("self_test", 1)
    case.make_palette(8)
    for k in range(40):
        first = 10 + 20 * k
        time = case.time_at(first, 0)
        case.place_cluster([(7, 20), (8, 20), (9, 20)], first, 0, check=False, times=[time, time + 30, time + 70],
                           cycles=[first, first + 2, first + 5])
    try:
        prove(case)
    except SystemExit as error:
        print("self test: order dependence found as expected (%s)" % error)
        return
    raise SystemExit("self test: an order-dependent case was accepted")


def main():
    parser = argparse.ArgumentParser(description="Write the run data of the testbench.")
    parser.add_argument("runs", nargs="*", default=list(BUILDERS))
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        self_test()
        return
    for name in arguments.runs:
        case = BUILDERS[name]()
        summary, _ = write_case(case, os.path.join(arguments.out, name))
        print(summary)


if __name__ == "__main__":
    main()
