============================
Boerne-HPU Integration Notes
============================

Boerne-HPU is one flat sky130hd block with ten SRAM macros, 6,607.44 um wide and 1,120.64 um tall. The pixel matrix
meets its upper edge with eight links and the forwarded column clock. The data-transmission block and the fabric
meet its lower edge at the record port and the AHB-Lite port. Signals are routed on met1 to met4 inside the block.
The supplies are offered on met4, and the block's met5 carries only the power straps that continue the chip's
straps across it.

The block is not signed off. Every measured figure in these notes is marked with the run that produced it: run r24,
the release run of version 1.0, made by one ``make signoff`` from a clean checkout of commit ``dbcaded``, unless
another run is named. Section 10 lists the misses that remain. The function
behind the ports is given in the Boerne-HPU Block Specification, and the ports and registers in the Boerne-HPU
Interface Specification.


1 Outline and Layers
====================

The outline and the layers that the chip sees are listed below. Coordinates count from the lower left corner of
the outline.

==================  ===============================================================================
Item                Value
==================  ===============================================================================
Outline             6,607.44 um x 1,120.64 um
Core                x = 10.12 to 6,597.32 um, y = 10.88 to 1,109.76 um
Obstructions        nwell, pwell, li1 and met1 to met4 from x = 10.12 to 6,597.32 um, full height;
                    met5 on the block's power straps only
Signal pins         580, on met2, 0.28 um x 2.0 um, at the upper and lower edges
Supply pins         ``VPWR`` and ``VGND`` on the met4 stripes
Supplies            one domain, 1.8 V nominal; the SRAMs' ``vccd1`` and ``vssd1`` are joined to
                    ``VPWR`` and ``VGND`` inside the block
==================  ===============================================================================


2 Pins
======

The upper edge carries the links in the matrix's column order, with link k over its own eighth of the width, and
``clk_col`` at the middle. The lower edge carries ``clk_core`` at the middle with the record port around it,
``clk_ahb`` and the AHB-Lite port to its right, and the test and reset pins to its left. Pins of one link are about
12.35 um apart, and pins on the lower edge 4.6 um apart.

The table below gives each interface's pins by edge, with the centres of its outermost pins. It is generated from
the abstract of run r24 by ``scripts/pin_table.py`` and is generated again whenever the pins move.

=============  ===============================================================  =====  =====  =====  ==================
Interface      Pins                                                             Count  Edge   Layer  Position (um)
=============  ===============================================================  =====  =====  =====  ==================
link 0         ``link_data[47:0]``, ``link_stall[0]``, ``link_valid[0]``        50     upper  met2   112.93 to 718.29
link 1         ``link_data[95:48]``, ``link_stall[1]``, ``link_valid[1]``       50     upper  met2   936.33 to 1541.69
link 2         ``link_data[143:96]``, ``link_stall[2]``, ``link_valid[2]``      50     upper  met2   1759.73 to 2365.09
link 3         ``link_data[191:144]``, ``link_stall[3]``, ``link_valid[3]``     50     upper  met2   2583.13 to 3188.49
clk_col        ``clk_col``                                                      1      upper  met2   3303.95
link 4         ``link_data[239:192]``, ``link_stall[4]``, ``link_valid[4]``     50     upper  met2   3406.53 to 4011.89
link 5         ``link_data[287:240]``, ``link_stall[5]``, ``link_valid[5]``     50     upper  met2   4229.93 to 4835.29
link 6         ``link_data[335:288]``, ``link_stall[6]``, ``link_valid[6]``     50     upper  met2   5053.33 to 5658.69
link 7         ``link_data[383:336]``, ``link_stall[7]``, ``link_valid[7]``     50     upper  met2   5876.73 to 6482.09
resets         ``rst_ahb_n``, ``rst_col_n``, ``rst_core_n``                     3      lower  met2   3041.75 to 3050.95
test           ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``test_mode``  18     lower  met2   3055.55 to 3133.29
record port    ``rec_data[63:0]``, ``rec_ready``, ``rec_valid``                 66     lower  met2   3152.15 to 3464.49
clk_core       ``clk_core``                                                     1      lower  met2   3303.95
clk_ahb        ``clk_ahb``                                                      1      lower  met2   3473.69
AHB-Lite port  ``ahb_haddr[15:0]``, ``ahb_hrdata[31:0]``, ``ahb_hready``,       90     lower  met2   3482.89 to 3892.29
               ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hsel``,
               ``ahb_hsize[2:0]``, ``ahb_htrans[1:0]``, ``ahb_hwdata[31:0]``,
               ``ahb_hwrite``
=============  ===============================================================  =====  =====  =====  ==================


3 Clocks
========

3.1 Clock Pins and Trunks
-------------------------

The three clocks are asynchronous to each other. Their pins and trunks are listed below. The trunk plan is given in
the Boerne-HPU Block Specification, section 9.3, and each pin is assumed driven by a ``sky130_fd_sc_hd__clkbuf_8``.

========  ==========  ==========  ======  ================================================================
Clock     Pin         Functional  Shift   Trunk
========  ==========  ==========  ======  ================================================================
clk_core  lower edge  75 MHz      20 MHz  equal-path inverter trunk of six stages: root at the pin, first
                                          points at W/4 and 3W/4, second points at the odd bank channels,
                                          a branch of equal stages into the engine; gates and their clones
                                          at the taps, one leaf below every gate. Planned mean latency of
                                          every region 3.20 ns at ss, within 0.25 ns.
clk_col   upper edge  40 MHz      20 MHz  equal-path inverter trunk of four stages along the upper band;
                                          the last inverter of each link drives up to twelve of its word
                                          and capture gates. Insertion limit 3.0 ns at ss.
clk_ahb   lower edge  50 MHz      20 MHz  local tree beside the AHB-Lite pins, not gated.
========  ==========  ==========  ======  ================================================================

The clock tree stage balances these trunks on wire parasitics estimated from placement, where every region's mean
lies within the plan. On the routed block nine of the twelve regions come out below the plan's band (section 3.2),
and clk_core skew misses its limit (section 10).

3.2 Measured Latency
--------------------

The clk_core latency of each region is given below, as the project's clock report measured it on the final
database of run r24 at ss_100C_1v60 with extracted parasitics. Latencies run from the clock pin to the clock pins of
registers and macros and include the 0.066 ns of the assumed pin driver to the first load. Link 2, link 3 and the
engine lie within the plan's 3.20 ns +- 0.25 ns; the other regions lie below it (section 10).

==========  ================================  =====  =========  ========  ========
Region      Gate                              Sinks  Mean (ns)  Min (ns)  Max (ns)
==========  ================================  =====  =========  ========  ========
link0       ``g_link_gate[0].u_gate.u_cell``  392    2.813      2.503     3.022
link1       ``g_link_gate[1].u_gate.u_cell``  392    2.898      2.441     3.020
link2       ``g_link_gate[2].u_gate.u_cell``  392    3.019      2.505     3.271
link3       ``g_link_gate[3].u_gate.u_cell``  392    3.036      2.624     3.332
link4       ``g_link_gate[4].u_gate.u_cell``  392    2.923      2.563     3.196
link5       ``g_link_gate[5].u_gate.u_cell``  392    2.773      2.458     2.932
link6       ``g_link_gate[6].u_gate.u_cell``  392    2.721      2.515     3.028
link7       ``g_link_gate[7].u_gate.u_cell``  392    2.735      2.382     2.823
engine      ``u_engine_gate.u_cell``          6387   2.987      2.669     3.385
member      ``u_member_gate.u_cell``          205    2.728      2.361     2.816
walk        ``u_walk_gate.u_cell``            93     2.603      2.318     2.827
always_on   none                              1024   2.888      2.489     3.330
==========  ================================  =====  =========  ========  ========

In run r24, clk_core reaches its 10,845 sinks between 2.318 and 3.385 ns, and clk_col reaches its 5,906 sinks
between 2.170 and 2.736 ns, by the same report. The clock report gives no mean for clk_col; its mean over the
registers is 2.360 ns, which is sign-off's mean clock arrival in the same run (section 3.3).


3.3 Mean Clock Arrival
----------------------

Port budgets count from the mean clock arrival over the block's registers (section 4). The arrivals that sign-off
measured in run r24 are listed below, midway between early and late arrival and with the pin driver included. The
chip balances its own launching and capturing registers against them.

========  ============  ============  ============
Clock     ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
========  ============  ============  ============
clk_core  2.795 ns      1.572 ns      1.053 ns
clk_col   2.360 ns      1.345 ns      0.909 ns
clk_ahb   0.623 ns      0.358 ns      0.242 ns
========  ============  ============  ============


4 Port Budgets
==============

The budgets below are the block's constraints, as the Boerne-HPU Interface Specification, section 2, gives them and
as the hand-off SDC of each mode holds them. An input delay is the time after the clock edge at which the chip's data
may change (minimum) and is valid (maximum) at the pin. An output delay bounds the chip's path from the pin to its
capturing register, setup included (maximum), and the hold that this path must cover (minimum). The links count from
the ``clk_col`` pin, because their clock is forwarded with the data. Every other budget counts from the mean clock
arrival of section 3.3.

========  =================================================  ========  ==============  ===============
Clock     Ports, functional mode                             Counted   Input delay     Output delay
                                                             from      min, max (ns)   min, max (ns)
========  =================================================  ========  ==============  ===============
clk_col   ``link_data``, ``link_valid``                      pin       1.0, 10.0
clk_col   ``link_stall``                                     pin                       0.0, 12.5
clk_core  ``rec_data``, ``rec_valid``                        mean                      0.0, 6.0
clk_core  ``rec_ready``                                      mean      0.0, 6.7
clk_ahb   ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,       mean      0.0, 10.0
          ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
          ``ahb_hready``
clk_ahb   ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``   mean                      0.0, 9.0
clk_core  ``rst_core_n``, ``test_mode``, ``scan_en``,        mean      0.0, 2.667      0.0, 2.667
          ``scan_in[3:0]``, ``scan_out[3:0]``
clk_col   ``rst_col_n``, ``scan_in[6:4]``,                   mean      0.0, 5.0        0.0, 5.0
          ``scan_out[6:4]``
clk_ahb   ``rst_ahb_n``, ``scan_in[7]``, ``scan_out[7]``     mean      0.0, 4.0        0.0, 4.0
========  =================================================  ========  ==============  ===============

In scan shift all three clocks run at 50 ns, and every port is budgeted at 10 ns each side on the clock of its
chain or interface, counted from the mean arrival. The budgets assume a ``sky130_fd_sc_hd__buf_4`` driving every
input and 20 fF on every output. Every output is driven from a flop.

The links are timed from the ``clk_col`` pin and not from the tree, so the forwarded clock and its data must reach
the block's pins within these budgets, whatever delay the chip's routing adds to either. Hold at the link inputs is
met inside the block at every corner for data that changes 1.0 ns after the edge at the pin (r24).


5 Power
=======

5.1 Grid
--------

The grid consists of met1 rails along the standard-cell rows, met4 stripes running up the core and met5 straps
running across it. Stripes and straps are 1.6 um wide at a pitch of 40 um, with ``VPWR`` and ``VGND`` alternating
every 20 um. The stripes stop at the SRAMs, whose rings are joined from the met5 straps.

The abstract offers ``VPWR`` and ``VGND`` on the met4 stripes alone. The block's met5 straps appear in it as
obstructions, because they are the part of the chip's strap grid that crosses the block. The chip's straps join
them at their ends, at the feed points of section 5.2. Any other chip met5 over the block would short to them.

The straps of run r24 are listed below.

======  =====  =====================================  =================================
Rail    Count  Centre lines (um)                      Extent (um)
======  =====  =====================================  =================================
VPWR    27     y = 30.88 + 40k, k = 0 to 26           x = 29.32 to 6,590.92
VGND    27     y = 50.88 + 40k, k = 0 to 26           x = 24.50 or 49.32 to 6,570.92
VGND    2      y = 18.70 and 25.50, short, unfed      under the member store and the
                                                      walk curve
======  =====  =====================================  =================================

5.2 Feed Points
---------------

The IR-drop analysis of run r24 fed each rail at the points below and nowhere else. These are the points at which the
chip's straps must join the block's.

======  ============================================  ===========
Rail    Feed points (um)                              Count
======  ============================================  ===========
VPWR    x = 30.00 and 6,590.00, on every VPWR strap   54
VGND    x = 50.00 and 6,570.00, on every full-length  54
        VGND strap
======  ============================================  ===========

5.3 IR Drop
-----------

The block's share of the static IR drop is 3% per rail, counted from the feed points with ideal supplies there. The
drops of the levels add, so the chip grid's own drop up to the feed points must fit within the chip's share and
cannot use the block's. At the slow corner's 1.60 V, 3% is 48 mV.

The drop measured in run r24 is given below. It was computed at 87.6 mW of total power from the workload run, with
the SRAMs' power taken from their Liberty views and the specification's macro powers, so it is an estimate. The
worst point lies at the middle of the lower edge, furthest from the feed points.

======  ==============  ========================  ==========
Rail    Drop (r24)      Worst point x, y (um)     Limit
======  ==============  ========================  ==========
VPWR    19.9 mV, 1.24%  3,314.30, 13.60           3%
VGND    20.0 mV, 1.25%  3,314.30, 10.88           3%
======  ==============  ========================  ==========


6 Halos and Keep-Outs
=====================

The abstract blocks every layer up to met4 over the core span, and met5 on the straps of section 5.1. The strips of
10.12 um at the left and right ends of the outline hold no block metal, apart from the chip's straps that cross
them to the feed points. Pins are reached on met2 from outside the outline.

Inside the block, each SRAM keeps a halo of 10 um in which no standard cell stands, and no standard-cell row narrower
than 14 um is left beside it. The macros of run r24 are placed as listed below.

=========================================  =====================================  ====================  ===========
Instance                                   Macro                                  Lower left (um)       Orientation
=========================================  =====================================  ====================  ===========
``g_link[k].u_bank.u_sram``, k = 0 to 7    ``sky130_sram_2kbyte_1rw1r_32x512_8``  80.27 + 823.40k,      R0
                                                                                  543.36
``u_engine.u_members.u_macro``             ``sky130_sram_1kbyte_1rw1r_32x256_8``  50.12, 51.80          R0
``u_engine.u_curve.u_macro``               ``sky130_sram_1kbyte_1rw1r_8x1024_8``  6,102.02, 51.14       MY
=========================================  =====================================  ====================  ===========


7 Scan Chains
=============

The block has eight scan chains, each on one clock, so no chain needs a lockup latch. Chain k runs from
``scan_in[k]`` to ``scan_out[k]``. The chains of run r24 are listed below.

=====  ========  ===========
Chain  Clock     Flops (r24)
=====  ========  ===========
0      clk_core  2,707
1      clk_core  2,706
2      clk_core  2,706
3      clk_core  2,706
4      clk_col   1,969
5      clk_col   1,969
6      clk_col   1,968
7      clk_ahb   110
=====  ========  ===========

A chain shifts with ``test_mode`` and ``scan_en`` at 1 and its clock at 20 MHz. ``test_mode`` opens every clock gate
and takes the reset synchronizers out of the path, so the reset pins must be held high while the chains shift. In
functional mode ``test_mode`` and ``scan_en`` are held at 0.


8 Resets
========

``rst_core_n``, ``rst_col_n`` and ``rst_ahb_n`` are active low. Each is asserted asynchronously and released through
a two-flop synchronizer in its own domain, and each may be asserted alone. While the core or the column domain is in
reset, ``link_stall`` is high, and while the core domain is in reset, every AHB-Lite transfer ends with ERROR. No
reset clears the SRAMs, so the coefficient banks and the walk curve are loaded after power-up. The outcome of each
reset at the ports is given in the Boerne-HPU Interface Specification, section 9.


9 Hand-Off Views
================

``make views`` builds every view below from the final database, and none is kept in the repository. The files lie
in the build folder, ``build/boerne_hpu`` unless ``BUILD`` and ``FLOW_BUILD`` name another. The final stage also
writes its own abstract, ``boerne_hpu.lef``, which offers the met5 straps as pins and is not a hand-off view.

=================  =============================  ===================================  =====================================
View               File                           Made by                              Leaves out
=================  =============================  ===================================  =====================================
routed database    ``6_final.odb``,               final stage                          nothing
                   ``6_final.def``
layout             ``6_final.gds``                KLayout, from the DEF with the       nothing
                                                  kit's cell and SRAM layouts
netlist            ``6_final.v``                  final stage                          fill, decap and tap cells, supply
                                                                                       pins
abstract           ``boerne_hpu_abstract.lef``    OpenROAD, from the final database    antenna data of the pins; supplies
                                                  with the supplies cut back to met4   below met4
timing models      ``boerne_hpu_slow.lib``,       OpenROAD, functional mode, one       on-chip variation derates, port
                   ``boerne_hpu_typical.lib``,    session and one set of parasitics    drivers, power, slew dependence of
                   ``boerne_hpu_fast.lib``        per corner                           setup and hold, scan shift timing
parasitics         ``6_final_slow.spef``,         OpenRCX with the kit's max, nom and  nothing
                   ``6_final_typical.spef``,      min rules
                   ``6_final_fast.spef``
constraints        ``boerne_hpu_func.sdc``,       OpenROAD, from the constraints of    the comments that give each
                   ``boerne_hpu_shift.sdc``       each mode on the final database      exception's reason
                                                  with its parasitics
=================  =============================  ===================================  =====================================

The corners are ss_100C_1v60 (slow), tt_025C_1v80 (typical) and ff_n40C_1v95 (fast), the three that sign-off
times. Each timing model is written from the functional SDC with its ``set_driving_cell`` lines removed, because
the model would otherwise count the assumed drivers into every arc, clock pins included. The models hold
setup and hold checks at the inputs, clock-to-output delays at the outputs and the clock tree delay of each clock
pin (clk_core 2.107 to 3.122 ns at slow, r24). They carry no arcs for ``test_mode``, ``scan_en`` and the unread
inputs (bits 47 to 42 of each link word and ``ahb_htrans[0]``). The SRAMs have typical-corner Liberty only, so the
slow and fast models and every figure that rests on the SRAMs' timing or power are estimates.

The SDC names the block's own registers and pins, so it serves flat timing of the block's netlist with its SPEF. Its
port budgets name, as reference pin, the register nearest the mean clock arrival at the slow and the fast corner,
and its SRAM derates name the macros by cell alone. The total wire capacitance of the three SPEF files is 1,512.7,
1,399.3 and 1,239.0 pF (r24), equal to that of sign-off's own extraction.


10 Open Misses
==============

The block misses the targets below on the final database of run r24 (commit ``dbcaded``). Each stands in the
sign-off configuration's pending list with its cause.

==========================================  =====================  ==============================================
Target                                      Specification          Run r24
==========================================  =====================  ==============================================
clk_core skew, every gate open              0.7 ns                 1.066 ns
clk_core skew, one region open alone        0.7 ns                 0.841 to 1.012 ns
Region mean clk_core latency                3.20 ns, within 0.25   2.603 to 3.036 ns; 9 of 12 regions below the
                                            ns                     band
Slew                                        1.5 ns                 12 pins, worst 2.676 ns at ss_100C_1v60
Capacitance                                 Liberty's limits       2 pins: a repair buffer's output at 219.3 fF
                                                                   against 198.7 fF, and bank 4's ``dout1[24]``
                                                                   at 30.82 fF against 27.56 fF
Antenna                                     ratio limits           7 nets over, worst side-area ratio 1,252.04
                                                                   against 400 on met3
Idle standard-cell power                    15% of full load       17.69%
==========================================  =====================  ==============================================

Setup, hold, removal and output hold are met at every corner in both modes (worst setup +0.218 ns at
ss_100C_1v60, worst hold +0.049 ns at ff_n40C_1v95), clk_core insertion meets 3.5 ns (3.385 ns), clk_col meets its
insertion and skew targets (2.736 ns, 0.565 ns), clock slew and port register skew are met in both modes, and the
gate wake-up takes at most 1.15 core cycles. The clk_core latency reaches the chip through the port budgets of
section 4, which count from its mean arrival. The antenna nets lie inside the block, so a chip-level antenna check
on the GDS reports them too.
