#!/usr/bin/env python3
# ============================================================================
# make_directed_cases.py
# Run data of the directed bench runs
# ============================================================================

import argparse
import os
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
FAULT_CLEAR_HELD    = 0x300
FAULT_CLEAR_LATE    = 0x400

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

    The column resets that follow clear the pointer from 31 (one Gray step to
    0), from 5 (seen part-way as 6 for one edge) and from 1 (whose own value is
    one step ahead of the cleared view). The clear reaches the read side while
    it is held, at edges from the one just after its link-up level falls to
    ones after that level rises again.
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

    # pointer before the reset, Gray value shown at the arrival edge, kind and edge
    arrivals = [
        (31, 0b00000, FAULT_CLEAR_HELD, 0),
        (31, 0b00000, FAULT_CLEAR_HELD, 12),
        (31, 0b00000, FAULT_CLEAR_HELD, 24),
        (31, 0b00000, FAULT_CLEAR_LATE, 0),
        (5, 0b00101, FAULT_CLEAR_HELD, 0),
        (5, 0b00101, FAULT_CLEAR_HELD, 1),
        (5, 0b00101, FAULT_CLEAR_LATE, 2),
        (1, 0b00001, FAULT_CLEAR_LATE, 0),
    ]
    for event, (pointer, shown, kind, edge) in enumerate(arrivals):
        cycle = lone_hits(case, [link], pixels, cycle, (pointer - count) % 32)
        cycle += 40
        column_reset(case, cycle, event, shown << 16 | kind | edge, [link])
        count = 0
        cycle += 80
    lone_hits(case, [link], pixels, cycle, 6)
    return case


def build_spurious_step():
    """Column resets after 31 and 5 words, with the read side shown one Gray step before its hold.

    This run fails on every design and is kept as a listed miss. A one-step
    change of the synchronized pointer before the read side's link-up level
    falls cannot be told from a write, so the read side pops a word that was
    already read. The write side no longer makes such a change, because no
    reset moves its pointer.
    """
    case = cases.Case("spurious_step", 1501)
    case.make_palette(24)
    case.ready = 256
    case.segments[0].members = True
    case.write(0, cases.REGISTER_CTRL, cases.CTRL_MEMBERS)
    link = 2
    pixels = cases.lone_pixels(case, 4, [link])
    cycle = 40
    for event, pointer in enumerate((31, 5)):
        cycle = lone_hits(case, [link], pixels, cycle, pointer)
        cycle += 40
        column_reset(case, cycle, event, FAULT_POINTER_RESET | 1, [link])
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
# Main
# ----------------------------------------------------------------------------


BUILDERS = {
    "gray_step": build_gray_step,
    "spurious_step": build_spurious_step,
    "link_up_skew": build_link_up_skew,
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
