================================
Run r09: Long Clock Leaves
================================

Run r09 took the legal placement of run r07 (RTL of commit ``4c1b33b``) through the clock tree stage three times,
each with another way of building the local trees below the regional gates and taps, and took the best one on
through global and detailed routing. Figures are at ss_100C_1v60 on the clock-tree database with placement
parasitics, from ``scripts/clock_report.tcl`` and the stage reports, unless named.

Cause
-----

The sign-off ``clocks`` check of run r07 found clock slews up to 776.5 ps at tt_025C_1v80 on 8,644 of 16,825
register clock pins, against 150 ps. The local trees group their sinks 20 to a ``clkbuf_8`` leaf in a snake
through 40 um columns, and where registers are sparse a leaf follows its column for hundreds of microns: the 985
leaf nets spanned 202 um of half-perimeter on average and up to 970 um, 437 of them over 150 um. A ``clkbuf_8``
gives about 139 ps of edge at tt_025C_1v80 into 74 fF, so a leaf has room for its sinks and about 150 um of wire.

Trials
------

Three ways of building the local trees were tried on the same placement:

- A: every level by halving the loads across the longer side of their box, leaves of up to 16 sinks within
  120 um of half-perimeter, branches of up to six.
- B: the tree builder (``clock_tree_synthesis -clk_nets``) on the 175 local roots, sink clusters of 16 within
  80 um.
- C: the snake trees of r07, after which each leaf that spans more than 150 um is split by halving, and every part
  but the first gets a copy of the leaf buffer on the same branch, so that the number of levels stays.

=============================================  ============  ============  ============  ============
Figure                                         r07 trees     A             B             C
=============================================  ============  ============  ============  ============
buffers below the gates and taps               1,089         3,083         not counted   2,420
balance target of the clk_core regions (ns)    4.067         4.345         5.286         4.153
clk_core insertion, every gate open (ns)       4.555         5.027         5.537         4.647
clk_core skew, every gate open (ns)            0.972         1.691         1.336         1.082
clk_col insertion, skew (ns)                   4.334, 2.058  4.524, 2.198  4.521, 1.564  4.371, 1.921
register clock pin slew, median / 90% (ns)     0.247, 0.449  not measured  not measured  0.180, 0.223
register clock pins over 0.4 ns                5,218         not measured  not measured  76
setup after the tree's repair, WNS (ns)        -0.678        -0.888        not read      -0.614
=============================================  ============  ============  ============  ============

Trial A evens out the leaves but not the levels above them, whose wires reach 1.2 mm at the top of a region, and
the skew inside each link region rose from 0.69 to 0.84 ns to 0.95 to 1.20 ns. The tree builder balances every
sink to the farthest and took 3 ns below each gate. Trial C keeps the latency of r07 within 0.1 ns, and one region
alone shows 0.49 to 0.90 ns of skew against 0.64 to 0.84 ns; the worst is still in the link regions. Setup TNS
after the tree's repair fell from -17.1 to -7.9 ns. The clock-tree stage (``flow/cts.tcl``) keeps trial C.

Routing
-------

=============================================  ==========================  ==========================
Figure                                         r07                         r09
=============================================  ==========================  ==========================
global route overflow                          0 (19 rounds)               0
setup after repair at global route (ns)        -1.313, TNS -59.9           -1.228, TNS -33.0
hold after repair at global route, ss / ff     +0.051 / +0.013             +0.048 / -0.010
detailed route                                 25 rounds, 1 h 36 min       17 rounds, 2 h 21 min
                                                                           (beside other runs, at the
                                                                           lowest priority)
signal wire                                    7,311,365 um                7,299,733 um
antenna nets after detailed routing            217                         235
=============================================  ==========================  ==========================

The final stage on the detailed route, before its antenna rounds, gave setup -0.816 ns (TNS -11.59 ns) at
ss_100C_1v60 and hold -0.064 ns at ss and -0.055 ns at ff, against -0.964 ns (TNS -20.47 ns), -0.095 ns and
-0.034 ns on r07's final database.

The route stage's first antenna round then stopped global routing with GRT-0183 (heap underflow) on
``link7_clock_root_net_tree_net_1_23``, a net with a non-default rule, as the repair stage of run r08 had, and
make deleted the database on the error. The figures above come from a copy of the detailed route taken before the
round. The route stage now takes the non-default rules off before antenna repair, saves the block after each
round, and keeps the last saved block when a round stops.

Sign-off on the copy
--------------------

``signoff run --only slack,clocks,electrical,antenna,parasitics`` on the final stage's database of that copy, with
a configuration whose ``[files]`` name it, compared with the whole run on r07's final database:

=============================================  ==========================  ==========================
Check                                          r07                         r09 (no antenna repair)
=============================================  ==========================  ==========================
clock slew at tt_025C_1v80, pins over 150 ps   8,644 of 16,825, worst      658 of 16,825, worst
                                               776.5 ps                    575.8 ps
port skew, clk_core at ss (limit 0.5 ns)       0.538 ns, 9 of 80           0.631 ns, 1 of 80
port skew, clk_col at ss (limit 0.75 ns)       1.489 ns, 18 of 359         1.535 ns, 18 of 359
setup, func at ss_100C_1v60                    -0.964 ns, 44 endpoints     -0.816 ns, 39 endpoints
hold, worst corner                             -0.065 ns at tt, 10         -0.109 ns at tt, 32
                                               endpoints                   endpoints
removal                                        -0.095 ns at ss, 6          met
output hold in shift                           met                         -0.055 ns at tt, 2 ports
slew and capacitance misses at ss              441 and 70                  347 and 67
antenna nets                                   217                         235
parasitics                                     5 nets partial              pass
=============================================  ==========================  ==========================

Where the remaining clock slew misses lie (the worst at ``g_link[6].u_pipe.credits[1]``) was not examined. Hold
got worse on the link 6 pipe to merger buffer paths, which no stage repairs after routing.
