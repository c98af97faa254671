==================================================
Runs r25 to r27: Clock Trims and Antenna Rounds
==================================================

Runs r25 to r27 started from run r24's stage databases, which their content stamps left valid, and none of them
reached sign-off. Their figures were read from the stage reports while the runs went on. The machine was replaced
before run r27 ended, so its logs and databases were lost and no report excerpt of these runs survives. Run r28
repeats the flow from a clean checkout.

Run r25: electrical repair after setup repair
---------------------------------------------

Run r24 left 12 slew pins and 2 capacitance pins at sign-off, all on cells that the global route stage's setup repair
had put in after its last electrical repair. Commit ``d56fd67`` added an electrical repair after that setup repair.
It made timing far worse, and commit ``77447f5`` took it out again.

The table below gives the global route stage's figures at ss_100C_1v60 on global route parasitics.

===================================  ======================  ======================
Figure                               r24 (``dbcaded``)       r25 (``d56fd67``)
===================================  ======================  ======================
setup after setup repair             -0.168 ns               -0.168 ns
setup after the electrical repair    not run                 -2.853 ns, TNS -7.507 ns
buffers                              none added              38 buffers on 14 nets
===================================  ======================  ======================

The setup repair had removed 51 buffers, and the electrical repair then buffered 14 nets again on paths that setup
repair had just closed. The run was stopped in the route stage. The slew and capacitance misses are left to the
ECO stage on the routed block, which sizes in place first.

Run r26: clock trims on run r24's routed block
----------------------------------------------

The routed trunk departs from the placement estimate by branch, so a trim can only be chosen on extracted
parasitics. Commit ``fc86ad9`` added ``flow/clock_trim.tcl`` to the ECO stage, and run r26 ran that stage on
run r24's routed block with commits ``fc86ad9`` to ``9d1bd8a``.

The table below gives the trim step's own figures on extracted parasitics at ss_100C_1v60 with the 5% derates.

=================================  ==================  ======================
Figure, clk_core, every gate open  r24 routed block    after the trims
=================================  ==================  ======================
skew                               1.066 ns            0.575 ns
region means                       2.603 to 3.036 ns   2.980 to 3.124 ns
trim cells                         none                147
setup                              not read            +0.236 ns
hold at ff_n40C_1v95               +0.042 ns           +0.014 ns
=================================  ==================  ======================

The first version of the trim step, which aimed every gate at one arrival, placed 125 cells and left 0.706 ns of
skew. Three attempts of the stage stopped before routing ended, each on a fault in the new stage. The first
stopped at the name check ahead of ``remove_buffers``, the second at DRT-1231 (a pin without an access point), and
the third at the supply check, because ``dont_touch`` on the trim cells kept ``global_connect`` from their supply
pins (588 pins). Commits ``aa77dd6`` and ``9d1bd8a`` fixed the last two. The fourth attempt was still routing when
the machine was replaced, so its routed figures were never read.

Run r27: antenna rounds at 10%
------------------------------

Run r24's wider antenna margins put diodes on nets near their limits and broke the rule on new ones. Commit
``d56fd67`` holds every route stage round at a margin of 10%, and run r27 (``make signoff`` at commit ``9d1bd8a``)
took it through the route stage from run r24's global route database.

The table below gives the route stage's antenna rounds.

=====  ======  ===========  ==========
Round  Margin  Nets before  Nets after
=====  ======  ===========  ==========
1      10%     607          31
2      10%     31           3
3      10%     3            1
4      10%     1            0
=====  ======  ===========  ==========

The route stage took 4,849 s and ended with no marker and no antenna net. Its ECO stage began with 12 slew or
capacitance misses and no antenna net. The trim step read clk_core skew 1.112 ns before and 0.569 ns after, with
151 trim cells, and 260 nets were routed again. That route left 7 new antenna nets, and the run was lost in the
ECO's first antenna round. Sign-off was not reached.
