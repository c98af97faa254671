==========
Flow Runs
==========

Each run that decided something is listed below with the stage it reached and its figures at ss_100C_1v60 in
``func`` (hold also at ff_n40C_1v95), with ideal clocks until a clock tree exists. A record of each run stands beside
this table.

=====  ========  =====================  =========  ==========  ===================  ========  =====  ==========
Run    Commit    Stage reached          WNS (ns)   TNS (ns)    Hold WNS ss/ff (ns)  Overflow  DRC    Util.
=====  ========  =====================  =========  ==========  ===================  ========  =====  ==========
r01    9ed4d94   synthesis              none       none        none                 none      none   none
r02    9ed4d94   detailed placement     -2.525     -154.6      -0.420 / -0.150      not run   none   51%
r03    23d84bd   repair on legal        -0.645     -83.8       -0.423 / -0.151      not run   none   51%
                 placement
r04    966dd16   repair on legal        -0.423     -5.9        -0.420 / -0.150      not run   none   50%
                 placement, link
                 columns
r05    4c1b33b   clock trees and        -1.051     -14.3       +0.016 / +0.038      not run   none   51%
                 repair
r06    4c1b33b   global route           -1.051     -14.3       +0.016 / +0.038      11,149    none   51%
r07    4c1b33b   final database and     -0.964     -20.5       -0.095 / -0.034      0         0      51%
                 GDS, no antenna
                 repair
r08    4c1b33b   repair on the routed   -16.983    -988.4      -0.711 / -0.278      not read  0      not read
                 block, failed
r09    4c1b33b   detailed route, long   -0.816     -11.6       -0.064 / -0.055      0         0      not read
                 clock leaves split
r10    4c1b33b   detailed route, port   -0.453     -1.1        -0.021 / -0.010      0         0      52%
                 registers and useful                          (tt / ff)
                 skew, typical corner
r11    4c1b33b   detailed route, macro  -0.261     -0.9        met (every corner)   0         0      52%
                 output buffers, hold
                 margin 0.15 ns
r12    4c1b33b   final database and     -0.256     -1.0        met (every corner)   0         0      52%
                 GDS, one antenna
                 round, whole sign-off
                 run
r13    275df71   clock tree stage,      -0.380     -5.1        +0.059 / +0.051      not run   none   not read
                 equal-path trunk
r14    430ff3e   global route, stopped  -0.251     -0.5        -1.043 / not read    not read  none   not read
                 in hold repair
r15    dc34749   global route, stopped  -0.061     -0.1        -0.011 / +0.006      0         none   not read
                 in antenna repair
r17    18190d8   clock tree stage's     -0.189     -1.8        +0.048 / +0.051      none      none   not read
                 repair, global route
                 trials
r18    56a3ca3   global route, stopped  -2.268     -1,165.3    -0.017 / -0.005      0         none   not read
                 after antenna repair
r19    56a3ca3   clean rebuild, equal   -2.268     -1,165.3    -0.017 / -0.005      0         none   not read
                 to r18, stopped in
                 global route
r20    d374b53   global route, stopped  -2.268     -1,165.3    -0.017 / -0.005      left      none   not read
                 at placement check
r21    0e04f4e   global route, stopped  none       none        -0.017 / -0.005      0         none   not read
                 in electrical repair
r22    3f9446a   global route stage     -0.513     -11.6       -0.023 / -0.004      left      none   not read
                 saved; stopped in the
                 hold session
r23    de566dc   final database and     +0.219     0.0         met (every corner)   left      0      52%
                 GDS, global route in
                 sessions, whole
                 sign-off run
r24    dbcaded   release run: clean     +0.218     0.0         met (every corner)   left      0      52%
                 checkout to final
                 database, views and
                 whole sign-off run
r25    d56fd67   global route stage,    -2.853     -7.5        not read             left      none   not read
                 electrical repair
                 after setup repair
r26    9d1bd8a   ECO stage on r24's     +0.236     not read    +0.014 (ff)          none      none   not read
                 routed block, clock
                 trims, lost in route
r27    9d1bd8a   ECO stage after the    not read   not read    not read             left      0      not read
                 route stage's 10%
                 antenna rounds, lost
r28    779d058   clean rebuild,         -0.168     -0.7        +0.100 (func/shift)  left      none   not read
                 stopped in the route
                 stage's antenna
                 rounds
r29    124029f   global route stage,    -1.907     -24.2       +0.100 (func/shift)  left      none   not read
                 registers region,
                 route stage not
                 ended
r30    trial     clock tree stage's     -0.606     -16.8       +0.046 / +0.050      none      none   not read
                 repair, threshold
                 copies, leaves at
                 0.03 ns
r31    trial     r30's tree stage       -0.606     -16.8       +0.046 / +0.050      none      none   not read
                 again, leaves at
                 0.10 ns
r32    b7b3d84   clock tree stage's     -0.398     -3.4        +0.054 / +0.050      none      none   not read
                 repair, access region
r33    888379b   global route stage,    -1.844     -11.4       +0.100 (func/shift)  left      none   52%
                 clean rebuild of
                 r32's design
r34    94b22af   stopped in global      none       none        none                 not run   none   none
                 placement
r35    8518487   global route session,  -0.883     -10.9       -0.008 / +0.039      left      none   not read
                 repair session not
                 ended
r36    trial     legal placement        -11.146    -2140.1     -0.424 / -0.151      not run   none   not read
                 repair, merger window
r37    381d164   global route session,  -0.899     -15.1       -0.527 / -0.013      left      none   not read
                 repair session not
                 ended
r38    3571504   global route stage,    -1.538     -11.3       +0.105 / +0.100      0         none   53%
                 RTL of 07b6d93,
                 route stage not
                 ended
r39    eef6f01   global route session,  -3.639     -620.6      -0.141 / -0.202      0         none   not read
                 setup repair
                 stopped
r40    6393c5e   route stage, fourth    -1.393     -14.3       +0.100 / +0.100      0         0      not read
                 antenna round not
                 ended
=====  ========  =====================  =========  ==========  ===================  ========  =====  ==========

Run r02 used the RTL of commit ``9ed4d94`` with the flow scripts first committed in commit ``c6c1af3``. Run r03 used commit ``23d84bd`` and
the stage that repairs the legal placement, which was committed with its record. Utilization is after repair; every
run started from 46.0%.

Runs r05 and r06 used the RTL of commit ``4c1b33b`` with the flow of commit ``98c1142``, whose clk_col trunk wires
were made default by hand on the r05 database before global routing. Their slack is that of the clock-tree
database, estimated from placement; global routing stopped before its own repair was recorded.

Run r07 used the RTL of commit ``4c1b33b`` with the flow of commit ``d748ca0`` and the route stage of the commit
that records it. Its slack is sign-off's on the final database (the ss figure in the hold column is a removal
check; hold at tt is -0.065 ns), and its DRC column is sign-off's ``routing`` check (router markers, opens and
shorts); the kit's DRC deck later found nine npc.2 markers in its GDS, and LVS passed.

Run r08 ran the repair stage of the commit that records it on the detailed route of r07; its figures are those of
the final stage on the repaired block, and its DRC column is the router's count. Run r09 used the clock tree stage
of the commit that records it on r07's legal placement; its figures are those of the final stage on the detailed
route before antenna repair, and its DRC column is the router's count. Run r10 used the flow of commits ``eab1383``
and ``e6e2296``; its figures are sign-off's on the final stage of a copy of its detailed route taken before the
antenna rounds, its hold column gives tt and ff (ss hold is met), its DRC column is sign-off's ``routing`` check,
and its utilization is the global route stage's.

Run r11 rebuilt the block from the committed files with the flow of commits ``82e3bd3``, ``508771e`` and
``b9879c1`` (``runs/r11_macro_buffers.rst``). As for r10, its figures are sign-off's on the final stage of a copy of
its detailed route taken before the antenna round (hold is met at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80), its
DRC column is sign-off's ``routing`` check, and its utilization is the global route stage's.

Run r12 rebuilt r11's flow from the committed files of commit ``76363ef`` with ``make gds`` through the route
stage's antenna round, the final stage and the GDS (``runs/r12_final_database.rst``). Its figures are those of the
whole recorded sign-off run on its final database (hold is met at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80), its
DRC column is sign-off's ``routing`` check, and its utilization is the global route stage's.

Run r13 replaced the clock trunks with the equal-path trunk and stopped at the clock tree stage for its judgement
(``runs/r13_equal_path_trunk.rst``). Its figures are the tree stage's after repair, on placement parasitics.

Run r14 was the first ``make signoff`` with the equal-path trunk; it was stopped in the global route stage's hold
repair, because the router had put the trunk on met1 and met2 (``runs/r14_clock_layers.rst``). Its setup and TNS are
those after setup repair on the global routes, and its hold is that before hold repair, at ss_100C_1v60.

Run r15 continued r14's checkout with clock nets held to met3 and met4 (``runs/r15_global_route.rst``). Its setup
figures are those after setup repair on the global routes, and its hold those before hold repair, at ss and ff.

Run r17 ran the tree stage's new repair on r15's clock tree and tried three sets of global route shares on the
result, by global routing alone (``runs/r17_tree_repair_route_shares.rst``). Its figures are the tree stage's after
repair, on placement parasitics; its overflow column is that of the shares that the flow took.

Runs r18 to r21 stopped in the global route stage (``runs/r18_global_route_stop.rst``). Their setup figures are
those at the start of setup repair on the global routes, and their hold those before repair, at ss and ff.

Run r22 saved the first global route database with the equal-path trunk (``runs/r22_global_route_stage.rst``). Its
figures are the stage's own after all its repairs, on global route parasitics.

Run r23 rebuilt the block from the committed files at commit ``de566dc`` and ran ``make route`` and ``make signoff``
(``runs/r23_global_route_sessions.rst``). Its slack figures are sign-off's on the final database (hold is met at
ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80 in both modes); its overflow column is the global route sessions'
(a little overflow left, GRT-0115), its DRC column is sign-off's ``routing`` check, and its utilization is the global
route stage's.

Run r24 is the release run of version 1.0: ``make signoff`` from a clean checkout of commit ``dbcaded`` with an empty
home folder (``runs/r24_release_run.rst``). Its columns are read as r23's.

Runs r25 to r27 started from run r24's stage databases and did not reach sign-off
(``runs/r25_trims_and_antenna_rounds.rst``). Run r25's figures are the global route stage's after its new electrical
repair. Run r26's are the trim step's on extracted parasitics, before its route. Run r27's DRC column is the route
stage's marker count.

Run r28 rebuilt commit ``779d058`` from a clean checkout on a new machine and was stopped in the route stage
(``runs/r28_clean_rebuild_idle_power.rst``). Its figures are the global route stage's after all its repairs, at
ss_100C_1v60, equal to run r24's; its hold column gives the stage's func and shift hold after repair. The same
record gives idle power on its clock tree database and run r29, which built the registers region to the clock tree
stage.

Runs r29 to r32 measured idle power and the clock trunk on clock tree databases
(``runs/r29_r32_idle_power.rst``). Run r29 went on into the route stage; its figures are the global route stage's
after all its repairs, read as r28's. Runs r30 and r31 were trials in clones whose files were committed as
``5831be1`` with r31's leaf tolerance, and run r32 built commit ``b7b3d84`` from an empty build folder. Their
figures are the tree stage's after repair, on placement parasitics.

Runs r33 to r36 laid out the engine, merger and FIFO repairs (``runs/r33_r36_repairs_layout.rst``). Run r33 rebuilt
commit ``888379b`` from a clean checkout to the end of the global route stage, and its figures are read as r29's.
Run r34 was stopped in global placement. Run r35 ran ``make signoff`` from a clean checkout of commit ``8518487``
and was stopped in the global route stage's repair session; its figures are those of the global route session after
timing repair, before the antenna diodes, with hold before repair. Run r36 was a trial in a clone whose change was not committed; its figures are those of the repair on
legal placement, with ideal clocks.

Run r37 ran ``make signoff`` from a clean checkout of commit ``381d164``, the layout of every mend since release 1.0
(``runs/r37_repairs_layout.rst``) and was stopped in the same repair session as r35. Its figures are read as r35's.

Run r38 lays out the hit age of commit ``07b6d93`` with every earlier mend (``runs/r38_age_layout.rst``). Its first
attempt, which moved the merger's pair gates onto their output register, did not converge in global routing and
was stopped. The row gives the second attempt at the end of the global route stage (commit ``3571504``), on global
route parasitics after both hold sessions; the overflow is that of the stage's first global route.

Run r39 laid out the first form of the matrix wait (commit ``eef6f01``) and was stopped in the global route stage's
setup repair, because that form's synthesis missed the starting utilization. Its row gives the stage's figures
before repair. Run r40 lays out commit ``6393c5e`` (``runs/r40_matrix_wait_layout.rst``). Its slack and hold are
those at the end of the global route stage on global route parasitics, and its DRC column is the detailed route's
marker count before the antenna rounds.
