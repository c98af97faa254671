==============================================================
Runs r33 to r36: Layout of the Engine, Merger and FIFO Repairs
==============================================================

Commit ``8518487`` mends four faults of release 1.0 in the RTL and two eased checks in the flow, and run r35 laid it
out with ``make signoff`` from a clean checkout and an empty home folder. The faults are cases FR-1 to FR-6 of the
Boerne-HPU Design Review: open slots and the newest time that outlived half the time range, a merger that passed
words queued behind a full merger buffer, a column reset whose pointer clear read as one Gray step, ``FLUSH``
written below the running idle count, skew measured without the early derate, and the ECO stage's hold judged in
func mode alone. Run r33 rebuilt commit ``888379b`` (the design of run r32) to global route, as the reference. Run
r34 started commit ``94b22af`` and was stopped in global placement when a review of the new age rule found that it
split clusters over long stalls (FR-6). Run r36 was a placement trial. Other runs and simulations shared the
machine with each of them.

Changes laid out
----------------

The RTL changes are listed below with the runs that cover them. Each new test failed on the RTL before its mend and
passes on commit ``8518487``.

=====  ======================================================  =================================================
Case   Change                                                  Bench runs (segments added)
=====  ======================================================  =================================================
FR-1   slot and newest time age out, time-jump close           backpressure, rollover, idle
FR-2   catch-up flag also set by a credit wait                 reset_col, backpressure
FR-3   no reset moves the write pointer, read-hold handshake   fault runs gray_step, link_up_skew
FR-4   ``FLUSH`` idle close on reaching or passing the count   flush
FR-6   age count stops while a hit waits inside the block      backpressure, reset_col
=====  ======================================================  =================================================

The flow changes are the skew measure of the Block Specification, section 9.3, in ``scripts/clock_report.tcl`` and
the trim step (latest late arrival against earliest early arrival, common path credited, trims to a 0.40 ns window of
late arrivals), and an ECO stage that times, repairs and judges hold in shift mode as well as func.

Synthesis gave 61,334 cells against 61,304 for run r24's design. On commit ``510dca8`` (the tests of commit
``8518487`` and later), the sign-off bench passes its 12 runs with 32.8 s of simulation, coverage reads 99.58% of lines
and 99.16% of branches, and 27 of 30 mutants (one more proved equivalent) and 18 of 20 in control logic are caught,
with survivors 10, 21, 28, 101 and 105 (the earlier 7 and 104 renumbered). The fault run ``spurious_step`` fails on every design and stays
in as a listed miss (Design Review, section 3).

Run r33: reference at global route
----------------------------------

Run r33 repeated run r32's clock tree stage to the last digit (clk_core insertion 3.402 ns, late arrivals from
2.865 ns) and read 0.764 ns of clk_core skew and 0.928 ns of clk_col skew by the new measure. Its global route stage
ended where run r29's did:

::

    global route: setup wns -3.925 ns after the full route, -1.844 ns after its repair
    antennas: 1390 nets before repair, 9390 diodes

The worst path runs from merger buffer 5's head through the selection logic to ``engine_hit[18]``. Its last buffer
(``wire12779``, ``buf_16`` at x = 4,849 um) drives a single ``nor4_4`` at x = 2,409 um through 0.880 pF of wire, a
4.118 ns stage with a 5.24 ns slew that no electrical repair split. The path runs from x = 3,510 um out to the
selection cells at x = 5,447 um and back. Run r28, the same flow on the design before the registers region, ended
this stage at -0.168 ns, so the placement of the merger's selection logic decides the setup of this stage.

Run r36: merger window trial
----------------------------

Run r36 tried moving the merger's registers, the engine input register and the whole logic between them (8,707
cells, 7,103 of them moved) into a 1,000 um window round the input register after global placement. Legal repair
then read -11.146 ns at ss_100C_1v60 against run r35's -0.401 ns, with cells of the moved logic left at their
smallest sizes in the crowded window. The trial was not carried further and nothing of it is committed.

Run r35
-------

Run r35 built commit ``8518487`` from an empty build folder. Its stages before global routing took about as long as
run r24's (synthesis 65 s, global placement 464 s, placement 752 s, clock trees 402 s and their repair 200 s), and
its global route session took 8,540 s against run r24's 3,580 s, with other runs sharing the machine.

At the clock tree stage, on placement parasitics, the clock report read:

::

    FIGURE clk_core_insertion_ns                    3.487  max    3.50       pass
    FIGURE clk_core_skew_ns                         0.937  max    0.70       FAIL
    FIGURE clk_col_insertion_ns                     3.109  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.814  max    0.60       FAIL
    RESULT FAIL 9 clock targets missed

Every region mean lies within the band (3.109 to 3.280 ns). The late arrivals spread from 2.751 to 3.487 ns against
run r33's 2.865 to 3.402 ns, so the skew by the new measure is 0.173 ns worse than r33's on a netlist that differs
only in the repaired logic. The ECO stage's trims, which hold the late arrivals to 0.40 ns, act on the routed block
and were not reached.

Idle power on the same database (``scripts/idle_power.sh``, ``JOBS=4``):

::

    FIGURE full_cell_power_mw                       65.0481
    FIGURE idle_cell_power_mw                        9.6895
    FIGURE idle_power_pct                             14.90  max    15.00      pass

The global route session read -4.608 ns of setup at ss_100C_1v60 before repair and -0.883 ns (TNS -10.9 ns) after it,
then found 1,353 antenna nets and placed 9,801 diodes. Run r33's session went from -0.969 ns to -1.844 ns over the
same antenna step. The repair session was still in its full reroute when the run had to stop.

What was not run
----------------

Run r35 did not reach the end of the global route stage, so the route stage, the ECO stage with its shift-mode hold
round and its trims, the final database, the views and the sign-off command were not run on the repaired design.
The ECO stage's routed-database path has therefore never run; its verdict rule was seen to fail on a crafted shift
hold of -0.012 ns and on a missing figures file, and its shift timing ran on a clock tree database only. The
gate-level runs of sign-off ran on the synthesis netlist of commit ``94b22af`` (11 of 13 items passed, the
``flush`` run failing on a fault of its own schedule that commit ``31e18f1`` mended, and the final netlist missing),
and not on that of commit ``8518487``. clk_col misses its targets at the tree stage as it has since run r28. The
setup of the merger to engine paths after the antenna diodes is the next cause to mend, in the placement of the
selection logic or in the diodes' share of those nets; run r36 shows that moving the whole cone into one window is
not the way.
