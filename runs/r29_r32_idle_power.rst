=====================================================
Runs r29 to r32: Idle Power at the Clock Tree Stage
=====================================================

Runs r29 to r32 measured idle power with ``scripts/idle_power.sh`` on clock tree databases
(``POWER_DB=build/boerne_hpu/9_cts.odb``, wire parasitics estimated from placement, ss_100C_1v60, ``JOBS=4``), and
read the clock trunk with ``scripts/clock_report.tcl`` on the same databases. Run r29 then went on into the global
route stage. Runs r30 and r31 were trials in clones of the repository whose files were committed afterwards as
stated below. Run r32 built commit ``b7b3d84`` from an empty build folder. Other runs shared the machine with each
of them, so their stage times are longer than a run alone would take.

Idle power
----------

Run r29 (commit ``124029f``, the registers region) read:

::

    FIGURE full_cell_power_mw                       64.9417
    FIGURE idle_cell_power_mw                       10.3065
    FIGURE idle_power_pct                             15.87  max    15.00      FAIL

The registers region took 1.75 mW from the idle window of run r28 (12.06 mW), more than the 1.4 mW estimated. The
limit at this stage was 9.74 mW, so 0.57 mW was still to go. Two more changes followed.

- Each link's copy of the ToT threshold (80 flops) moved to its link region's clock, and the leaves below the gates
  with tied enables take the smallest size whose mean arrival lies within a tolerance of that of their best size
  (commit ``5831be1``). Run r30 built this with a tolerance of 0.03 ns, and 15 of 77 such leaves took a smaller size.
  Run r31 rebuilt r30's clock tree stage with the committed 0.10 ns, and 19 of 77 took one. A larger tolerance gains
  little, because most of these leaves drive close to 20 sinks, and a ``clkbuf_8`` there is slower than a
  ``clkbuf_16`` by more than 0.10 ns or breaks the 0.18 ns edge limit of the leaf sizing.
- The AHB bridge's access registers, its response word and the memory answer (about 110 flops) moved behind a gate of
  their own, the access region (commit ``b7b3d84``).

The table below gives the measured figures. Idle power was not measured on run r31, whose tree differs from r30's in
four leaves.

=====  ===========  ===============================================  ==========  ==========  ==========
Run    Commit       Change                                           Full (mW)   Idle (mW)   Idle share
=====  ===========  ===============================================  ==========  ==========  ==========
r28    ``779d058``  none (run r24's design)                          65.12       12.06       18.52%
r29    ``124029f``  registers region                                 64.94       10.31       15.87%
r30    trial        threshold copies, leaves at 0.03 ns              64.90       9.83        15.14%
r32    ``b7b3d84``  threshold copies, leaves at 0.10 ns, access      64.51       9.43        14.62%
                    region
=====  ===========  ===============================================  ==========  ==========  ==========

Run r32 read:

::

    FIGURE full_cell_power_mw                       64.5099
    FIGURE idle_cell_power_mw                        9.4337
    FIGURE idle_power_pct                             14.62  max    15.00      pass

The access region and r31's four more leaves took another 0.39 mW. The figure is a clock tree stage figure on
placement parasitics; the target is judged on the final database, where run r24 read 17.69% against 18.52% on the
same design's clock tree database (run r28).

Clock trunk at the clock tree stage
-----------------------------------

The table below gives ``scripts/clock_report.tcl`` on the four clock tree databases, with placement parasitics.

=====================================  ==============  ==============  ==============  ==============
Figure, ss_100C_1v60                   r29             r30             r31             r32
=====================================  ==============  ==============  ==============  ==============
clk_core insertion                     3.417 ns        3.466 ns        3.466 ns        3.402 ns
clk_core skew, every gate open         0.568 ns        0.653 ns        0.653 ns        0.537 ns
clk_core region means                  3.051 to        3.042 to        3.042 to        3.075 to
                                       3.220 ns        3.278 ns        3.278 ns        3.233 ns
always-on region mean                  3.116 ns        3.106 ns        3.107 ns        3.110 ns
access region mean                     none            none            none            3.084 ns
clk_col insertion                      3.183 ns        3.095 ns        3.095 ns        3.116 ns
clk_col skew                           0.680 ns        0.613 ns        0.613 ns        0.698 ns
=====================================  ==============  ==============  ==============  ==============

Every clk_core figure meets its bar on all four. clk_col misses both bars at this stage on every run since r28 (3.115
ns and 0.554 ns there), and run r24, which had the same clk_col trunk, met them on its routed block (skew 0.565 ns).
A listing of run r32's earliest and latest clk_col sinks with the cells above them shows the cause. The earliest
sinks (2.418 ns) are FIFO words of link 0 behind ``column_tap_0_2``, a ``clkinv_4`` with a short net. The latest
(3.116 ns) are link 5's capture register behind ``column_tap_5_3`` and link 2's words behind ``column_tap_2_1``, both
``clkinv_16`` whose nets carry 1,663 um and 1,370 um of wire. The tap inverters group up to twelve gates of a link
by count, not by span, so their nets run from 159 um to 3,405 um, and sizing from ``clkinv_4`` to ``clkinv_16``
cannot even them out. These wires are the straight runs of the upper band, which the routed trunk of run r24 carried
at 0.61 to 0.81 of the estimated capacitance. The tap grouping is not changed here, and clk_col is judged again on
the routed block.

Setup at the clock tree stage
-----------------------------

Setup after the tree stage's repair varies from build to build on the same endpoints, the engine's hit register
fed from the merger: r29 -0.157 ns (TNS -1.4 ns), r30 -0.606 ns (TNS -16.8 ns), r32 -0.398 ns (TNS -3.4 ns), each at
ss_100C_1v60 with placement parasitics.

Run r29 in the global route stage
---------------------------------

Run r29 went on with ``make signoff`` from its clock tree database. The global route session took 8,689 s with
other runs beside it. Its report:

::

    before repair
    slow   ss_100C_1v60   setup wns    -6.105 ns  tns    -406.527 ns  hold wns    -0.035 ns
    after timing repair
    slow   ss_100C_1v60   setup wns    -2.307 ns  tns     -29.837 ns  hold wns    -0.022 ns

Run r28 read -4.084 ns before and -1.674 ns (TNS -48.2 ns) after the same session, and -0.168 ns after the session
that repairs again after antenna diodes. Run r29's later sessions left it far worse:

::

    global_route_repair 4261 s status 0
    func hold wns before repair 0.035 ns, after 0.100 ns; setup wns -1.906 ns

The worst endpoints are the engine's hit register. On r29's global route database with placement parasitics, the
worst clk_core path (-0.754 ns) starts at a merger buffer's head register (``u_merger.g_buffer[7]``), runs through
the merger's head compare and selection, and then crosses two long wires to the engine, each buffered by four to six
``buf_16`` and ``clkbuf_16`` cells and each taking about 2.2 ns, before the engine's match logic and
``engine_hit[27]``. The same endpoints decided setup on run r12. Runs r28 and r29 differ only in the registers
region, and their setup at the end of the global route stage differs by 1.7 ns on these endpoints, so the placement
of the merger and the engine, not the repair, decides this path. On that path the ``a21oi_4`` that drives the first long wire
stands at x = 3,543 um, the ``o211ai_4`` between the two long wires at x = 5,499 um, and the ``nor4_4`` in front of
the hit register at x = 2,408 um, so the path runs about 2 mm east and 3 mm back west. The legalized placements of runs r28, r29 and r32 all spread the
merger's 3,465 cells from about x = 1,065 to 5,606 um, with the engine's hit register between 2,394 and 3,324 um, so
the spread alone does not tell run r28, which closed, from run r29. Run r29 went on into the route stage and was
still in its detailed route when these records were written.
