=========================
Boerne-HPU Release Notes
=========================

Version 1.0
===========

Version 1.0 hands the block to chip integration from run r24: one ``make signoff`` from a clean checkout of commit
``dbcaded`` (``runs/r24_release_run.rst``). The tag ``v1.0`` stands on the commit that records that run; against
``dbcaded`` it changes only records, documents, the pending list and two analysis scripts outside the flow
(``scripts/trunk_parasitics.tcl`` and ``scripts/trunk_compare.py``).

**The block is not signed off.** The sign-off command's verdict on run r24 was ``SIGNOFF FAIL``: 26 checks passed, ``antenna`` and ``electrical`` are open,
and ``clocks`` failed only on a pending row for a miss that the run no longer has.

What passes
-----------

In run r24: setup, hold and removal at every corner in both modes (worst setup +0.218 ns at ss_100C_1v60), clock
slew and port register skew, routing, DRC, LVS (SRAMs as black boxes), IR drop (1.24% on VPWR, 1.25% on VGND
against 3%), power, placement, constraints and exceptions, equivalence, the bench, coverage and mutants. Among the
project's own targets: clk_core insertion (3.385 ns against 3.5 ns), clk_col insertion and skew (2.736 ns and
0.565 ns against 3.0 ns and 0.6 ns), the gate wake-up (0.94 to 1.15 core cycles against 2), the scan chains (8 of
8) and the four-state reset check.

What stays open
---------------

Each item stands in ``signoff/pending`` with its cause. The best figure is the best of any recorded run.

=================================  ========================  ==========================  ==========================
Item                               Limit                     Run r24                     Best figure
=================================  ========================  ==========================  ==========================
clk_core skew, every gate open     0.7 ns                    1.066 ns                    1.066 ns (r24)
clk_core skew, one region alone    0.7 ns                    0.841 to 1.012 ns           0.841 to 1.012 ns (r24)
clk_core region means              3.20 ns within 0.25 ns    3 of 12 within the band     4 of 12 (r23)
slew and capacitance               Liberty's limits          12 slew and 2 capacitance   1 slew pin, no capacitance
                                                             pins                        pin (r23)
antenna                            no net over its ratio     7 nets                      1 net (r23)
idle standard-cell power           15%                       17.69%                      13.46% (r12, with the old
                                                                                         repeater chain trunks)
=================================  ========================  ==========================  ==========================

The clock misses come from the difference between the tree stage's wire estimate and the routed trunk: the trunk's
straight upper runs carry 0.61 to 0.81 of the estimated wire capacitance, and its vertical branches down the bank
channels up to 1.91 of it, where the router detoured them. The slew and capacitance pins lie on cells that setup
repair inserted after the last electrical repair of the global route stage, and on nets with antenna diodes. The
antenna nets are those that diodes could not repair; the route stage's wider margins in its later rounds added new
ones. Idle power rose with the equal-path trunk, which runs while the regions are closed.

Hand-off
--------

``make views`` builds the routed database, GDS, LEF abstract, a Liberty timing model for each of the three sign-off
corners, the final netlist, SPEF for each corner and the SDC of each mode. None is kept in the repository. The
Boerne-HPU Integration Notes give pins, clocks and measured region latencies, port budgets, the power grid and its
feed points, halos, scan chains, resets, the views and the open misses, all from run r24.
