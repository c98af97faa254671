================================================================
Runs r28 and r29: Clean Rebuild and Idle Power at the Tree Stage
================================================================

Run r28: clean rebuild on a new machine
---------------------------------------

Run r28 cloned commit ``779d058`` into a new folder on a new machine and ran ``make signoff`` there with an empty
home folder. Six threads in every stage but detailed routing, as ``flow/settings.tcl`` pins them. The machine
proved about 2.3 times slower per stage than the one of run r24, so the run could not reach sign-off in the time
available and was stopped in the route stage's antenna rounds.

Its stage times in seconds are listed below, against run r24's.

=======================  ======  ======
Stage                    r24     r28
=======================  ======  ======
synthesis                47      89
global placement         352     865
placement                580     1,396
clock trees              332     757
their repair             168     395
global route             3,580   6,785
global route repair      961     1,951
=======================  ======  ======

The global route stage repeated run r24's figures exactly, so the flow is repeatable from a clean checkout at a
fixed thread count:

::

    slow   ss_100C_1v60   setup wns    -4.084 ns  tns    -348.807 ns  hold wns    -0.018 ns
    global route: setup wns -0.951 ns after the full route, -0.168 ns after its repair
    func hold wns before repair -0.005 ns, after 0.100 ns; setup wns -0.169 ns
    shift hold wns before repair -0.013 ns, after 0.100 ns

The detailed route ended in 39 minutes, and its first antenna check found 607 nets, as in runs r24 and r27.

Idle power at the tree stage
----------------------------

``scripts/idle_power.sh`` was run on r28's clock tree database (``POWER_DB=build/boerne_hpu/9_cts.odb``, wire
parasitics estimated from placement):

::

    FIGURE full_cell_power_mw                       65.1249
    FIGURE idle_cell_power_mw                       12.0581
    FIGURE idle_power_pct                             18.52  max    15.00      FAIL

The idle window's power was then grouped by cell and register name from ``report_power -instances`` on the same
activity. That grouping was a one-off analysis and is not a script of the project. The table below gives the
groups of the idle window, at ss_100C_1v60.

=================================================  =======  =========
Group                                              Cells    Idle (mW)
=================================================  =======  =========
clk_core and clk_col trunk inverters               220      4.84
always-on registers, clocked in every cycle        about    3.17
                                                   1,770
always-on leaves (``clkbuf_16``)                   130      2.19
gates with the enable tied high                    50       0.50
closed gates                                       570      0.68
leakage and the rest                                        0.84
=================================================  =======  =========

The limit is 9.77 mW at this stage, so 2.29 mW must go. The trunk is the plan's equal-path structure and is not
the place to cut. The always-on registers and their leaves take 5.4 mW, and most of those registers hold their
value while the block is idle. The largest such groups are the event counters and control registers (288 counter
flops, 0.87 mW, and 76 configuration flops), each link's local copy of the ToT threshold (80 flops, 0.23 mW), the
link quiet counts (64 flops, 0.18 mW), and the core side of the AHB bridge's data registers (about 70 flops).

Run r29: registers region
-------------------------

Commit ``124029f`` moves the control registers and the event counters behind a gate of their own, the registers
region of the trunk plan. Its enable is a register write, the flush command pulse, a counted event, or a flag that
holds while the core reset holds. The first version without that flag failed 11 of 17 bench runs, because the
gated registers took no reset in simulation where the reset is low from the start. With the flag, sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` checks pass on it (27 of 30 and 18 of 20 mutants caught). The
flag itself is a new survivor: inverted, it stops the clock during the reset and keeps it running afterwards, which
costs power and changes no output that the bench reads. Sign-off's ``gatesim`` passed 12 of its 13 items on the
trial's synthesis netlist; the last item needs the final database, which the trial does not build.

The change is estimated to take about 1.4 mW from the idle window (364 flops and their share of the always-on
leaves), which alone would leave about 16% at the tree stage. Run r29 built commit ``124029f`` from a clean
checkout to the clock tree stage (tree 516 s, its repair 359 s). The tree stage built 287 clk_core gates over the 12
planned gates and the ungated sinks. ``scripts/clock_report.tcl`` on both tree databases gave the figures below,
on placement parasitics.

=====================================  ======================  ======================
Figure, ss_100C_1v60                   r28 (``779d058``)       r29 (``124029f``)
=====================================  ======================  ======================
clk_core insertion, skew               3.461 ns, 0.683 ns      3.417 ns, 0.568 ns
clk_core region means                  3.109 to 3.262 ns, all  3.051 to 3.220 ns, all
                                       in the band             in the band
registers region mean                  none                    3.051 ns
clk_col insertion                      3.115 ns (missed)       3.183 ns (missed)
clk_col skew                           0.554 ns                0.680 ns (missed)
=====================================  ======================  ======================

::

    FIGURE clk_core_registers_mean_ns               3.051  within 3.20+-0.25 pass
    FIGURE clk_col_insertion_ns                     3.183  max    3.00       FAIL
    FIGURE clk_col_skew_ns                          0.680  max    0.60       FAIL

The new region meets every clk_core target. clk_col does not pass through the new gate; its skew moved with the new
placement. Run r24, whose tree stage equals r28's, read 0.565 ns on its routed block. Its tree
stage figure is watched in the next run. Idle power was not measured on r29's database, because the gate-level
activity build and runs take about an hour on this machine and did not fit in the time left. The link threshold
copies and the bridge's data registers are the next candidates if the measured saving falls short.
