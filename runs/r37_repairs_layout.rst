=========================================================
Run r37: Layout of the Age, Catch-Up and Earlier Repairs
=========================================================

Run r37 ran ``make signoff`` from a clean checkout of commit ``381d164`` with an empty home folder. The commit
carries every RTL, constraint and flow change since release 1.0 (cases FR-1 to FR-7 and FR-15 of the Boerne-HPU
Design Review), so this run is the layout of all of them. The tests of commit ``712c936`` and later change no input
of the layout. Two measurements on its clock tree database and one timing report on its global route database shared
the machine with it.

Changes laid out
----------------

The RTL changes of commit ``381d164`` against commit ``8518487`` (run r35) are listed below with the bench runs that
cover them. Each new segment fails on commit ``8518487`` and passes on commit ``381d164``.

=====  ======================================================  =================================================
Case   Change                                                  Bench runs (segments added)
=====  ======================================================  =================================================
FR-15  age count runs whatever holds the block, slots and the  backpressure (1.5 ms record-port hold, then 80
       newest time age out 52,500 to 60,000 cycles after       touching pairs)
       they were opened or loaded
FR-7   catch-up causes count hits only, the pipe judges the    reset_col (dropped words on link 6 after a column
       FIFO head and its first stage                           reset, below the threshold and of another column
                                                               group, with pairs on the other links)
=====  ======================================================  =================================================

On commit ``8518487`` the new backpressure segment reads ``LOST_COUNT`` 160 (every new hit lost), and the reset_col
segments see no record leave while the dropped words come, ``STATUS`` at 0x0001FFFF and ``link_stall`` high on the
other seven links. The case of the same stall with half the slots closing, which the fault's description gives as
splitting 3 to 9 of 80 pairs, passed on commit ``8518487`` at holds of 1.45, 1.5, 1.55 and 1.6 ms and was not
added. The bench was run at ``SLOTS`` = 16 only, because it takes no size parameter. Case FR-16 (held hits that
reload the newest time after a stall longer than half the range) is open and has no test.

Synthesis gave 61,681 cells against 61,334 for commit ``8518487``: the three-bit age counts of 16 slots and the
newest time, the head checks and the FIFO's single-word flags. On commit ``712c936``, ``signoff run --only bench``
passes its 12 runs in 43 s of simulation (note: over 40 s, on a machine shared with the flow), and
``--only coverage,mutants`` reads 99.58% of lines, 99.16% of branches, 27 of 30 mutants and 18 of 20 in control logic,
with survivors 7, 10, 21, 101 and 105 (Design Review, section 3).

Clock tree stage
----------------

The stages before global routing took about as long as run r35's: synthesis 56 s, global placement 453 s,
placement 730 s, clock trees 372 s and their repair 164 s. The repair left -0.371 ns (TNS -9.6 ns) at ss_100C_1v60
on placement parasitics, against run r35's -0.188 ns. The clock report on the same database:

::

    INFO clk_core sinks 10944, latency 2.795 to 3.480 ns (early from 2.529 ns)
    FIGURE clk_core_insertion_ns                    3.480  max    3.50       pass
    FIGURE clk_core_skew_ns                         0.889  max    0.70       FAIL
    FIGURE clk_col_insertion_ns                     3.143  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.870  max    0.60       FAIL
    RESULT FAIL 17 clock targets missed

Every region mean lies within the band (3.074 to 3.276 ns), and each region alone reads 0.768 to 0.872 ns of skew.
The trims of the ECO stage act on the routed block. Idle power on the same database (``scripts/idle_power.sh``,
``JOBS=4``):

::

    FIGURE full_cell_power_mw                       64.7493
    FIGURE idle_cell_power_mw                        9.5200
    FIGURE idle_power_pct                             14.70  max    15.00      pass

Global route stage
------------------

The global route session took 6,431 s, of it 8 min 52 s in the first global route and most of the rest in setup
repair, which ran single-threaded over 474 endpoints. It read:

::

    before repair  slow ss_100C_1v60  setup wns -4.964 ns  tns -613.714 ns  hold wns -0.051 ns
    after repair   slow ss_100C_1v60  setup wns -0.899 ns  tns  -15.067 ns  hold wns -0.527 ns
    antennas: 1368 nets before repair, 10117 diodes, 1.1 min

Run r35 read -4.608 ns before and -0.883 ns after the same repair.

A timing report on the saved database after the diodes (``10_2_antennas``, global route parasitics, four threads)
reads -0.910 ns and a TNS of -15.6 ns at ss_100C_1v60. The worst path starts at merger buffer 1's head time,
takes 6.5 ns through the comparison and selection logic, and then crosses the strip to ``engine_hit[55]`` through a
chain of eight single-load repeaters:

::

    _65285_/Y (o21ai_4)           12.923 ns
    wire12827 .. wire12820        eight buf_16 / clkbuf_16, 0.10 to 0.18 pF each, 3.19 ns in all
    _65319_/Y (nor4_1)            16.289 ns
    engine_hit[55]/D              16.718 ns, required 15.808 ns, slack -0.910 ns

This is the path that runs r33 and r35 ended on. The selection logic lies at x = 3,580 to 3,720 um. Its select then
runs out to the AND-OR gate of byte 6, link pair 6 and 7 (``_65284_`` and ``_65285_``, net
``u_merger.g_byte[6].pair_hit[31]``) at x = 5,440 um, and the pair's result comes back 3.0 mm to the OR stage and
the engine input register at x = 2,460 um, so the late select crosses the strip twice. Moving the gates of the 256
pair signals (eight bytes, four pairs, eight bits) next to the engine input register is the next change for the
layout of this path; it was not tried.

What was not run
----------------

The global route stage's repair session spent more than two and a half hours in the full reroute that follows the
diodes, in FastRoute's maze routing, and the run was stopped there, as run r35 was. Why this reroute takes so long
(10,117 diodes placed before a full reroute with 50 congestion iterations) was not examined in this run. Run
r38's record (``runs/r38_age_layout.rst``) gives the cause, found on this run's databases. The route stage, the ECO stage with its trims and
shift-mode hold round, the final database, the views, the layout picture and the sign-off command have not run on
commit ``381d164``. The sign-off checks that need no layout ran apart, each with its own output folder, on commit
``712c936`` with the synthesis netlist of the same RTL: ``lock``, ``design``, ``size`` (61,518 cells), ``bench``,
``coverage`` and ``mutants`` pass, ``gatesim`` passes 12 of its 13 items on the synthesis netlist and fails the
item of the final netlist, which does not exist, and ``equiv``, ``rtl``, ``structure`` and ``crossings`` could not
run for the same reason.
