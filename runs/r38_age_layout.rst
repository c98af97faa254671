==========================================
Run r38: Layout of the Hit Age Repair
==========================================

Run r38 lays out the hit age of commit ``07b6d93`` (Boerne-HPU Design Review, case FR-16) together with every
earlier mend since release 1.0. It started as ``make signoff`` from a clean checkout of commit ``9ac16a3`` with an
empty home folder, and went on, at the same RTL, on the flow changes that its first attempts called for. Three
attempts share its synthesis, floorplan and global placement. The tests of later commits change no input of the
layout.

Changes laid out
----------------

Every hit now carries its age in epoch ticks from the cycle in which the block takes it, through the link FIFO,
the pipe, the merger buffers and the engine. A slot and the newest time take the age of their hit, and a hit at its
eighth tick is stale: it joins no slot, never loads the newest time, is no time jump, and the slot that it opens
closes at once. The merger's head words became kept nets, so that each pair bit is one AND-OR gate.

=====  ======================================================  =================================================
Case   Change                                                  Bench runs (segments added)
=====  ======================================================  =================================================
FR-16  hits aged from the cycle the block takes them, stale    backpressure (six held hits on every link in the
       hits alone                                              1.5 ms hold, fresh hits before the release, 60
                                                               2x2 groups, a hit one range after each held hit)
=====  ======================================================  =================================================

On commit ``8c7632e`` the extended segment fails with 102 split clusters and one joined record (the hit one range
after the held hit at pixel (3,52)), and ``LOST_COUNT`` stays at 0. It passes on commit ``07b6d93``. Synthesis gave
69,229 cells against 61,518 for commit ``712c936``: the FIFO marks (eight per link), the ages of the pipe stages and
of the 48 merger buffer entries, and the slots' four-bit ages.

Attempt 1: pair gates onto the output register
----------------------------------------------

Commit ``9ac16a3`` moved each of the 256 merger pair gates, with the OR gates behind it, onto its output register
after global placement, to take the late select off run r37's worst path. Placement took 750 s and ended at
-0.317 ns, the clock trees 404 s and their repair 220 s, which left -0.264 ns (TNS -4.9 ns) at ss_100C_1v60 against
run r37's -0.371 ns. From the clock tree repair on, the attempt ran in the same clone from commit ``ab63790``, whose
flow changes touch only the global route stage. The clock report on the clock tree database:

::

    FIGURE clk_core_insertion_ns                    3.486  max    3.50       pass
    FIGURE clk_core_skew_ns                         0.907  max    0.70       FAIL
    FIGURE clk_col_insertion_ns                     3.204  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.939  max    0.60       FAIL

Every region mean lies within the band (3.089 to 3.283 ns), and each region alone reads 0.803 to 0.907 ns of skew.
Idle power on the same database (``scripts/idle_power.sh``, ``JOBS=4``):

::

    FIGURE full_cell_power_mw                       66.5991
    FIGURE idle_cell_power_mw                        9.7665
    FIGURE idle_power_pct                             14.66  max    15.00      pass

The first global route then did not converge. After 50 congestion rounds with overflow left, the router dropped one
clock net's non-default rule (GRT-0273) and began 50 more, and the attempt was stopped after 69 rounds and 44
minutes. Five congestion rounds on the legal placements, with the non-default rules off, located the cause:

=======================================  ==========  ================  =======================================
Legal placement                          Markers     Overflow          Overflow at x = 2,500 to 3,250 um
=======================================  ==========  ================  =======================================
run r37 (commit ``381d164``)             310         337               198
run r38, pair gates moved                2,362       2,689             2,135
run r38, pair gates left in place        272         289               139
=======================================  ==========  ================  =======================================

The pair gates ended at x = 2,500 to 3,452 um and y = 310 to 476 um, in the engine area, where routing already
crowds, and the buffers of their 512 head bits came with them. Commit ``ae797c9`` removes the move. The RTL's
keep on the head words stays, because its netlist is the one laid out.

Repair after the diodes
-----------------------

Runs r35 and r37 had stopped in the global route stage's repair session, in the full reroute after the antenna
diodes. On run r37's databases that reroute did the same as attempt 1's first route: 50 rounds, a dropped
non-default rule and 50 more, stopped after 126 rounds. A fresh session on r37's antenna database estimated every
net from the saved routes without a warning, but its first incremental round after electrical repair stopped with
GRT-0183 (heap underflow) on a new repair net, with the non-default rules on or off. In the antenna session itself,
on the routes in memory, the same steps ran clean:

::

    antennas: 1368 nets before repair, 10117 diodes, 0.9 min
    global route: setup wns -0.910 ns after the diodes, -0.274 ns after its repair
    antennas: 17 nets on the new routes
    status 0 284 s

Commit ``912d10b`` therefore runs the electrical and setup repair after the diodes in the antenna session and drops
the separate repair session.

Attempt 2
---------

The second attempt placed the same global placement again without the move (its repair on legal placement ended
at -0.285 ns) and ran ``make signoff`` from commit ``d7806df`` in a clone that holds attempt 1's synthesis,
floorplan and global placement databases with their stamps. The clock trees took 445 s and their repair 223 s, which
left -0.310 ns (TNS -7.9 ns). The clock report on its clock tree database:

::

    INFO clk_core sinks 11680, latency 2.787 to 3.479 ns (early from 2.522 ns)
    FIGURE clk_core_insertion_ns                    3.479  max    3.50       pass
    FIGURE clk_core_skew_ns                         0.896  max    0.70       FAIL
    FIGURE clk_col_insertion_ns                     3.204  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.939  max    0.60       FAIL
    RESULT FAIL 17 clock targets missed

Every region mean lies within the band (3.104 to 3.284 ns), and each region alone reads 0.732 to 0.816 ns of skew.
Idle power on the same database:

::

    FIGURE full_cell_power_mw                       66.5819
    FIGURE idle_cell_power_mw                        9.7180
    FIGURE idle_power_pct                             14.60  max    15.00      pass

Its first global route stopped after 537 s in the 41st congestion round with GRT-0183 (heap underflow) on the trunk
net ``core_row_3_0_2_net``. Commit ``3571504`` lifts the trunks' non-default rules for that session and puts them
back before its save, and the stage ran again from the clock tree database:

==================================================  ==========================================================
Step                                                Result
==================================================  ==========================================================
first global route                                  22 congestion rounds, 5 min 19 s, no overflow
before repair, ss_100C_1v60                         -6.274 ns, TNS -520.4 ns, hold -0.732 ns
after electrical repair                             -3.668 ns over 682 endpoints
after setup repair (session 1,420 s)                -1.193 ns, TNS -23.8 ns
antenna diodes                                      1,454 nets, 10,859 diodes
after the diodes, after their repair (495 s)        -1.664 ns, then -1.511 ns; 25 antenna nets left
shift and func hold sessions (94 s, 92 s)           -0.732 ns and -0.131 ns before, +0.100 ns after each
end of the stage                                    setup -1.538 ns, utilization 53%
==================================================  ==========================================================

The worst path at the end of the stage runs from the walk curve's ``pending`` flag through a chain of six a221o
gates, the bus side's address select, and a 0.28 pF wire to ``u_engine.u_curve.port1_address[4]``:

::

    u_engine.u_curve.pending/Q (sdfrtp_4)        4.592 ns
    _59705_ .. _59710_ (a221o)                  10.879 to 14.723 ns
    wire21675/X (buf_16, 0.278 pF)              16.677 ns
    port1_address[4]/D                          16.934 ns, required 15.397 ns, slack -1.538 ns

Six more endpoints of the same register miss by 0.61 to 1.23 ns, and the catch-up counters of link 2 by up to
0.51 ns. The merger to engine paths of run r37 no longer lead the list. The route stage started on this database.

Route stage
-----------

The detailed route of the second attempt took about 76 minutes and 29 optimization rounds, from 126,066 markers
after round 0 to none, with 7.67 m of wire. It left 229 nets over their antenna ratio (run r24: 607), and the
stage's first antenna round was running when the session's time ran out and the run was stopped.

What was not run
----------------

The route stage's antenna rounds, the ECO stage with its trims and shift-mode hold round, the final database, the
GDS, the views, the layout picture and the sign-off command have not run on the RTL of commit ``07b6d93``. The
stage databases up to the global route stage are saved in the run's clone, so ``make signoff`` there restarts with
the route stage. The setup miss of -1.538 ns at the end of the global route stage is left to the ECO stage, which
has not yet met a miss of that size. The sign-off checks that need no layout ran apart on commit ``d7806df`` (the
test command, ``.ci/run`` on a clean clone with an empty home folder, 1,171 s): ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` pass, ``size`` passes at 69,229 cells. ``gatesim`` passed 12 of its 13 items on the
synthesis netlist of commit ``ab63790`` and failed the item of the final netlist, which does not exist, and
``equiv``, ``rtl``, ``structure`` and ``crossings`` could not run for the same reason.
