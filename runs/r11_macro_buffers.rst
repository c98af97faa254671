==============================================================
Run r11: Macro Output Buffers, Hold Margin, Trunk Rule Kept
==============================================================

Run r11 rebuilt the block from the committed files on a new machine, from synthesis to the detailed route, with the
RTL of commit ``4c1b33b`` and the flow of commits ``82e3bd3``, ``508771e`` and ``b9879c1``. Synthesis, floorplan,
power grid, scan, placement and the clock trees are those of r10's flow; the changes answer misses that sign-off
found on r10's detailed route.

Changes
-------

- Global route stage: each macro output whose net is over 80% of the SRAM views' 27.56 fF limit on the placement's
  estimate gets a ``buf_4`` beside its pin before global routing (r10: 10 read data pins of port 1 at up to
  76.5 fF). The first attempt inserted the buffers after global routing, where ``insert_buffer`` stopped with a
  floating point exception in the legalizer (``dpl::Opendp::pointOffMacro``); the stage was run again with the
  buffers ahead of the routes.
- Hold repair on the global routes keeps 0.15 ns in both modes, in the stage and in the two hold sessions (r10's
  detailed route lost up to 0.12 ns on two scan paths repaired to +0.10 ns).
- Useful skew reads the room that a register's own paths leave as the least slack over every path group, not the
  first group returned.
- Route stage: the clock nets' non-default rules and ``dont_touch`` are taken off for ``repair_antennas`` alone and
  put back before detailed routing (r10's round rerouted a trunk tap net with the default spacing and left 10 met2
  spacing markers); one antenna round.

Stage times on this machine, six threads up to the global route stage and fourteen in the route stage: synthesis
65 s, global placement 581 s, placement 1,076 s, legal repair 73 s, clock trees 16 s, balance and repair 852 s,
shift hold 104 s, global route 2,827 s, shift and functional hold sessions 185 s and 201 s.

Clock tree stage
----------------

The clock tree stage gave the same figures as r10's, to the last digit: setup -0.223 ns (TNS -1.29 ns) after its
repair, 49 leaves given useful skew, 60 clk_col port registers delayed (mean 4.033 ns before and 4.126 ns after),
1,373 leaf buffer copies. The corrected room of useful skew changed no leaf, since each register's paths fall into
one path group.

Global route stage
------------------

=============================================  ==========================  ==========================
Figure                                         r10                         r11
=============================================  ==========================  ==========================
macro outputs buffered before routing          none                        64
setup before repair                            -4.062 ns, TNS -425.2 ns    -4.336 ns, TNS -472.7 ns
setup after repair                             -0.623 ns, TNS -12.6 ns     -0.550 ns, TNS -7.53 ns
hold after the sessions, func / shift          +0.100 / +0.100 ns          +0.122 / +0.122 ns
capacitance misses after repair                12 (SRAM dout1 pins)        11 (SRAM dout1 pins)
antenna nets before and after repair           1,367, 22                   1,380, 17
=============================================  ==========================  ==========================

The macro output buffers did not clear the capacitance misses. The global routes of nets that leave an SRAM's upper
edge run along the row of routing cells that straddles that edge and come back one row higher. On the member store's
``dout1[31]`` the new buffer stands 15 um above the pin, yet repair put a second buffer 36 um to the side between
them, since the global route from the pin was long. The bank nets that still miss had stayed under 80% of the limit
on the placement's estimate and got no buffer: the net of ``g_link[1].u_bank.u_sram/dout1[16]`` has 780 um of guides
for a repair buffer 34 um across and 13 um up, and 0.15 pF on the global routes. The cause is routing capacity along
the macros' upper edges, where the 32 read data pins of port 1 leave each bank; a buffer at the pin does not reach
it.

Hold repair in the functional session found 16 endpoints at -1.048 ns at ss_100C_1v60 and ended at +0.122 ns
without a buffer; the shift session found 55 endpoints at -0.127 ns and inserted one buffer. Both stopped short of
the 0.15 ns margin (RSZ-0064).

Global routing ended without overflow, and the utilization after repair is 52% (3,750,288 um2 of instances).

Detailed route
--------------

Detailed routing ended with no violations after 33 rounds (rounds 0 to 32) in 3 h 27 min on fourteen threads, with
7,279,007 um of signal wire and 713,705 vias (r10: 27 rounds, 94 minutes, 7,306,483 um). Its rounds left these
violation counts:

=====  ==========  ==========    ========  ==========  ============
Round  Violations  Minutes       Round     Violations  Minutes
=====  ==========  ==========    ========  ==========  ============
0      104,763     13.7          10        645         13.8
1      75,004      15.5          11        444         10.9
2      69,613      16.4          12        328         8.7
3      22,061      22.2          13        223         6.5
4      9,073       9.9           14        168         7.0
5      5,110       7.8           15        143         7.7
6      3,063       5.9           16        119         10.3
7      2,273       5.3           17        213         6.6
8      1,846       9.2           18        143         6.9
9      1,447       10.5          19 to 32  78 to 0     under 5 each
=====  ==========  ==========    ========  ==========  ============

The first seventeen rounds took 5 to 22 minutes each, with twelve of the fourteen threads busy throughout. The
router's report after round 15 placed the remaining violations (84 shorts, 58 metal spacing, 1 cut spacing): all 143
lay at x = 2,900 to 3,500 um and y = 0 to 600 um, around the merger in the middle of the lower band, and the nets
with the most markers were ``u_merger.g_row[0].g_column[6].bit_equal[12]`` (18), a buffer head's
``head_time_inverse[12]`` (16) and ``u_merger.g_row[2].g_column[7].bit_less[6]`` (15). The block was saved before
the antenna round, copied, and the route stage was then stopped in its antenna round, so that sign-off could run on
the copy within the time left; the changed antenna round is not yet tried, and ``make`` has no final database of
r11.

On the global routes, standard cells cover 0.19 to 0.50 of each 200 um square of the lower band where the markers
lie, and 0.48 to 0.56 at x = 2,400 to 2,800 um and y = 0 to 400 um, which has none; the band holds 0.03 to 0.10 in
the squares at x = 2,000, 4,000 and 5,000 um, y = 200 um. The global routes' demand does not tell the markers' place
either: counted in routing cells of their guides, each 200 um square from x = 2,400 to 3,400 um and y = 0 to 400 um
holds 10,400 to 16,700 on met1 and 5,900 to 10,500 on met2, alike on both sides of x = 2,900 um. The cause is not
found; the merger's pin access and the router's markers need reading against its cells before the next detailed
route.

Sign-off on the detailed route
------------------------------

As for r10, a copy of the detailed route taken before the antenna round went through the final stage, and
``signoff run --only slack,clocks,electrical,parasitics,antenna,routing`` ran on it with a configuration whose
``[files]`` name the copy. The project's clock report and the scan shift simulation ran on the same final stage.
The kit's DRC and LVS decks, power and drop were not run on r11.

=============================================  ==========================  ==========================
Check                                          r10 (no antenna repair)     r11 (no antenna repair)
=============================================  ==========================  ==========================
setup, func at ss_100C_1v60                    -0.453 ns, 7 endpoints,     -0.261 ns, 8 endpoints,
                                               TNS -1.108 ns               TNS -0.939 ns
hold, removal, output hold                     -0.021 ns at tt, 2          met at every corner in
                                               endpoints                   both modes
slew and capacitance misses at ss              1 and 10                    0 and 6
antenna nets                                   224                         215
parasitics, routing                            pass                        pass
clk_core insertion, skew, every gate open      4.965 ns, 1.559 ns          4.980 ns, 1.588 ns
region means of clk_core                       3.709 to 4.303 ns           3.692 to 4.352 ns
clk_col insertion, skew                        4.375 ns, 2.167 ns          4.373 ns, 2.157 ns
clock slew at tt_025C_1v80, pins over 150 ps   407, worst 206.3 ps         388, worst 203.9 ps
port skew, func, ss (clk_core, clk_col)        0.474 ns, 0.386 ns: pass    0.689 ns on 1 register,
                                                                           clk_col pass
port skew, shift, ss, clk_col (limit 1.5 ns)   1.643 ns, 25 of 535         1.630 ns, 22 of 535
scan shift, 8 chains                           pass                        pass
=============================================  ==========================  ==========================

The worst setup path runs from a merger buffer head (``u_merger.g_buffer[5].u_buffer.head_time[6]``) to the
engine's hit register (``engine_hit[0]``), as on r10. The six capacitance misses are SRAM read data pins of port 1
at every corner, the worst ``g_link[1].u_bank.u_sram/dout1[16]`` at 108.4 fF against 27.56 fF at ss_100C_1v60,
the net whose global route guides run 780 um for a buffer 34 um across and 13 um up. The worst antenna ratio is on an SRAM chip-select pin,
whose gate area is the 0.06 um2 that the run-time LEF gives every macro input. The routing check's only failure was
the pending row for r10's spacing markers, which is removed.

One port register of clk_core, ``g_link[3].u_pipe.output_hit[41]``, now stands 0.689 ns after its clock's mean of
4.054 ns against 0.5 ns, where r10 met port skew in func.

