=======================================================
Runs r18, r19, r20 and r21: Global Route Stage Stopped
=======================================================

Run r18 was a ``make signoff`` on run r15's checkout with the changes of run r17 (commits ``18190d8`` and
``56a3ca3``): the tree stage's new repair, the global route shares of 0.45, 0.35, 0.1 and 0.1, hold repaired only in
the two hold sessions, at 0.10 ns. Content stamps kept r15's synthesis, placement and tree, so it began with the
tree stage's repair. Run r19 was the same commit from a clean clone with an empty build folder, started 30 minutes
later to give the release run.

Clean rebuild
-------------

r19 rebuilt every stage from the committed files. Its databases up to the clock tree stage were bit for bit those of
r18 (equal SHA-256 of ``1_synth.v``, ``5_global_place.odb``, ``8_legal_repair.odb``, ``9_1_tree.odb`` and
``9_cts.odb``), and its global route stage printed the same figures as r18's before repair. r19 was stopped in setup
repair once r18 had failed, since it would have failed at the same point.

Global route stage
------------------

=============================================  ============================  ============================
Figure, ss_100C_1v60                           r15 (``dc34749``)             r18 (``56a3ca3``)
=============================================  ============================  ============================
overflow after global routing                  none                          none
setup before repair                            -3.248 ns, TNS -231 ns        -4.226 ns, TNS -465 ns
hold before repair                             -0.011 ns                     -0.017 ns
electrical repair                              130 capacitance misses,       192 capacitance misses,
                                               555 buffers, 963 resized      732 buffers, 1,076 resized
setup at the start of setup repair             -1.730 ns, 254 endpoints      -2.268 ns, 308 endpoints
diodes placed on the global routes             none (stopped, ODB-0373)      898, 144, 30 and 1 in four
                                                                             rounds
=============================================  ============================  ============================

The setup on the global routes starts 0.5 ns worse than r15's, because the registers whose room was below the leaf
buffer's delay no longer get a later clock (run r17), and the shares lengthen the wire by 6%. The electrical repair
took about 31 minutes and the setup repair about 40, both on one core.

After its fourth round, which placed one diode, antenna repair left the session without global routes, and the
stage stopped after 5,112 s::

  [INFO GRT-0015] Inserted 1 diodes.
  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
  Error: global_route.tcl, 115 EST-0005

Run r12's repair, with the same command, ended its fifth round with diodes placed and routes in place. The stage now
routes the block again when the estimate after antenna repair finds no routes, and it saves the block after timing
repair (``10_1_timing.odb``), so that a later failure no longer costs the repair (commit ``d374b53``).

Not reached
-----------

Neither run saved a global route database. The hold sessions, the detailed route and everything after it were not
reached.

Run r20
-------

Run r20 was a ``make signoff`` at commit ``d374b53`` on r18's checkout, whose stamps kept r18's databases up to the
clock tree stage. Its repair on the global routes gave r18's figures, and it saved ``10_1_timing.odb``. The estimate
after antenna repair again found no global routes (EST-0005), and the stage routed the block again from the start,
which ended with overflow left (GRT-0115). The electrical repair after it mended 198 slew and 29 capacitance misses
with 119 buffers; 1,416 nets broke the antenna rule before the diodes and 855 after, counted on the new routes. The
placement check that closes the stage then failed (DPL-0033): ten overlaps and ten padding misses, each at one of the
fixed buffers on the SRAM read data pins (``macro_out_buf_98`` and ``macro_out_buf_422`` among them). Repair may size
a fixed cell up in place, and such a buffer then covers its fixed neighbour along the macro edge, which no legalizer
can move. The stage now holds those buffers from repair (``dont_touch`` on the instance; their nets can still be
buffered) from its start (commit ``0e04f4e``). The machine that held r20's build was replaced before its logs were
copied, so this record gives the figures read from the log while it ran.

Run r21
-------

Run r21 rebuilt the block from the committed files of commit ``0e04f4e`` on a new machine, with an empty build
folder. Its stages up to the clock tree took 27 minutes, and the global route stage printed r18's figures before
repair (setup -4.226 ns, TNS -465.4 ns, hold -0.017 ns at ss_100C_1v60). The electrical repair then stopped the
stage after 1,707 s::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'macro_out_buf_561/A' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_engine.u_members.dout1\[1\]

Repair buffers the short net from an SRAM read data pin to its buffer, and a dont_touch load stops it. The buffers
are now released to ``PLACED`` for the stage's legalizations, which move them by a few sites at most, and fixed
again at its close (commit ``3f9446a``).
