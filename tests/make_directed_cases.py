#!/usr/bin/env python3
# ============================================================================
# make_directed_cases.py
# Run data of the directed bench runs
# ============================================================================

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import boerne_model as model  # noqa: E402
import make_cases as cases    # noqa: E402

cases.GENERATOR = "tests/make_directed_cases.py"

ACTION_FAULT = 0x13

# Fault kinds, in bits 15:8 of a fault action's data above the step
FAULT_POINTER_NOW   = 0x000
FAULT_POINTER_RESET = 0x100
FAULT_LINK_UP_LATE  = 0x200

# Kind of an expected member row whose bits 63:32 hold a second acceptable word
MEMBER_EITHER = 0x04

MEMBER_TRIALS  = 160
MEMBER_SPACING = 72
MEMBER_HITS    = 16

# ----------------------------------------------------------------------------
# Member store word rewritten during its readout
# ----------------------------------------------------------------------------


def build_members():
    """Sixteen-hit clusters, each closed by a flush command that an AHB write to one of its member words follows.

    The write lands before the read of that word, in the same cycle or after
    it, so the member record holds the written word or the joined one. A write
    that meets the read in the same cycle must wait, and the record then holds
    the joined word. The word and the pause before the write step through every
    pair over the trials, so that some writes meet their read.
    """
    case = cases.Case("members", 1001)
    case.make_palette(24)
    case.segments[0] = cases.Segment(model.DEFAULT_WINDOW, model.DEFAULT_LATE, True, 0, model.DEFAULT_FLUSH)
    case.write(0, cases.REGISTER_CTRL, cases.CTRL_MEMBERS)
    case.ready = 256
    case.watchdog_us = 900
    rng = case.rng

    pairs = {}
    for link in range(8):
        column = 8 * link + rng.randint(0, 6)
        row = rng.randint(0, 63)
        pairs[link] = [(column, row), (column + 1, row)]

    targets = {}
    for trial in range(MEMBER_TRIALS):
        link = trial % 8
        cycle = 40 + trial * MEMBER_SPACING
        base = case.time_at(cycle, rng.randint(0, 3))
        times = [base + 4 * j for j in range(MEMBER_HITS)]
        pixels = [pairs[link][j % 2] for j in range(MEMBER_HITS)]
        cycles = [cycle + j for j in range(MEMBER_HITS)]
        cluster = case.place_cluster(pixels, cycle, 0, times=times, cycles=cycles)
        assert cluster is not None, trial

        # All slots are free when a cluster opens, so each cluster takes
        # slot 0 and its hits fill words 0 to 15 in sending order.
        word = trial % MEMBER_HITS
        pause_ns = 7 * (trial // MEMBER_HITS)
        hit = cluster.hits[word]
        old = model.member_word(hit.column, hit.row, model.time_wrap(hit.time))
        words = {model.member_word(h.column, h.row, model.time_wrap(h.time)) for h in cluster.hits}
        new = rng.getrandbits(32)
        while new in words:
            new = rng.getrandbits(32)
        flush_cycle = cycle + MEMBER_HITS + 24
        case.write(flush_cycle, cases.REGISTER_CTRL, cases.CTRL_MEMBERS | cases.CTRL_FLUSH)
        if pause_ns:
            case.action(flush_cycle, cases.ACTION_WAIT, data=pause_ns)
        case.write(flush_cycle, cases.MEMBER_BASE + 4 * word, new)
        targets[len(case.clusters) - 1] = (old, new)
    return case, targets


def mark_alternatives(folder, targets):
    """Give each written member word its second acceptable value in the expected records."""
    path = os.path.join(folder, "expect.hex")
    with open(path) as handle:
        lines = handle.readlines()
    changed = 0
    for number, line in enumerate(lines):
        if line.startswith("//") or int(line[0:2], 16) != 3:
            continue
        group = int(line[2:8], 16)
        word = int(line[-9:-1], 16)
        if group in targets and targets[group][0] == word:
            lines[number] = "%02x%s%08x%08x\n" % (MEMBER_EITHER, line[2:16], targets[group][1], word)
            changed += 1
    assert changed == len(targets), (changed, len(targets))
    with open(path, "w") as handle:
        handle.writelines(lines)

# ----------------------------------------------------------------------------
# Gray-step check of the link FIFO read side
# ----------------------------------------------------------------------------


def build_gray_step():
    """Lone hits on one link, with idle points at which the fault top moves the synchronized pointer.

    The pointer first goes round the FIFO once, so that every word holds a hit
    that was already read. At each point the read side is shown a pointer that
    is not one Gray step ahead of its view, for one core cycle. Any word it
    took would come out as a second record of an earlier cluster.

    The last two points are column resets with the FIFO empty, at pointers 31
    and 5, where the cleared pointer can read as one step ahead. The read side
    is shown that step one core edge before its link-up level falls.
    """
    case = cases.Case("gray_step", 1101)
    case.make_palette(24)
    case.ready = 256
    case.segments[0].members = True
    case.write(0, cases.REGISTER_CTRL, cases.CTRL_MEMBERS)
    link = 2
    pixels = cases.lone_pixels(case, 4, [link])
    steps = [2, 3, 31, 16, 5]
    cycle = 40
    count = 0
    for point, step in enumerate([None] + steps):
        if step is not None:
            case.action(cycle, ACTION_FAULT, data=FAULT_POINTER_NOW | step, argument=link)
            cycle += 40
        for _ in range(20 if point == 0 else 6):
            placed = case.place_cluster([pixels[count % len(pixels)]], cycle, 0)
            assert placed is not None
            count += 1
            cycle += 6
        cycle += 40

    # The one step ahead that a column reset makes: the clear from 31 to 0,
    # and the clear of pointer 5 sampled part-way (00111 read as 00101)
    for event, pointer in enumerate((31, 5)):
        cycle = lone_hits(case, [link], pixels, cycle, (pointer - count) % 32)
        cycle += 40
        column_reset(case, cycle, event, FAULT_POINTER_RESET | 1, [link])
        count = 0
        cycle += 80
    lone_hits(case, [link], pixels, cycle, 6)
    return case


def lone_hits(case, links, pixels, cycle, count):
    """Lone hits on the given links, one every six link cycles on each; returns the cycle after them."""
    for _ in range(count):
        for link in links:
            pixel = next(p for p in pixels if p[0] >> 3 == link and case.free_slot(link, cycle))
            pixels.remove(pixel)
            pixels.append(pixel)
            placed = case.place_cluster([pixel], cycle, 0)
            assert placed is not None
        cycle += 6
    return cycle


def column_reset(case, cycle, event, fault=None, links=()):
    """A column reset, armed with a fault on each given link; every FIFO must be empty by then."""
    for link in links:
        case.action(cycle, ACTION_FAULT, data=fault, argument=link)
    case.action(cycle, cases.ACTION_RESET, event, 300, 400, argument=1)

# ----------------------------------------------------------------------------
# Link-up flag resolved one core edge after the write pointer
# ----------------------------------------------------------------------------


def build_link_up_skew():
    """Column resets after exactly 31 words on a link whose FIFO is empty, with its link-up level late.

    Both pointers stand at 31, so the cleared write pointer reads as the legal
    step to 32. The fault top holds the synchronized link-up level of the
    named link high for one more core edge than the pointer takes. A word
    popped then is one that was already read, and comes out as a second
    record of an earlier cluster.
    """
    case = cases.Case("link_up_skew", 1401)
    case.make_palette(24)
    case.ready = 256
    case.segments[0].members = True
    case.write(0, cases.REGISTER_CTRL, cases.CTRL_MEMBERS)
    pixels = cases.lone_pixels(case, 4, [1]) + cases.lone_pixels(case, 4, [5])
    cycle = 40
    for event, link in enumerate((5, 1)):
        cycle = lone_hits(case, [link], pixels, cycle, 31)
        cycle += 40
        column_reset(case, cycle, event, FAULT_LINK_UP_LATE, [link])
        cycle += 80
    lone_hits(case, [1, 5], pixels, cycle, 6)
    return case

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


def build_merger_catchup():
    """Groups on link 0 while the merger waits behind link 7, whose catch-up flag a column reset set.

    Link 7 takes a lone hit every 16 to 21 link cycles, so it is never quiet
    for CATCHUP cycles and its flag stays set. Once the other flags have
    cleared, link 0 takes two 2x2 groups in each of its periods, one word per
    edge in time order, in bursts short enough that no link stalls. Words of
    link 0 queue behind its merger buffer while the merger waits, and every
    group must still come out whole.
    """
    case = cases.Case("merger_catchup", 1201)
    case.make_palette(24)
    case.ready = 256
    case.watchdog_us = 900
    rng = case.rng
    sites = case.make_sites([0], 6, straddle=False)
    ticks = cases.lone_pixels(case, 3, [7])
    cycle = 40
    groups = 0
    for event, catchup in enumerate(CATCHUP_VALUES):
        cases.set_registers(case, cycle - 20, catchup=catchup)
        column_reset(case, cycle, event)

        # link 7 ticks from shortly after the release, link 0 once the other flags are clear
        tick = cycle + 60
        start = tick + 220
        case.read(start - 20, cases.REGISTER_STATUS, 0x80, 0xFF)  # only link 7 catching up
        case.action(start - 20, cases.ACTION_STALL_CLEAR, mask=0xFF)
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
        case.action(tick, cases.ACTION_STALL_CHECK, data=0, mask=0xFF)
        cycle = tick + 60
    print("merger_catchup: %d groups on link 0" % groups)
    return case


def build_merger_ready():
    """Random groups of two to five touching hits while the output is held now and then.

    Each stretch draws its groups and holds from a seed of its own. Every word
    is taken at the edge of its time, and rec_ready is held low for 200 to 600
    core cycles at a time. The engine then waits for a closing slot, the
    merger waits behind it, and the links queue words behind their merger
    buffers. At 0.5 to 0.6 hits per link cycle most links queue more than a
    buffer holds without reaching link_stall.
    """
    case = cases.Case("merger_ready", 1301)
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
            case.action(hold, cases.ACTION_READY, data=0)
            case.action(hold, cases.ACTION_WAIT, data=int(core_cycles * cases.CORE_NS))
            case.action(hold, cases.ACTION_READY, data=256)
            hold += int(core_cycles * cases.CORE_NS / cases.COL_NS) + 1 + rng.randint(*READY_GAP)
    return placed

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


BUILDERS = {
    "gray_step": build_gray_step,
    "link_up_skew": build_link_up_skew,
    "merger_catchup": build_merger_catchup,
    "merger_ready": build_merger_ready,
}


def main():
    parser = argparse.ArgumentParser(description="Write the run data of the directed bench runs.")
    parser.add_argument("runs", nargs="*", default=["members"] + list(BUILDERS))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    for name in arguments.runs:
        folder = os.path.join(arguments.out, name)
        if name == "members":
            case, targets = build_members()
            summary, _ = cases.write_case(case, folder)
            mark_alternatives(folder, targets)
        elif name in BUILDERS:
            summary, _ = cases.write_case(BUILDERS[name](), folder)
        else:
            raise SystemExit("unknown run %s" % name)
        print(summary)


if __name__ == "__main__":
    main()
