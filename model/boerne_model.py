# ============================================================================
# boerne_model.py
# Reference model of calibration, clustering and records
# ============================================================================

TIME_BITS  = 20
TIME_RANGE = 1 << TIME_BITS
TIME_MASK  = TIME_RANGE - 1
TIME_HALF  = 1 << (TIME_BITS - 1)
TIME_JUMP  = 1 << (TIME_BITS - 3)

ENERGY_MAX = (1 << 20) - 1
SIZE_MAX   = 63

DEFAULT_SLOTS     = 16
DEFAULT_WINDOW    = 64
DEFAULT_LATE      = 96
DEFAULT_FLUSH     = 3750
DEFAULT_CATCHUP   = 32
DEFAULT_THRESHOLD = 0

# ----------------------------------------------------------------------------
# Time arithmetic
# ----------------------------------------------------------------------------


def time_wrap(value):
    return value & TIME_MASK


def time_diff(later, earlier):
    difference = (later - earlier) & TIME_MASK
    if difference >= TIME_HALF:
        difference -= TIME_RANGE
    return difference


def is_later(a, b):
    return time_diff(a, b) > 0

# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------


def link_word(column, row, time, tot):
    coarse = (time >> 4) & 0xFFFF
    fine = time & 0xF
    return (column << 36) | (row << 30) | (coarse << 14) | (fine << 10) | tot


def unpack_link_word(word):
    column = (word >> 36) & 0x3F
    row = (word >> 30) & 0x3F
    time = (word >> 10) & TIME_MASK
    tot = word & 0x3FF
    return column, row, time, tot


def coefficient_word(gain, tot_offset, time_offset, walk_scale):
    return (walk_scale << 24) | (time_offset << 16) | (tot_offset << 8) | gain


def unpack_coefficient(word):
    gain = word & 0xFF
    tot_offset = (word >> 8) & 0xFF
    time_offset = (word >> 16) & 0xFF
    walk_scale = (word >> 24) & 0xFF
    return gain, tot_offset, time_offset, walk_scale


def bank_index(column, row):
    return ((column & 7) << 6) | row


def bank_address(column, row):
    return 0x800 * (column >> 3) + 4 * bank_index(column, row)


def walk_address(tot):
    return 0x4000 + 4 * tot


def member_word(column, row, time):
    return (column << 26) | (row << 20) | time


def segment_size(slots):
    return 256 // slots

# ----------------------------------------------------------------------------
# Calibration
# ----------------------------------------------------------------------------


class CalibratedHit:
    __slots__ = ("column", "row", "time", "energy", "tot", "walk_scale", "tag")

    def __init__(self, column, row, time, energy, tot, walk_scale, tag=None):
        self.column = column
        self.row = row
        self.time = time
        self.energy = energy
        self.tot = tot
        self.walk_scale = walk_scale
        self.tag = tag

    def __repr__(self):
        return "Hit(c%d r%d t%05x e%d tot%d)" % (self.column, self.row, self.time, self.energy, self.tot)


def hit_energy(tot, gain, tot_offset):
    if tot <= tot_offset:
        return 0
    return ((tot - tot_offset) * gain) >> 4


class Calibration:
    """Calibration pipe of all eight links, with its drop counters."""

    def __init__(self, coefficients, threshold=DEFAULT_THRESHOLD):
        self.coefficients = coefficients
        self.threshold = threshold
        self.column_errors = [0] * 8
        self.threshold_count = 0

    def calibrate(self, link, word, tag=None):
        column, row, time, tot = unpack_link_word(word)
        if (column >> 3) != link:
            self.column_errors[link] = (self.column_errors[link] + 1) & 0xFFFF
            return None
        if tot < self.threshold:
            self.threshold_count += 1
            return None
        gain, tot_offset, time_offset, walk_scale = unpack_coefficient(self.coefficients[(column, row)])
        energy = hit_energy(tot, gain, tot_offset)
        calibrated_time = time_wrap(time - time_offset)
        return CalibratedHit(column, row, calibrated_time, energy, tot, walk_scale, tag)

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------


def corrected_time(seed, curve):
    walk = (curve[seed.tot] * seed.walk_scale) >> 6
    return time_wrap(seed.time - walk)


class Record:
    """One summary record with the member words that follow it."""

    def __init__(self, summary, members, tags):
        self.summary = summary
        self.members = members
        self.tags = tags

    def key(self):
        return (self.summary, tuple(sorted(self.members)))

    def member_records(self):
        words = list(self.members)
        if len(words) % 2:
            words.append(0)
        return [(words[i] << 32) | words[i + 1] for i in range(0, len(words), 2)]

# ----------------------------------------------------------------------------
# Cluster engine
# ----------------------------------------------------------------------------


class Slot:
    def __init__(self, hit):
        self.column_min = hit.column
        self.column_max = hit.column
        self.row_min = hit.row
        self.row_max = hit.row
        self.earliest = hit.time
        self.seed = hit
        self.energy = 0
        self.energy_saturated = False
        self.size = 0
        self.joined = 0
        self.multi = False
        self.members = []
        self.tags = []

    def matches(self, hit, window):
        if not (self.column_min - 1 <= hit.column <= self.column_max + 1):
            return False
        if not (self.row_min - 1 <= hit.row <= self.row_max + 1):
            return False
        return abs(time_diff(hit.time, self.earliest)) <= window

    def join(self, hit, segment):
        self.column_min = min(self.column_min, hit.column)
        self.column_max = max(self.column_max, hit.column)
        self.row_min = min(self.row_min, hit.row)
        self.row_max = max(self.row_max, hit.row)
        if time_diff(hit.time, self.earliest) < 0:
            self.earliest = hit.time
            self.seed = hit
        total = self.energy + hit.energy
        if total > ENERGY_MAX:
            total = ENERGY_MAX
            self.energy_saturated = True
        self.energy = total
        if self.joined < segment:
            self.members.append(member_word(hit.column, hit.row, hit.time))
        self.joined += 1
        self.tags.append(hit.tag)


class ClusterEngine:
    """Slot engine fed one calibrated hit at a time in merge order.

    A closing slot is freed at once, because the model has no output
    backpressure.  Records therefore come out in close order, which the
    hardware is free to change.
    """

    def __init__(self, curve, slots=DEFAULT_SLOTS, window=DEFAULT_WINDOW, late=DEFAULT_LATE, members=False):
        self.curve = curve
        self.slot_count = slots
        self.segment = segment_size(slots)
        self.window = window
        self.late = late
        self.members = members
        self.slots = [None] * slots
        self.newest = None
        self.records = []
        self.hit_count = 0
        self.cluster_count = 0
        self.lost_count = 0
        self.multi_count = 0
        self.peak_open = 0

    # newest time and closing

    def update_newest(self, hit):
        """Load the newest time; returns True for a hit 2^17 to 2^19 behind it, which marks a time jump."""
        if self.newest is None or is_later(hit.time, self.newest):
            self.newest = hit.time
            return False
        if TIME_JUMP <= time_wrap(self.newest - hit.time) <= TIME_HALF:
            self.newest = hit.time
            return True
        return False

    def close_open(self, keep=None):
        for index, slot in enumerate(self.slots):
            if slot is not None and slot is not keep:
                self.close(index)

    def close_by_time(self):
        """Close every slot whose earliest + WINDOW + LATE is earlier than the newest time (mod 2^20)."""
        if self.newest is None:
            return
        limit = self.window + self.late
        for index, slot in enumerate(self.slots):
            if slot is not None and limit < time_wrap(self.newest - slot.earliest) <= TIME_HALF - 1 + limit:
                self.close(index)

    def close(self, index):
        slot = self.slots[index]
        self.slots[index] = None
        size = min(slot.joined, SIZE_MAX)
        summary = corrected_time(slot.seed, self.curve) << 44
        summary |= slot.seed.column << 38
        summary |= slot.seed.row << 32
        summary |= slot.energy << 12
        summary |= size << 6
        summary |= int(self.members) << 5
        summary |= int(slot.joined > self.segment) << 4
        summary |= int(slot.multi) << 3
        summary |= int(slot.energy_saturated) << 2
        summary |= int(slot.joined > SIZE_MAX) << 1
        members = list(slot.members) if self.members else []
        self.records.append(Record(summary, members, list(slot.tags)))
        self.cluster_count += 1

    def flush(self):
        for index, slot in enumerate(self.slots):
            if slot is not None:
                self.close(index)
        self.newest = None

    def set_members(self, enable):
        self.members = enable

    # one merged hit

    def hit(self, hit):
        matching = [i for i, s in enumerate(self.slots) if s is not None and s.matches(hit, self.window)]
        if matching:
            slot = self.slots[matching[0]]
            if len(matching) > 1:
                slot.multi = True
                self.multi_count += 1
            slot.join(hit, self.segment)
            self.hit_count += 1
            if self.update_newest(hit):
                self.close_open()
            self.close_by_time()
            return
        free = [i for i, s in enumerate(self.slots) if s is None]
        if not free:
            if self.update_newest(hit):
                self.close_open()
            self.close_by_time()
            free = [i for i, s in enumerate(self.slots) if s is None]
            if not free:
                self.lost_count += 1
                return
        slot = Slot(hit)
        self.slots[free[0]] = slot
        slot.join(hit, self.segment)
        self.hit_count += 1
        if self.update_newest(hit):
            self.close_open(keep=slot)
        self.close_by_time()
        opened = sum(1 for s in self.slots if s is not None)
        self.peak_open = max(self.peak_open, opened)
        if opened == 0:
            self.newest = None

    def finish(self):
        self.flush()
        return self.records

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------


def cluster_hits(calibrated_hits, curve, slots=DEFAULT_SLOTS, window=DEFAULT_WINDOW, late=DEFAULT_LATE,
                 members=False, flush_before=()):
    """Cluster hits given in merge order; flush_before holds the indices at which a flush precedes a hit."""
    engine = ClusterEngine(curve, slots, window, late, members)
    flush_points = set(flush_before)
    for index, hit in enumerate(calibrated_hits):
        if index in flush_points:
            engine.flush()
        engine.hit(hit)
    engine.finish()
    return engine


def single_record(calibrated_hits, curve, slots=DEFAULT_SLOTS, members=False):
    """Record of a set of hits that joined one slot."""
    engine = ClusterEngine(curve, slots, window=TIME_HALF - 1, late=0, members=members)
    for hit in calibrated_hits:
        engine.hit(hit)
    records = engine.finish()
    assert len(records) == 1
    return records[0]
