=====================================================
Run r10: Port Registers, Useful Skew, Typical Corner
=====================================================

Run r10 took the legal placement of runs r07 and r09 (RTL of commit ``4c1b33b``) through the clock tree, global
route, detailed route and final stages with the flow of commit ``eab1383`` and the functional hold session of
commit ``e6e2296``. Each change answers a miss that sign-off found on r09's detailed route.

Changes
-------

- Clock tree stage: a long leaf's sinks count at their pins, so an SRAM's two clock pins count at their own edges,
  and the leaf buffer moves beside the group that it keeps. On r09's final database 70 leaf buffers gave clock slews
  over 150 ps at tt_025C_1v80 on 658 pins; the worst stood 450 to 600 um from their sinks, left at the middle of the
  leaf before it was split.
- Balance stage: registers on port paths more than 0.2 ns before their clock's mean get a leaf buffer and delay
  cells ahead of them (r09: clk_col port skew 1.535 ns at ss_100C_1v60, the capture and stall registers that no
  gate clocks up to 1.5 ns before the mean). Registers that miss setup get a later clock within the slack of the
  paths that they launch, less 1 ns, and within their clock's latest sink (r09: the engine's hit register clocked
  0.88 ns before the merger heads that launch its paths).
- Global route stage: the typical corner joins repair (r09's worst hold miss was at tt_025C_1v80); every
  ``and2_0`` becomes an ``and2_1`` before routing (npc.2); setup repair takes every violating endpoint; hold
  keeps a margin of 0.1 ns; slew and capacitance repair keeps 20% of each limit and runs again after the antenna
  diodes; shift mode and then functional mode get hold repair in sessions of their own.

Clock tree stage
----------------

Figures at ss_100C_1v60 on the clock-tree database with placement parasitics (``scripts/clock_report.tcl``,
``build/boerne_hpu/reports/9_cts_*.rpt``):

=============================================  ==========================  ==========================
Figure                                         r09                         r10
=============================================  ==========================  ==========================
leaf buffer copies                             1,331                       1,373
clk_core insertion, skew, every gate open      4.647 ns, 1.082 ns          4.670 ns, 1.103 ns
clk_col insertion, skew                        4.371 ns, 1.921 ns          4.488 ns, 2.047 ns
clk_col port registers (mean, earliest,        not measured                4.033, 2.527, 4.344 ns
latest) before their delay
after it                                       not measured                4.126, 3.855, 4.344 ns
                                                                           (60 registers delayed)
leaves given useful skew                       none                        49
setup after the tree's repair                  -0.614 ns                   -0.223 ns, TNS -1.29 ns
=============================================  ==========================  ==========================

Sixty clk_col port registers got 1.2 to 1.5 ns each. The first attempt also took the clock gates on port paths,
whose clock pin sits at the tap; delay there moved every register behind them and the mean by 1.3 ns, so clock gates
are now left out. Useful skew reads the worst path from each register's clock pin as the first path group that the
timer returns, not the worst of all groups; the repair after it mended what that let through, and the stage is not
changed until the next run.

Global route stage
------------------

=============================================  ==========================  ==========================
Figure                                         r09                         r10
=============================================  ==========================  ==========================
and2_0 cells swapped for and2_1                none                        487
setup before repair                            -4.136 ns, TNS -404.3 ns    -4.062 ns, TNS -425.2 ns
setup after repair                             -1.228 ns, TNS -33.0 ns     -0.623 ns, TNS -12.6 ns
hold after repair, ss / ff / tt                +0.048 / -0.010 / none      +0.100 at every corner
slew and capacitance misses after repair       about 60 slew, not counted  no slew, 12 capacitance
                                                                           (SRAM dout1 pins)
antenna nets before and after repair           1,426, 0                    1,367, 22
=============================================  ==========================  ==========================

Hold repair inside the global route stage followed setup repair, which had taken out 86 buffers; it inserted one
buffer (RSZ-0064) and left hold at -1.097 ns at ss_100C_1v60 on the input paths of link 5 and 6 capture registers.
The same repair in a session of its own, on the saved global routes, inserted 14 buffers and left +0.100 ns;
``flow/global_route_hold.tcl`` now runs last in the stage. Shift mode's session inserted 45 hold buffers. No repair
reaches the SRAM read data pins of port 1, which drive long wires to their registers.

Detailed route
--------------

Detailed routing ended with no violations after 27 rounds in 1 h 34 min on fourteen threads, with 7,306,483 um of
signal wire (r09: 17 rounds, 7,299,733 um). 224 nets broke an antenna rule on the detailed wires (r09: 235).

Sign-off on the detailed route
------------------------------

As for r09, a copy of the detailed route taken before the antenna rounds went through the final stage, and
``signoff run --only slack,clocks,electrical,parasitics,antenna,routing`` and ``--only drc,lvs`` ran on it with a
configuration whose ``[files]`` name the copy:

=============================================  ==========================  ==========================
Check                                          r09 (no antenna repair)     r10 (no antenna repair)
=============================================  ==========================  ==========================
setup, func at ss_100C_1v60                    -0.816 ns, 39 endpoints,    -0.453 ns, 7 endpoints,
                                               TNS -11.59 ns               TNS -1.108 ns
hold, worst corner                             -0.109 ns at tt, 32         -0.021 ns at tt, 2
                                               endpoints                   endpoints
removal                                        met                         met
output hold in shift                           -0.055 ns at tt, 2 ports    met
slew and capacitance misses at ss              347 and 67                  1 and 10
clock slew at tt_025C_1v80, pins over 150 ps   658, worst 575.8 ps         407, worst 206.3 ps
port skew, func, ss (clk_core, clk_col)        0.631 ns, 1.535 ns          0.474 ns, 0.386 ns: pass
port skew, shift, ss, clk_col (limit 1.5 ns)   1.564 ns, 12 of 535         1.643 ns, 25 of 535
antenna nets                                   235                         224
parasitics, routing                            pass                        pass
=============================================  ==========================  ==========================

The setup misses are the merger heads to the engine's hit register, 0.45 ns at worst; the hold misses are two scan
paths from link 7's pipe to the merger's buffer 6. The one slew miss is ``g_link[0].u_pipe.hit[51]/D`` at
1.596 ns, and the capacitance misses are SRAM read data pins of port 1 (up to 76.5 fF against 27.6 fF). In shift
mode the clk_col port registers on the scan ports, which the balance did not take, stand up to 1.64 ns before the
mean.

Antenna rounds and decks
------------------------

The route stage's first antenna round (diodes against a ratio 10% below the limit, then detailed routing again)
took about 55 minutes and brought the antenna nets on the router's own check from 224 to 32. A copy of the block
that the round saved went through the final stage, and ``signoff run --only antenna,routing`` found 32 nets, the
worst a side-area ratio of 3,399 against 400 on met3 (``net23134``). The second round was stopped unfinished after
about 40 minutes of detailed routing.

LVS passed on the GDS of the copy taken before the antenna rounds (1,773 s, SRAMs as the kit's black boxes), and the
scan shift simulation (``scripts/scan_shift.py``) passed on its netlist on all eight chains.

The kit's DRC deck then passed on that GDS (3,461 s): the nine npc.2 markers of r07 are gone with the ``and2_0``
cells. The same ``--only antenna,routing`` run on the block after the first antenna round found 10 met2 spacing
markers on ``clk_core_tap_link1_net``, a clk_core trunk tap net: the round takes the trunk's non-default rule off
(which had stopped global routing with GRT-0183 in runs r08 and r09), and the wires that it reroutes beside the
wide trunk wires keep only the default spacing. The antenna rounds need another way past GRT-0183 that keeps the
rule.
