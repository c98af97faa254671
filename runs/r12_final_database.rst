==============================================================
Run r12: Rebuild to the Final Database and Whole Sign-off Run
==============================================================

Run r12 rebuilt the block from the committed files of commit ``76363ef`` on a new machine, with the RTL of commit
``4c1b33b`` and the flow of commits ``82e3bd3``, ``508771e`` and ``b9879c1``, the flow that r11 ran. It is the
first run in which ``make gds`` took that flow through the route stage's antenna round, the final stage and the
GDS, and the whole recorded sign-off run in both modes ran on that final database. No flow file changed.

Stage times on this machine, six threads up to the global route stage and fourteen in the route stage: synthesis
70 s, floorplan 13 s, power grid 24 s, scan 12 s, global placement 489 s, placement 776 s, legal repair 56 s,
clock trees 15 s, balance and repair 606 s, shift hold 66 s, global route 2,175 s, shift and functional hold
sessions 101 s and 104 s, route stage 10,061 s, final stage 162 s, GDS 21 s.

Repeat of run r11
-----------------

Up to the detailed route, r12 repeats r11 to the last digit: setup -0.223 ns (TNS -1.287 ns) after the clock tree
stage's repair; 487 ``and2_0`` swapped, 64 macro outputs buffered, setup -0.550 ns (TNS -7.533 ns) after the global
route stage's repair, antenna nets 1,380 before and 17 after its repair, hold +0.122 ns after both hold sessions.
Detailed routing ended with no violations after the same 33 rounds and the same counts (104,763 after round 0),
with 7,279,007 um of wire and 713,705 vias, and 215 nets broke an antenna rule on its wires. It took 1 h 56 min on
this machine against r11's 3 h 27 min: the first rounds ran 1.7 to 1.9 times as fast (round 0: 7 min 51 s against
13.7 min; round 3: 11 min 51 s against 22.2 min), a machine difference, since the work was the same.

Antenna round
-------------

The route stage's antenna round, changed in r11 to put the clock nets' non-default rules and ``dont_touch`` back
before detailed routing, ran to its end for the first time. ``repair_antennas`` found 250 violations on the
detailed wires and inserted 477 diodes (with one warning GRT-0243, that a net with diodes could not be
repaired); detailed routing then ended with no violations after 20 rounds in 38 min 40 s, with 7,269,431 um of wire
and 718,414 vias. The router's
own check left 34 antenna nets (r10's first round: 32). The route stage took 2 h 48 min in all. Sign-off's
``routing`` check passes on the final database, so the trunk's tap nets kept their spacing (r10's round, which left
the rule off, had left 10 met2 spacing markers).

The round's last markers lay where the first route's did: after its round 5, 870 markers, 204 of them in the
100 um square at x = 3,300 um, y = 400 um and 152 at x = 3,300 um, y = 300 um, most on met1.

Whole sign-off run
------------------

``signoff run signoff/boerne_hpu.toml --record`` ran on the final database, its GDS and the synthesized netlist.

It took about 50 minutes and ended ``SIGNOFF OPEN``: 25 checks passed, and the four that failed stand under
``signoff/pending``. ``record`` wrote the run's figures to ``runs/signoff.csv``; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` had nothing to judge.

=============================================  ==========================================================
Check                                          r12 final database (r11: copy before its antenna round)
=============================================  ==========================================================
slack                                          setup -0.256 ns at ss_100C_1v60 in func, 10 of 34,300
                                               endpoints, TNS -1.011 ns, worst
                                               ``u_merger.g_buffer[5].u_buffer.head_time[6]`` to
                                               ``engine_hit[22]`` (r11: -0.261 ns, 8, -0.939 ns); hold,
                                               removal and output hold met at every corner in both modes,
                                               worst +0.016 ns
electrical                                     no slew miss; 2 capacitance misses at every corner in both
                                               modes, ``g_link[5].u_bank.u_sram/dout1[3]`` 73.65 fF and
                                               ``dout1[2]`` 57.76 fF at ss_100C_1v60 against 27.56 fF (r11:
                                               6, up to 108.4 fF)
antenna                                        34 nets, worst side-area ratio 3,973 against 400 on met3
                                               (``net23711``, a wire buffer's net of about 1 mm to two
                                               ``nand2_1`` inputs) (r11: 215, before the round)
clocks                                         clock slew at tt_025C_1v80 over 150 ps on 368 of 16,825
                                               pins, worst 203.9 ps; port skew in func 0.722 ns on one
                                               clk_core register (``g_link[3].u_pipe.output_hit[41]``),
                                               in shift 1.627 ns on clk_col (22 of 535) (r11: 388 pins,
                                               0.689 ns, 1.630 ns)
routing, parasitics                            pass
drc                                            pass, no marker (2,678 s; the SRAMs are the kit's black
                                               boxes)
lvs                                            pass (12 of 12 items)
power, ir                                      pass; 81.95 mW; drop 1.17% (18.8 mV) on VPWR, 1.18% on VGND
                                               (r07: 1.15%)
the rest                                       lock, design, size, bench, structure, grid, crossings, equiv,
                                               coverage, gatesim, mutants, macros, corners, placement,
                                               constrained, exceptions, sdc, rtl and goals pass
=============================================  ==========================================================

The project's own scripts on the same final database:

=============================================  ==========================================================
Script                                         Result
=============================================  ==========================================================
utilization (``scripts/utilization.tcl``)      46.01% at the floorplan: pass
clock report (``scripts/clock_report.tcl``)    clk_core 5.001 ns, skew 1.704 ns; one region open alone
                                               4.623 to 5.001 ns, skew 1.041 to 1.418 ns; region means
                                               3.601 to 4.358 ns; clk_col 4.370 ns, skew 2.152 ns: 40
                                               targets missed
idle power (``scripts/idle_power.sh``)         13.46% (8.03 mW idle, 59.62 mW in the steady window): pass
wake-up (``scripts/wake_up.sh``)               one core edge on every link; enable slack +4.055 ns or
                                               more at every gate: pass
scan shift (``scripts/scan_shift.py``)         8 of 8 chains, 500 bits each (16,825 flops): pass
four-state reset (``scripts/reset_x.sh``)      no control output unknown for 400 core cycles: pass
=============================================  ==========================================================

The layout picture of the final GDS is ``runs/r12_routed.png``.

Where detailed routing spends its time
--------------------------------------

The detailed route's slow rounds were read against the global route database (scratch scripts, not kept):

- After round 5 the router's report held 5,110 markers: 2,890 met1 shorts, 1,490 met1 spacing, 390 met2 shorts
  and 312 met2 spacing. The 50 um squares with the most lie at x = 3,350 to 3,450 um, y = 350 to 450 um (812), and
  at x = 2,900 to 3,050 um, y = 50 to 250 um. The net with the most, a two-pin net from an ``a211oi_2`` to a wire
  buffer 9 um away at x = 2,984 um, y = 237 um, held 80, 47 of them shorts on met1 with a wire buffer's net that
  runs along the same row.
- The merger's pairwise compare (the pins of its ``bit_equal``, ``bit_less`` and ``head_time`` nets) lies at
  x = 3,210 to 3,520 um, y = 356 to 495 um, under the mouth of the channel between banks 3 and 4 (x = 3,234 to
  3,374 um, bank row from y = 542 um), with the merger's input buffers along y = 367 to 500 um and the engine at
  x = 2,271 to 3,308 um, y = 32 to 350 um.
- The 600 um square at x = 2,900 to 3,500 um, y = 0 to 600 um holds 19,105 cells with 52,465 signal pins and 1,413
  antenna diodes; the square beside it at x = 2,300 to 2,900 um holds 18,149 cells, 51,961 pins and 539 diodes.
  Of 1,480 nets with diodes from the global route stage, 323 have 11, placed beside one sink of a long wire; one
  such net, from a wire buffer at x = 2,503 um to an ``a222oi_1`` at x = 3,285 um, y = 514 um, had a met4 side-area
  ratio of 4,106 against 400, and met4, the top signal layer, leaves no jumper above it. The squares at x = 3,000
  and 3,200 um, y = 400 um hold 543 and 487 diodes.
- 918 windows of 20.7 um hold 80 signal pins or more on the placement, 245 of them in that 600 um square.

Two changes to global routing alone were tried on r12's clock-tree database, each in a global route stage of its
own, and neither was kept:

=============================================  ===========================  ===========================
Change                                         Overflow after 50 rounds     Demand (routing cells)
=============================================  ===========================  ===========================
none (r12)                                     0, cleared after 17 rounds   1,025,752
met1 0.45 and met2 0.35 in the 827 windows     not cleared; the router      not read
of 80 pins or more                             then took the trunk's rule
                                               off one net (GRT-0273);
                                               stopped
met1 0.4 in the same windows                   88 (met1 26, met2 6, met3    1,165,312
                                               54, met4 2); stopped
=============================================  ===========================  ===========================

Taking 5% of met1 from the dense windows is enough to leave overflow, so the middle of the lower band is at the
global router's capacity, and the detailed router, which must reach the pins there on met1, fights over it. The
cause lies in the placement, which packs the engine and the merger at up to 0.6 of the area around the channel
mouth while the lower band's outer parts hold 0.03 to 0.10.

A third trial placed the block with a global placement density of 0.45 in place of 0.60, from synthesis on, and
took it through the global route stage:

=============================================  ==========================  ==========================
Figure                                         r12 (density 0.60)          trial (density 0.45)
=============================================  ==========================  ==========================
setup after the clock tree stage's repair      -0.223 ns, TNS -1.287 ns    -0.406 ns, TNS -0.973 ns
global route rounds to clear overflow          17                          18
global route demand (routing cells)            1,025,752                   985,022
met4 usage                                     12.23%                      6.89%
setup after the global route stage's repair    -0.550 ns, TNS -7.533 ns    -0.419 ns, TNS -2.020 ns
hold after both sessions                       +0.122 ns                   +0.148 ns
antenna nets before and after repair           1,380, 17                   1,309, 15
macro outputs buffered                         64                          70
utilization after repair                       52%                         52%
=============================================  ==========================  ==========================

Its detailed route ran on eight threads beside r12's sign-off run. It ended with no violations after 15 rounds in
42 min 11 s (4 h 54 min of processor time), against r12's 33 rounds in 1 h 56 min on fourteen threads (12 h 9 min
of processor time), with 7,011,802 um of wire (r12: 7,279,007 um) and 702,725 vias (713,705); 244 nets broke an
antenna rule on its wires (r12: 215), and the antenna round put in 643 diodes (r12: 477). Processor time counts every
thread, so it compares runs on eight and fourteen threads only roughly:

=====  ==========================  ==========================
Round  r12 (density 0.60, 14        trial (density 0.45, 8
       threads): violations, CPU    threads): violations, CPU
=====  ==========================  ==========================
0      104,763, 1 h 41 min          94,936, 56 min
1      75,004, 1 h 46 min           63,591, 60 min
2      69,613, 1 h 55 min           57,580, 58 min
3      22,061, 2 h 33 min           13,097, 1 h 14 min
4      9,073                        2,894, 21 min
5      5,110                        1,099, 8 min
14     168                          0
=====  ==========================  ==========================

The trial's antenna round ended with no violations after 14 rounds in 15 min 23 s and left 31 antenna nets on the
router's check (r12: 34); its route stage took 1 h 8 min against r12's 2 h 48 min. The trial is not in the flow: its
setup after the clock tree stage is 0.18 ns worse than r12's, and no whole sign-off run has judged its final
database yet. Its final stage and ``signoff run --only slack,electrical,antenna,routing`` ran on it once the
route stage ended: setup met at every corner (worst +0.206 ns, against r12's -0.256 ns); hold missed by -0.011 ns at
tt_025C_1v80 and -0.005 ns at ff_n40C_1v95 on 3 scan paths from link 6's pipe to the merger's buffer 6, in both
modes; 2 slew misses at ss_100C_1v60 (1.549 ns against 1.5 ns, at ``wire20649/A``) and no capacitance miss; 31
antenna nets; routing passes. Placing at 0.45 is the change to take through a whole run next.