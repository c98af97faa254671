================================================
Run r24: Release Run from a Clean Checkout
================================================

Run r24 is the release run of version 1.0. It cloned commit ``dbcaded`` into a new folder and ran ``make signoff``
there with an empty home folder: the whole flow from synthesis to the final database and hand-off views, the
sign-off command, and the project's scripts. Six threads throughout, as ``flow/settings.tcl`` pins them.

Commit ``dbcaded`` changed three things against run r23 (commit ``de566dc``):

=================================  ============================================  ===================================
Change                             Reason (run r23)                              Outcome (run r24)
=================================  ============================================  ===================================
clk_ahb leaves ``clkbuf_16``       20 register clock pins at up to 153.4 ps at   sign-off ``clocks`` passes: no
(``flow/cts.tcl``)                 tt_025C_1v80 against 150 ps, all on one       clock pin over 150 ps, port skew
                                   ``clkbuf_8`` leaf of 20 sinks                 met in both modes
route stage antenna rounds: up to  one net left at 486.54 against 400 after      worse: 3 nets after the second
five, at margins of 10%, 10%,      three rounds at 10%                           round stayed through the third,
20%, 30% and 40%                                                                 and the wider rounds left 5 and
(``flow/route_antennas.tcl``)                                                    then 7 (below)
project scripts beside the         one after the other after sign-off, about     they ran beside it and ended
sign-off command (``Makefile``)    an hour                                       before its DRC did
=================================  ============================================  ===================================

Stage times
-----------

Synthesis 47 s, floorplan 9 s, power grid 15 s, scan 8 s, global placement 352 s, placement 580 s, legal repair
48 s, clock trees 332 s, their repair 168 s, shift hold 46 s; global route 3,580 s, antennas 87 s, the repair
session 961 s, shift and functional hold 79 s and 68 s; route stage 5,499 s; final stage 163 s, GDS 20 s, views
and SDC 236 s. The flow took 3 h 25 min from the clean checkout to the last view, and the sign-off command
about 53 minutes after it, its DRC the longest part (3,180 s); the whole ``make signoff`` took 4 h 18 min
(15,471 s), against the three hours that the closure
work aims at. The route stage's five antenna rounds took 70 minutes of its 92.

Clock tree stage
----------------

``scripts/clock_report.tcl`` on r24's clock tree database, on placement parasitics, repeats r17's figures: clk_core
insertion 3.461 ns, skew 0.682 ns, every region's mean within 3.20 ns +- 0.25 ns. clk_col reads 3.115 ns against
3.0 ns there (2.736 ns on the routed block).

Global route
------------

=======================================================  ======================  ======================
Figure, ss_100C_1v60, func, global route parasitics       r23                     r24
=======================================================  ======================  ======================
before repair                                            -4.226 ns               -4.084 ns, TNS -348.8 ns
after the first session's setup repair                   -1.702 ns               -1.674 ns, TNS -48.2 ns
after the full route that follows the diodes             -3.711 ns               -0.951 ns
after setup repair on the new routes                     -2.124 ns               -0.168 ns
hold after the two hold sessions (func / shift)          +0.100 / +0.099 ns      +0.100 / +0.100 ns
slew misses at the stage's end                           2                       7 pins on 3 nets
=======================================================  ======================  ======================

The first global route ran 25 rounds of overflow repair (r23: 41). The stage's closing report lists seven slew
misses, the worst ``_66625_/C`` at 2.79 ns: one net carrying antenna diodes and a ``rebuffer`` cell that setup
repair inserted after the last electrical repair, and ``rebuffer21569``, whose output load reaches 219 fF in
sign-off. Electrical repair does not run after setup repair in that session, so what setup repair leaves stands.

Route stage antenna rounds
--------------------------

=====  ======  ===========  ======  ==========  ========
Round  Margin  Nets before  Diodes  Nets after  Time
=====  ======  ===========  ======  ==========  ========
1      10%     607          1,990   31          15.6 min
2      10%     31           61      3           10.5 min
3      20%     3            212     3           13.3 min
4      30%     3            279     5           14.5 min
5      40%     5            625     7           16.4 min
=====  ======  ===========  ======  ==========  ========

Each round's route ended with no marker. The three nets left after round 2 took no repair from more diodes: the
wider margin put diodes on the nets near their limits instead, and the reroutes after them broke the rule on new
nets. Wider margins are therefore no remedy; a net that diodes cannot repair needs a shorter wire or a buffer.
Sign-off's ``antenna`` check finds 7 nets, the worst ``net12176`` on met3 at ``_66681_/C`` with a ratio of 1,252.04
against 400.

Sign-off
--------

Figures are sign-off's on the final database unless a script is named.

=========================================  =====================================  =====================================
Check                                      r23 (``de566dc``)                      r24 (``dbcaded``)
=========================================  =====================================  =====================================
slack, every corner, both modes            met, worst setup +0.219 ns             met, worst setup +0.218 ns; hold +0.049 ns at ff
electrical                                 1 slew miss (3.962 ns)                 12 slew pins at ss, worst
                                                                                  ``_66625_/C`` 2.676 ns against 1.5 ns;
                                                                                  2 capacitance pins, ``rebuffer21569/X``
                                                                                  219.3 fF against 198.7 fF and
                                                                                  ``g_link[4].u_bank.u_sram/dout1[24]``
                                                                                  30.82 fF against 27.56 fF
antenna                                    1 net (486.54 against 400)             7 nets (worst 1,252.04 against 400)
clocks: clock slew at tt_025C_1v80         20 pins, worst 153.4 ps                met
clocks: port skew                          met                                    met
routing, LVS                               pass                                   pass
DRC                                        pass                                   pass
IR drop (VPWR, VGND)                       1.24%, 1.25%                           1.24% (19.9 mV), 1.25% (20.0 mV)
power                                      87.65 mW                               87.60 mW
bench, coverage, mutants, equiv            pass                                   pass
clk_core insertion, every gate open        3.629 ns                               3.385 ns (met)
clk_core skew, every gate open             1.314 ns                               1.066 ns
clk_core, one region open alone            3.613 to 3.629 ns, skew 1.116 to       3.330 to 3.385 ns (met), skew 0.841
                                           1.299 ns                               to 1.012 ns
clk_core region means                      2.596 to 3.216 ns, 4 of 12 in band     2.603 to 3.036 ns, 3 of 12 in band
                                                                                  (link 2, link 3, engine)
clk_col insertion, skew                    2.711 ns, 0.546 ns                     2.736 ns, 0.565 ns (met)
wake-up (``scripts/wake_up.sh``)           not measured (r12: 3.93 to 4.01        0.94 to 1.15 core cycles (met);
                                           cycles)                                enable slack +3.843 ns or more
idle power (``scripts/idle_power.sh``)     not measured (r12: 13.46%)             17.69% (11.63 mW of 65.75 mW),
                                                                                  against 15%
scan shift, reset (project scripts)        pass                                   pass: 8 chains of 500 bits; no
                                                                                  unknown control output
=========================================  =====================================  =====================================

The verdict of the run was ``SIGNOFF FAIL`` (26 checks passed; failed: ``clocks``; open: ``antenna``,
``electrical``). ``clocks`` failed only on its pending row, under which nothing now fails; the row is removed.
``record`` passed with the main figures of ``runs/signoff.csv``. ``make signoff`` exited non-zero, as it must
with sign-off not passed and with the clock report and idle power missing their targets.

Idle power
----------

Idle power is 11.63 mW against 65.75 mW with the workload, 17.69% against the 15% limit (r12, with the repeater
chains and the empty-flag wake: 8.03 mW, 13.46%). In the idle window the clock group takes 7.75 mW, 66% of the
idle total: the equal-path trunk's inverters and every gate's clock pin run whether or not a region is open. The
sequential group takes 3.57 mW. The trunk has 212 nets against the repeater chains' few, so it was bought with
idle power; how much of the clock group each level of the trunk takes is not yet measured.

Why clk_core misses on the routed block
---------------------------------------

The tree stage balances the trunk on wire parasitics estimated from placement, and on that estimate the trunk meets
its targets (above). On the routed block the regions move apart. ``scripts/trunk_parasitics.tcl`` reads a routed
database once with the placement estimate and once with its extracted SPEF, and ``scripts/trunk_compare.py`` sets
the two side by side. Each was seen to stop on a bad input: the Tcl script on an unknown ``TRUNK_MODE``, the
comparison on a log without its sections. On r24's final database at ss_100C_1v60 they gave:

============  ==================  =========================  =========================  ========
Trunk nets    Half-perimeter um   Estimate, fF per um        Extraction, fF per um      Ratio
============  ==================  =========================  =========================  ========
first         3,304               0.228                      0.138                      0.61
second        5,314               0.212                      0.139                      0.65
upper         5,032               0.227                      0.166                      0.73
up            1,870               0.186                      0.151                      0.81
pipe          3,144               0.226                      0.174                      0.77
lower         4,284               0.228                      0.279                      1.22
row           17,874              0.223                      0.214                      0.96
engine        9,043               0.222                      0.215                      0.97
walk          1,819               0.207                      0.151                      0.73
member        1,853               0.217                      0.162                      0.75
clk_col       19,029              0.244                      0.181                      0.74
============  ==================  =========================  =========================  ========

Two causes stand out:

- The long straight runs of the upper levels carry 0.61 to 0.81 of the estimated wire capacitance, and clk_col's
  trunk 0.74. They run on met3 and met4 with double spacing, and the estimate prices them at the kit's per-um
  figures. Regions fed mainly through them come out early: link 7's gates by up to 0.57 ns.
- The vertical branches down the bank channels (``core_lower_*``) and some row nets below them carry more than the
  estimate: ``core_lower_4`` 270.6 fF against 141.9 fF (1.91), ``core_lower_3`` 1.48, ``core_row_3_1`` 1.30. Their
  routes are longer than the nets: on r24's final DEF, ``core_lower_4_net`` has 1,341 um of wire over a
  half-perimeter of 623 um, ``core_lower_3_net`` 925 um over 579 um and ``core_row_3_1_net`` 853 um over 589 um,
  while ``core_first_left_net`` runs straight (1,675 um). In run r23 the detour lay on ``core_lower_3_net`` (1,534 um),
  and its global route congestion report put vertical overflow at the mouth of bank 3's channel (x = 2,532 to 2,553
  um, y = 538 to 573 um). Regions fed through these branches keep their estimated latency or come out later.

The gates' clock arrivals therefore spread from 1.391 to 2.331 ns on extraction, against 1.800 to 2.461 ns on the
estimate. The next attempt has two parts, both taken from this comparison: the trunk's vertical branches get their
tracks before the signal nets do, so that they run straight, and the tree stage prices trunk wires at the extracted
capacitance per um of their straight runs, so that its balance holds on the routed block.

Findings
--------

- The clk_ahb change closes the clock slew target.
- Insertion now meets its limit on the routed block, but skew, each region alone and the region means do not; the
  cause is the difference between the tree stage's wire estimate and the routed trunk (above).
- Wider antenna margins in later rounds make the antenna count worse. Next: keep 10% in every round, and give the
  nets that diodes cannot repair a buffer in the final ECO stage.
- Setup repair at the end of the global route repair session leaves slew and capacitance misses on its own cells.
  Next: one more electrical repair after it, before the session's closing route.
- The read data buffer of bank 4's ``dout1[24]`` no longer keeps its net within the SRAM pin's limit; cause not yet
  found.
- Idle power misses with the equal-path trunk.
