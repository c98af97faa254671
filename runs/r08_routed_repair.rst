================================
Run r08: Repair on the Routed Block
================================

Run r08 ran the repair stage (``flow/eco.tcl``) on the detailed route of run r07 (RTL of commit ``4c1b33b``), to
clear the slew, capacitance, setup and hold misses that sign-off found on r07's final database, and to replace the
``and2_0`` cells behind the nine npc.2 markers. It failed: the repaired block routed clean, but about 120 of its
nets took long detours, and setup at ss_100C_1v60 fell to -16.98 ns. The final stage reads the detailed route
again, without the repair stage.

Diagonal wires
--------------

The first two attempts stopped in detailed routing with DRT-1010, a diagonal wire on nets that repair had not
touched, among them a clk_col leaf. In r07's final DEF the segment was straight, ``met1 ( 2449270 1075930 ) (
2455250 * )``, and the router read it as ending at y = 1,075.59 um. Extraction had run in the same session and
rewrites the wires that it reads. It now runs in a session of its own (``flow/extract.tcl``), and the repair stage
reads its SPEF files.

Antenna round
-------------

The third attempt routed clean, and its first antenna round stopped global routing with GRT-0183 (heap underflow)
on ``link3_clock_root_net_tree_net_0_14``, a net with the trunk's non-default rule. The stage had not yet saved
the routed block, which was lost. The stage now saves the block before antenna repair, takes the non-default
rules off before it, and keeps the saved block when a round stops.

Fourth attempt
--------------

Fourteen threads. Extraction took 123 s in its own session.

===============================================  ======================================================
Step                                             Result
===============================================  ======================================================
before repair, extracted                         setup -0.964 ns (TNS -20.47 ns) at ss, hold -0.095 ns
                                                 ss and -0.034 ns ff; 512 slew, capacitance and fanout
                                                 misses
macro outputs buffered for fanout                1
``and2_0`` swapped for ``and2_1``                487
slew and capacitance repair, 20% margin          451 cells resized, 234 buffers in 298 nets
setup repair (its own estimate)                  -0.932 ns to -0.287 ns, 46 endpoints to 8
hold repair                                      49 buffers
cells new, resized or moved                      1,347, with 3,457 nets on them; 3,137 unrouted
incremental global route                         ended with congestion (GRT-0115)
detailed route                                   34,247 violations after round 0, none at the end,
                                                 58 min 23 s; 7,456,371 um of wire (r07: 7,311,365 um)
antenna check on the saved block                 269 nets (r07: 217)
===============================================  ======================================================

The final stage on the saved block gave setup -16.983 ns (TNS -988.4 ns) at ss_100C_1v60 and hold -0.711 ns at
ss and -0.278 ns at ff. The worst path ends at ``u_merger.g_buffer[2].u_buffer.head_time_inverse[6]``: its start
register's output net carries 0.991 pF and the new repair buffer ``wire26118`` drives 0.823 pF at a 15 ns slew,
where its two loads lie 300 um away. The DEF of ``net26110`` (that buffer's net) holds wire from x = 1,661 to
3,259 um and over the whole height of the die.

A comparison of each net's wires with the box of its pins, on the DEFs of r07 and r08, found about 120 nets whose
wires reach 300 to 1,727 um further out in r08 than in r07, all of them on cells that repair changed or next to
them. The incremental global route had only the capacity that the unchanged nets left, ended congested, and
detoured the 3,137 nets that it routed; the detailed router followed those guides.

The antenna rounds were stopped once the detours were found, and the whole sign-off run that had started on this
block was stopped with them.

Open after this run
-------------------

- The repair stage stays out of the chain. A repair on the routed block has to be small enough for the incremental
  global route: the npc.2 swap alone reroutes about 1,400 nets, and repair with a 20% margin another 1,700.
- Repair at global route with larger margins, so that detailed routing and antenna diodes leave the limits met,
  would leave the routed block only hold buffers and a few resized cells to change.
