======================================================
Run r23: Global Route in Sessions, Antenna Repair Kept
======================================================

Run r23 rebuilt the block from the committed files on a new build folder, with ``make route`` and then ``make
signoff``. The build up to the clock tree stage matched run r22 figure for figure (setup -4.226 ns, TNS -465.4 ns
at ss_100C_1v60 before repair on the first global routes). The global route stage was split into sessions so that
a change to its antenna repair restarts from the repaired block, not from the clock tree:

==============================  ===============================================================  ==========
Session (``flow/``)             Work                                                             Time
==============================  ===============================================================  ==========
``global_route.tcl``            global route, electrical and setup repair, saves                 3,937 s
                                ``10_1_timing.odb``
``global_route_antennas.tcl``   diodes on the global routes, saves ``10_2_antennas.odb``         101 s
``global_route_repair.tcl``     full route again, electrical and setup repair, placement check   892 s
``global_route_shift.tcl``      shift-mode hold repair                                           87 s
``global_route_hold.tcl``       functional hold repair                                           88 s
==============================  ===============================================================  ==========

Antenna repair on the global routes
-----------------------------------

Four attempts ran on the same ``10_1_timing.odb``; the first three stopped the session.

======  ==========================================================  ==================================================
Try     Repair                                                      Result
======  ==========================================================  ==================================================
1       trunk nets kept ``dont_touch``                              stopped at once on a trunk net (ODB-0373): repair
                                                                    does not pass over ``dont_touch`` nets
2       ``dont_touch`` and non-default rules lifted, jumpers        946 jumpers on 825 nets, 0 nets left; electrical
        allowed, ``-allow_congestion``                              repair then refused to start (EST-0104,
                                                                    inconsistent parasitics state)
3       as 2, diodes only                                           9,762 diodes in five rounds (8,561, 1,020, 134,
                                                                    26, 21); the estimate found 1,000 or more pins
                                                                    without a route (EST-0026), and electrical repair
                                                                    and then a full route both refused to start
                                                                    (EST-0104)
4       as 3 without ``-allow_congestion``, block saved; a fresh    9,762 diodes; the full route, electrical and setup
        session routes it in full before any estimate               repair ran; 591 antenna nets on the new routes
======  ==========================================================  ==================================================

The repair's own rerouting loses routes in this version of the tool, and an estimate on the routes it leaves
poisons the session, so the full route runs in a session of its own (``flow/global_route_repair.tcl``). Its routes
end with a little overflow (GRT-0115), as did the routes after the first electrical repair.

Setup on the new routes
-----------------------

=======================================================  ==============================================
Figure, ss_100C_1v60, func, global route parasitics       r23
=======================================================  ==============================================
after the first session's setup repair                   -1.702 ns, TNS -13.5 ns
after the full route and electrical repair               -3.711 ns, TNS -7.8 ns (36 endpoints)
after setup repair on the new routes                     -0.318 ns at the repair's own count; -2.124 ns,
                                                         TNS -2.580 ns, 5 endpoints after its incremental
                                                         route
hold after the two hold sessions (func / shift)          +0.100 ns / +0.099 ns
slew and capacitance after the stage                     2 slew misses (5.57 ns and 3.46 ns against 1.5 ns)
                                                         on the two worst endpoints' nets; 1 capacitance
                                                         miss on a member store read data pin
=======================================================  ==============================================

The worst endpoints are single nets that global routing takes far round the engine. After the full route,
``u_engine.entry_time_high[12]`` missed by 3.711 ns behind a buffer driving 0.925 pF to an o21ai_0 about 440 um away;
after setup repair had buffered it, the incremental route detoured another net, so that ``engine_hit[31]`` missed by
2.124 ns behind a buffer driving 0.824 pF to a nor4_2. A count of route guide length against each net's half-perimeter
on the saved database found 513 of 68,311 signal nets whose guides run more than three times the half-perimeter plus
300 um; the longest, net21353, has 6,725 um of guides over a half-perimeter of 438 um. Guides are counted on each
layer, so the count overstates each route, but not the ratio's order. The cause to take up next is the routing demand
round the engine and the merger, where the detours start.

Detailed route, final database and sign-off
-------------------------------------------

The route stage took 3,363 s (run r12: 2 h 48 min). Detailed routing ended with no marker after 13 rounds, in about
25 minutes. Its antenna rounds took the nets over their ratios from 580 to 14 (1,855 diodes, 16.1 min), to 2 (56
diodes, 8.2 min) and to 1 (5 diodes, 7.4 min), each round's route ending with no marker. The final stage took 175 s.

``make signoff`` then ran the sign-off command on the final database. Figures below are sign-off's unless a script
is named; the clock figures are ``scripts/clock_report.tcl`` on the final database with its extracted parasitics at
ss_100C_1v60.

=========================================  ====================================  =====================================
Check                                      r12 (old trunk)                       r23 (``de566dc``)
=========================================  ====================================  =====================================
slack, every corner, both modes            setup -0.256 ns, 10 endpoints         met, worst setup +0.219 ns
electrical                                 2 capacitance misses (SRAM pins)      1 slew miss, ``_67889_/B1`` 3.962 ns
                                                                                 against 1.5 ns; no capacitance miss
antenna                                    34 nets                               1 net (``net16173``, 486.54 against
                                                                                 400 on met1)
clocks: clock slew at tt_025C_1v80         368 pins, worst 203.9 ps              20 pins, worst 153.4 ps
clocks: port skew                          missed in func and in shift           met
routing, lvs, ir                           pass                                  pass; IR drop 1.24% VPWR, 1.25% VGND
clk_core insertion, skew (every gate)      5.001 ns, 1.704 ns                    3.629 ns, 1.314 ns
clk_core region means                      3.601 to 4.358 ns                     2.596 to 3.216 ns
clk_col insertion, skew                    4.370 ns, 2.152 ns                    2.711 ns, 0.546 ns
=========================================  ====================================  =====================================

The sign-off run also failed ``slack`` on the pending row ``boerne_hpu:slack``, under which nothing now fails; that
row and the two clk_col rows, which this run passes, are removed from ``signoff/pending``.

At the clock tree stage the same trunk read clk_core insertion 3.461 ns and skew 0.682 ns on placement parasitics
(run r17). On the routed block most regions came out earlier than there: the walk region's mean is 2.596 ns and
link 3's 3.216 ns, against 3.12 to 3.26 ns for every region at the tree stage. The skew limit therefore cannot be
judged on placement parasitics alone; the next clock trial wants the trunk judged on global route parasitics.

The slew miss sits on a net that global routing took round the engine (see above). The final ECO stage (``make
eco``) ran on r23's route outside the chain. Its first run stopped at its closing placement check on two tie cells
beside which the route stage's antenna rounds had placed diodes without the tie cells' padding (DPL-0011); the check
now leaves that padding out. Its second run found nothing to change for the slew miss: electrical repair on the
extracted parasitics reported the net and changed no cell.

The whole sign-off run's verdict was ``SIGNOFF FAIL``: besides the three open checks, ``slack`` failed on the stale
pending row and ``record`` on main figures that had moved since r12 (setup slack -0.256 to +0.219 ns, cell area
1.008 to 1.051 mm2, wire length 7.27 to 7.66 m, power 81.95 to 87.65 mW, 2,508 excepted endpoints against 2,476).
``signoff run --only slack,power,routing,placement,design,exceptions,constrained --record`` on the same database
passed those seven checks, ``slack`` with 48 of 48 items, and renewed ``runs/signoff.csv``.

After sign-off, ``make signoff`` ran the project's scripts: ``scripts/scan_shift.py`` passed on the final netlist (8
chains of 500 bits) and ``scripts/reset_x.sh`` passed. The clock report reported its misses above, and the
measurement target stopped there, so idle power and wake-up were not measured on this database; the target now
runs each measurement whatever the one before it reports.

