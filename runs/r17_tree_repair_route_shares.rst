=====================================================
Run r17: Tree Repair Bounds and Global Route Shares
=====================================================

Run r17 took run r15's clock tree stage (commit ``dc34749``, r13's trial 8 tree on r14's placement) and changed two
things ahead of routing: the repair after the tree, and the share of each layer that global routing holds back. The
tree itself was not built again. Both changes are in commit ``18190d8``.

Clock skew after the tree stage's repair
----------------------------------------

The clock report on r15's clock tree database gave these lines::

  INFO clk_core sinks 10845, latency 2.641 to 3.634 ns, 0.069 ns of it to the port's first load
  FIGURE clk_core_skew_ns                         0.993  max    0.70       FAIL
  INFO region always_on  sinks  1024, latency 2.641 to 3.324 ns

Two causes set the spread. The always-on registers nearest the pin were clocked from 2.641 ns, 0.31 ns below the
trunk plan's band (3.20 ns within 0.25 ns), and they belong to every set of open gates, so each region alone missed
its skew limit by their margin too (up to 0.855 ns). At the late end, the useful-skew step gave every chosen leaf at
least the 0.30 ns of its leaf buffer, though some had only 0.2 ns of room, and the latest sinks reached 3.634 ns
against the 3.45 ns ceiling.

The repair now delays a clk_core leaf whose earliest register lies below the plan's band toward the plan's mean, by
no more than keeps its latest register inside the band, and it leaves later leaves alone. Useful skew is taken only
where the room holds the leaf buffer, the chain never passes the room, and every delayed register is measured
against the ceiling afterwards (none was over it). 29 leaves were delayed and 18 left alone for lack of room; useful
skew took 24 leaves and skipped 26.

The table below compares the clock report after the tree stage's repair, with placement parasitics.

=====================================  =======================  =======================
Figure, ss_100C_1v60                   r15                      r17
=====================================  =======================  =======================
clk_core latency                       2.641 to 3.634 ns        2.779 to 3.461 ns
clk_core skew, every gate open         0.993 ns                 0.682 ns
one region open alone                  skew missed in 8 of 12   every region met
region means                           3.08 to 3.26 ns          3.12 to 3.26 ns
clk_col latency                        2.561 to 3.115 ns        2.561 to 3.115 ns
setup after the repair                 -0.111 ns, TNS -0.5 ns   -0.189 ns, TNS -1.8 ns
=====================================  =======================  =======================

Setup after the repair is 0.08 ns worse, since the leaves whose room was below the leaf buffer's delay no longer get
useful skew. clk_col still misses its insertion limit by 0.115 ns: its latest registers are link 2's FIFO words,
whose path runs through four clkinv_16 stages (0.415, 0.422, 0.399 and 0.295 ns), the word gate (0.570 ns) and a
clkbuf_16 leaf (0.384 ns). Every one of them is at the fastest size that the sizing pass offers, so the miss is in
the structure of the branch and not in its sizes.

A third trial for clk_col's insertion delay built the tree again on the same placement with each clk_col gate clone
driving at most two leaves instead of four, to lighten the gate outputs (the word gate above took 0.570 ns into
0.080 pF over three leaves). The extra clones loaded the tap inverters instead, and clk_col came out at 2.441 to
3.165 ns (insertion 3.165 ns, skew 0.724 ns), worse on both counts, so the change was not taken. With r13's four- and
six-stage trunks, this is the third attempt at the clk_col insertion limit; the miss stays in ``signoff/pending``.

Global route shares
-------------------

Run r12's detailed route spent most of its 2 h 48 min in the rounds after iteration 0, which left 104,763 markers,
57,436 of them met1 shorts. met1 held 3.0 m of the 7.3 m of routed wire. Global routing held back 0.2 of every layer,
which leaves met1, with its 0.34 um pitch, the largest horizontal capacity of the strip. Three shares were tried by
global routing alone, on four threads each, on r15's clock tree database:

==============================  ==============  =============  ==============  ===============  ===============
Shares met1 / met2 / met3 / 4   met1 demand     met3 demand    Total wire      Overflow         Setup, no repair
==============================  ==============  =============  ==============  ===============  ===============
0.2 / 0.2 / 0.2 / 0.2           425,184         268,057        8,752,753 um    none, 159 s      -2.744 ns
0.45 / 0.35 / 0.1 / 0.1         321,289         372,244        9,276,484 um    none, 171 s      -3.067 ns
0.6 / 0.45 / 0.2 / 0.15         not finished    not finished   not finished    still open after not read
                                                                               29 rounds
==============================  ==============  =============  ==============  ===============  ===============

The second set moves a quarter of met1's demand to met3 and met4 for 6% more wire and no overflow, and the flow now
uses it in every global route session (``flow/route_layers.tcl``). The third trial was stopped after 29 rounds of
overflow removal. Whether the detailed route is faster is judged on run r18.

Hold repair on the global routes
--------------------------------

Run r15 spent 50 minutes on one core in the global route stage's hold repair at 0.15 ns. The stage's own hold repair
is now left out, since the functional and shift hold sessions repair the same routes at all three corners, and their
margin is 0.10 ns (commit ``56a3ca3``). Hold that the detailed routes lose beyond that is left to the ECO stage.
