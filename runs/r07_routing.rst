================================
Run r07: Routing
================================

Run r07 took the RTL of commit ``4c1b33b`` through placement, clock trees and global routing twice, with two
changes to the link columns of runs r04 to r06, and took the better one through detailed routing, repair on the
routed block, extraction, GDS and the full sign-off run. Figures are at ss_100C_1v60 in ``func`` unless named.

Placement
---------

Run r06 traced the overflow to the link FIFO words, which the column move had packed into the 150 um upper band. A
taller upper band was tried first: with 250 um above the banks the lower band keeps 431 um, and the walk curve
(446 um tall) and its halo no longer fit below bank 7, so the floorplan stopped. Two placements then ran side by side
with the same RTL and flow otherwise:

=============================================  ================  ================  ================
Figure                                         no column move    regional-clock    every ingress,
                                                                 registers only    pipe and bank
                                                                                   cell (r04 to r06)
=============================================  ================  ================  ================
cells moved into their column                  0                 1,005             2,520 (r04)
setup after legal repair, WNS / TNS (ns)       -0.450 / -23.2    -0.315 / -2.3     -0.423 / -5.9 (r04)
setup after the tree and repair (ns)           -0.664 / -9.9     -0.678 / -17.1    -1.051 / -14.3 (r05)
balance target of the clk_core regions (ns)    4.836             4.067             4.046 (r05)
global route overflow, 50 rounds at most       0 (18 rounds)     0 (19 rounds)     11,149 (r06, 30)
setup after repair at global route (ns)        -1.682 / -31.8    -1.114 / -42.6    not reached
hold after repair at global route, ss / ff     +0.008 / -0.096   +0.052 / +0.029   not reached
=============================================  ================  ================  ================

Without the move the link regions' local trees span half the strip, and every region is padded to 4.84 ns. The
flow keeps the move for the registers on each link's regional clock only (``flow/global_place.tcl``), and leaves the
ingress FIFO, whose words are on clk_col, where the placer puts it.

Test nets
---------

The report of that global route listed 2,046 slew, capacitance and fanout misses, with slews up to 8.6 ns, almost
all on the trees of ``test_mode`` and ``scan_en``. Those trees are built by location after global placement; the
clock tree stage then moves every clock gate to its tap, so that one ``buf_4`` drove the test enables of gates
5.5 mm apart, and antenna repair added diodes to the same nets. Repair had passed over them because case analysis
holds both ports constant. With the two ports set free during repair of slew, capacitance and fanout, the
placement-estimated misses on that database fell from 893 to 2 in 19 s. Global route was run again with that change
(the database that detailed routing used): setup -1.313 ns (TNS -59.9 ns), hold +0.051 ns ss and +0.013 ns ff,
and 429 misses left, up to 1.99 ns against 1.5 ns, on nets that antenna repair gave diodes after the last repair.
An SRAM read data pin drives ten loads against its view's fanout limit of four.

Both go to a repair stage on the routed block (``flow/eco.tcl``): the macro output gets one buffer, repair of slew
and capacitance keeps a fifth of each limit in hand, and setup and hold are repaired with extracted parasitics.
Only new, resized and moved cells move, and only their nets are routed again.

Placement-estimated setup on the same database read -0.015 ns, where the global routes read -1.313 ns.

Detailed route
--------------

Detailed routing on met1 to met4 (fill and decap placed first, twelve threads) took 1 h 55 min and ended with no
violations after 25 rounds:

=========  ==========  =========  ==========  =========  ==========
Round      Violations  Round      Violations  Round      Violations
=========  ==========  =========  ==========  =========  ==========
0          100,740     5          4,477       11         266
1          73,483      7          1,885       12         207
2          67,530      8          1,520       13         162
3          21,483      9          1,199       14         108
4          8,082       10         524         25         0
=========  ==========  =========  ==========  =========  ==========

The report after round 5 held 2,755 shorts, 1,701 spacing faults and 21 others; all but 57 lay between x = 2,000
and 3,500 um below y = 750 um, in the lower band where the merger and the cluster engine lie and in the bank channel
above them. The late rounds took four to seven minutes each, at about twice their elapsed time in processor time,
so most of the twelve threads stood idle.

The antenna check on the detailed routes then found 217 nets over their ratios (met3 186 times, met2 69, met1 52,
met4 once), where global routing had left one. The first round of repair stopped with ODB-0373: a diode was to join
``clk_core_trunk_right_0_net``, which is dont_touch so that repair leaves the trunk alone. The stage had not yet
saved its database, so the routed block was lost.

The route stage now saves the block as soon as detailed routing ends, takes dont_touch off every net before antenna
repair (no repair of timing follows it), repeats repair and routing twice at most, and routes on fourteen threads.

Second detailed route and the final database
--------------------------------------------

The changed stage ran again on the same global route database, on fourteen threads: every round gave the same
count as before, and it ended with no violations after 1 h 36 min. It saved the block, and its antenna check again
found 217 nets. The antenna rounds were then stopped, so that the final database, the GDS and sign-off
checks could run in the time left; the final database is therefore the detailed route without antenna repair.

The final stage (3 min 39 s) wrote the database, DEF, netlist, constraints, abstract and one extraction per corner.
With those parasitics, in ``func``: setup WNS -0.964 ns (TNS -20.5 ns) at ss_100C_1v60 and +4.262 ns at
ff_n40C_1v95; hold WNS -0.095 ns at ss_100C_1v60 and -0.034 ns at ff_n40C_1v95. The KLayout stream took 25 s
and counted 268,432 mcon, 353,506 via, 66,029 via2 and 10,661 via3 cuts in the signal routing.

Sign-off checks
---------------

``signoff run signoff/boerne_hpu.toml --only GROUP --out build/signoff/r07_NAME`` ran on the final database and GDS
in six groups side by side. Not run as one whole run; the function group (bench, coverage, mutants) was last run on
commit ``4c1b33b`` and passed.

=============  ==========  =============================================================================
Check          Verdict     Figure
=============  ==========  =============================================================================
size           pass
structure      pass
equiv          pass
rtl            pass        (323 s)
crossings      pass
gatesim        pass        22 of 22 items, final netlist (208 s)
placement      pass        die 7,404,600 um2, core 7,238,500 um2, cell area 963,820 um2
macros         pass
grid           pass
routing        pass        no router marker, open or short; 7,311,400 um of signal wire
corners        pass
antenna        fail        217 nets, worst ratio 3,750 against 400 on met3
slack          fail        setup -0.964 ns (44 endpoints, TNS -20.47 ns) in func at ss_100C_1v60; removal
                           -0.095 ns on 6 record register resets; hold -0.065 ns at tt and -0.034 ns at ff
                           on 10 link 6 pipe to merger buffer paths, func and shift
electrical     fail        441 slew misses (worst 1.937 ns against 1.494 ns), 70 capacitance misses (SRAM
                           read data pins up to 75.8 fF against 27.6 fF)
parasitics     fail        5 of 68,144 loaded nets without full parasitics: rec_data[40] to [43], [62]
clocks         fail        clock slew at tt_025C_1v80 up to 776.5 ps against 150 ps on 8,644 of 16,825
                           register clock pins; port skew 0.538 ns (clk_core) and 1.489 ns (clk_col)
power, ir      error       the parasitics do not fit the layout (pin rec_data[40]:12 not found)
lvs            pass        12 of 12 items, the SRAMs as black boxes (1,651 s)
drc            running     the kit's deck had not finished when this record was written
=============  ==========  =============================================================================

Own scripts on the final database and netlist
---------------------------------------------

=====================================  ==========================================================================
Script                                 Result
=====================================  ==========================================================================
``scripts/clock_report.tcl``           clk_core insertion 4.977 ns, skew 1.440 ns; one region alone 4.436 to
                                       4.977 ns, 0.879 to 1.420 ns; region means 3.632 to 4.295 ns; clk_col
                                       4.025 ns, 1.885 ns: every target missed
``scripts/idle_power.sh``              13.08% (7.58 mW idle, 57.93 mW in the steady window): met
``scripts/wake_up.sh``                 one core edge on every link; enable slack +4.26 ns or more: met
``scripts/scan_shift.py``              clk_col and clk_ahb chains pass; the four clk_core chains mismatch in
                                       about half of 500 checked bits from the first on (245 s)
``scripts/reset_x.sh`` (RTL)           pass
``scripts/utilization.tcl``            46.01%: met
=====================================  ==========================================================================

The scan shift script first stopped on the routed netlist before simulating: it took any net named ``clk_*`` for a
clock port, and the tree's nets carry such names. It now stops only at the three clock ports.


Whole sign-off run
------------------

The whole run in both modes, ``signoff run`` on a copy of this configuration whose ``[files]`` name copies of
the final database, GDS and synthesized netlist of this run, took 62 minutes and ended ``SIGNOFF FAIL`` with 21
checks passed. Every check that the group runs had made gave the same verdict, and these finished besides:

=============  ==========  =============================================================================
Check          Verdict     Figure
=============  ==========  =============================================================================
drc            fail        9 markers of npc.2 (nitride cut spacing), all where an ``and2_0`` abuts a cell
                           whose nitride cut has another height (3,736 s)
record         error       ``runs/signoff.csv`` has no row for the configuration
bench          pass        16 of 16 runs
coverage       pass
mutants        pass        28 of 30, 17 of 20 in control
goals          pass
=============  ==========  =============================================================================

The ``and2_0`` nitride cut spans 0.745 to 1.9 um of the row, where most cells have 0.975 to 1.345 um and the
decap cells 0.925 to 1.475 um; the steps where two of them abut break npc.2. The final netlist holds 487
``and2_0`` cells.

The parasitics fault was traced to names: synthesis names each register after its output net, so the registers
that drove the record and AHB read ports carry the port names, and port buffers went in between later. The SPEF
reader takes the inner node ``rec_data[40]:12`` of the port net for a pin of the register ``rec_data[40]``, and
drops it. Only five port nets are long enough (over 50 ohm at the slow corner) to be split into nodes. The final
stage now renames those 96 registers; on a copy of this run's database the reader then gave no warning.

The clk_core scan chains failed in simulation because every clock buffer has zero delay there: a flop behind a
shallower tree updates before a flop behind a deeper tree samples it. The 57 failing links of 12,778 all run
from the engine side (seven cells from the clock port) to the link side (nine cells). With flops and latches
switching 1 ns after their clock, all eight chains pass on this run's final netlist (271 s). The idle power and
wake-up simulations had the same race; with the delay they read 13.09% and one edge on every link.

Final stage again and the recorded run
---------------------------------------

The final stage ran again on the same detailed route at commit ``6f42214`` (271 s), with the renamed registers;
slack and the clock figures are unchanged, and the SPEF reader gave no warning. ``signoff run
signoff/boerne_hpu.toml --record`` then ran on it in both modes and took 65 minutes, ``drc`` ending last. The first
attempt was stopped by the kernel's out-of-memory killer while another run routed beside it.

=============  ==========  =============================================================================
Check          Verdict     Figure
=============  ==========  =============================================================================
parasitics     pass        every loaded net extracted
power          pass        80.9 mW in the workload, the SRAMs as their Liberty states
ir             pass        1.15% (18.4 mV) on VPWR and on VGND, fed at the 54 points of each rail
drc            open        the same nine npc.2 markers (3,743 s)
lvs            pass        (1,826 s)
antenna,       open        as in the table above
slack,
electrical,
clocks
record         fail        the pending row for it was still in place when the run read the list; the
                           run wrote ``runs/signoff.csv``
=============  ==========  =============================================================================

The verdict was ``SIGNOFF FAIL`` with 24 checks passed. On this database the scripts gave idle power 13.09%
(7.58 mW against 57.91 mW), one core edge of wake-up on every link, all eight scan chains shifting (335 s), and
the clock figures of the table above.

Open after this run
-------------------

- Setup misses by 1.3 ns on global routes. The worst path runs from a coefficient register in link 0's column
  through logic that the placer left up to 1.4 mm away in the lower band, over six wire buffers, and back to a pipe
  output register; link 0's tree launches it 1.15 ns later than it captures, since its leaves take 20 sinks in
  location order, not by distance.
- The repair stage on the routed block is written and its repair steps ran on a global-route database; it has not
  yet routed a change or been put in the chain.
- Detailed routing spends most of its late rounds in the merger and engine area: a lower cell density there, or
  layer adjustments that keep met1 and met2 freer, would shorten it.
