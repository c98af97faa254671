=============================================
Run r40: Layout of the Matrix Wait Repair
=============================================

Run r40 lays out every mend since release 1.0 together with the matrix wait of Boerne-HPU Design Review case FR-17.
It ran ``make signoff`` from a clean checkout of commit ``6393c5e`` with an empty home folder. The tests and
documents of later commits change no input of the layout. A trial run r39 of the first form of the mend (commit
``eef6f01``) went as far as the setup repair of the global route stage and was stopped, because that form missed the
starting utilization and was replaced.

Changes laid out
----------------

A word that the matrix holds behind ``link_stall`` takes its wait, counted in steps of 1024 clk_col periods, as its
age, and the words queued behind it take their distance from the matrix time, read from their time stamps (Block
Specification, section 4). The age is stored in the link FIFO in three bits and added to the ticks counted at the
read side. The walk curve's port 1 address is selected from the first closing slot without the pick enable, which
took the walk curve's pending flag off run r38's worst path.

=====  ======================================================  =================================================
Case   Change                                                  Bench runs (segments added)
=====  ======================================================  =================================================
FR-17  words held behind ``link_stall`` aged from their wait   backpressure (19 words offered to link 2 behind its
       and time stamps                                         held hits, 3 held at the port through the 1.5 ms
                                                               hold, 60 2x2 groups after the drain; a touching
                                                               pair on link 4 held exactly 24 steps)
=====  ======================================================  =================================================

The run's first extension (commit ``a3d25a1``, without the pair on link 4) fails on the RTL of commit ``1225426``
with 100 split clusters, the 60 groups and 40 sparse groups later in the same segment, and passes on commit
``6393c5e``. The pair on link 4 was added because the mutant that forces a queued word's lag odd survived the first
extension. With that mutation made by hand, the pair splits and the run fails.

Synthesis and utilization
-------------------------

The first form counted the wait in steps of 256 periods in eight bits and stored four-bit ages. Its synthesis area
of 3,412,049 um2 gave a starting utilization of 47.1%, outside 46% within one point, and the floorplan check of
the test command failed. Synthesis of the link ingress alone gave 29,362 um2 against 24,839 um2 before the mend, of
which the FIFO ages took about 1,800 um2 a link and the wait arithmetic most of the rest. Quarter-tick steps in six
bits, the age computed at the capture edge, a backlog span in place of the matrix time and three-bit ages took the
link ingress to 27,718 um2 and the block to 3,398,473 um2, a starting utilization of 46.9%.

=============================================  ================  ================
Figure                                         ``eef6f01``       ``6393c5e``
=============================================  ================  ================
synthesis area                                 3,412,049 um2     3,398,473 um2
standard cells in synthesis                    73,294            see ``size``
starting utilization                           47.1%             46.9%
=============================================  ================  ================

Clock tree stage
----------------

Placement took 1,055 s, the clock trees 422 s and their repair 200 s, which left -0.252 ns (TNS -2.0 ns) at
ss_100C_1v60. The clock report on the clock tree database (``scripts/clock_report.tcl``, placement parasitics,
before the ECO stage's trims):

::

    FIGURE clk_core_insertion_ns                    3.599  max    3.50       FAIL
    FIGURE clk_core_skew_ns                         1.000  max    0.70       FAIL
    FIGURE clk_core_engine_alone_insertion_ns       3.599  max    3.50       FAIL
    FIGURE clk_core_engine_alone_skew_ns            0.949  max    0.70       FAIL
    FIGURE clk_col_insertion_ns                     3.175  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.827  max    0.60       FAIL

Every region mean lies within the band (3.012 to 3.271 ns). Each region other than the engine reads 3.477 ns of
insertion alone and 0.823 to 0.878 ns of skew. Against run r38's tree stage, insertion rose from 3.479 ns and skew
from 0.896 ns, both on the engine region. Idle power on the same database
(``scripts/idle_power.sh``, ``JOBS=4``):

::

    FIGURE full_cell_power_mw                       67.2531
    FIGURE idle_cell_power_mw                       10.0609
    FIGURE idle_power_pct                             14.96  max    15.00      pass

Against run r38's 14.60% (9.72 of 66.58 mW), the idle share rose by 0.36 points. The step counter and the eight wait
gates run on the free clk_col clock, and the margin to the limit is now 0.04 points.

Global route stage
------------------

The walk curve's address select is no longer on the worst path. Before repair the stage read -3.811 ns at
ss_100C_1v60 against run r38's -6.274 ns, and setup repair began at ``engine_hit[25]`` (-2.671 ns). Timed on
placement parasitics, the database after the setup repair has its worst endpoints at the catch-up counters of links
0 and 1 (``quiet_count``), on the path from the FIFO read pointer through the head word multiplexer, the ToT
threshold compare of the pipe's keep test and the quiet count's increment. The worst path at the end of the stage
on global route parasitics was not reported.

==================================================  ==========================================================
Step                                                r40
==================================================  ==========================================================
first global route                                  24 congestion rounds, 5 min 46 s, no overflow
before repair, ss_100C_1v60                         -3.811 ns, TNS -463.5 ns
after setup repair (session 1,810 s)                -1.663 ns, TNS -28.0 ns
antenna diodes                                      1,556 nets, 9,647 diodes in the first round
after the diodes, after their repair (346 s)        -1.703 ns, then -1.393 ns; 9 antenna nets left
shift and func hold sessions (95 s, 102 s)          -0.288 ns and -0.080 ns before, +0.100 ns after each
end of the stage                                    setup -1.393 ns (TNS -14.3 ns), hold +0.100 ns
==================================================  ==========================================================

Route stage
-----------

The detailed route took about 43 minutes and 17 optimization rounds and ended with no marker and 7.78 m of wire.
The antenna rounds keep a 10% margin, and each costs a detailed route of the changed nets:

=====  ===========  =======  ===========  ==========  ==========
Round  Nets before  Diodes   Nets after   Markers     Time
=====  ===========  =======  ===========  ==========  ==========
1      252          565      28           0           45.3 min
2      28           57       8            0           21.3 min
3      8            21       6            0           47.8 min
4      6            none     not ended    none        none
=====  ===========  =======  ===========  ==========  ==========

The run was stopped in the fourth antenna round, before its route ended, because the session had to land. The
block of round 3 is saved as the stage's database in the run's own clone, so the stage has not ended and the ECO
stage has not started. The route of the first antenna round began with 25,067 markers and took 17 rounds, about as
long as the detailed route itself, and that of the second began with 3,428 markers and took 14. The cause of so many
markers after a few hundred diodes has not been examined.

Not run
-------

The end of the route stage, the ECO stage with its functional and shift rounds, the final database, GDS, views,
the project's measurements on the final database and the sign-off command have not run on this RTL. Shift-mode
hold after the ECO stage's clock trims has therefore not been measured on a routed block. Run r24 (commit
``dbcaded``, release 1.0) remains the last finished layout.

The test command (``.ci/run`` on a clean clone of commit ``24deb1e`` with an empty home folder) passed in 1,604 s:
``design``, ``bench``, ``coverage`` (99.04% of lines, 98.25% of branches) and ``mutants`` (26 of 30, 18 of 20 in
control), the flow through global placement, the early sign-off run and the floorplan check (starting utilization
46.9%).
