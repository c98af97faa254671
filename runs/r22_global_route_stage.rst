=============================================
Run r22: First Global Route Stage to Complete
=============================================

Run r22 continued run r21's build at commit ``3f9446a``, whose stamps kept r21's databases up to the clock tree
stage. It is the first run with the equal-path trunk whose global route stage saved its database
(``10_global_route.odb``). The stop of the working session ended it in the hold session that follows; the shift
session had passed (300 s). No detailed route was reached.

==============================================  =================================================
Figure, ss_100C_1v60, func                      r22 (``3f9446a``)
==============================================  =================================================
setup before repair                             -4.226 ns, TNS -465.4 ns (equal to r18)
electrical repair                               1,351 slew and 192 capacitance misses, 732
                                                buffers, 1,076 resized
setup at the start of setup repair              -3.022 ns, 307 endpoints
setup after setup repair                        -0.999 ns, TNS -510.5 ns at the repair's own count,
                                                4 endpoints left over its margin
diodes on the global routes, five rounds        6,899, 861, 135, 17 and 2
after the diodes                                no global routes (EST-0005); block routed again,
                                                ended with overflow left (GRT-0115)
antenna nets on the new routes                  1,418 before the second repair, 826 after
placement check at the stage's close            passed (592 SRAM read data buffers fixed again)
setup after the stage                           -0.513 ns, TNS -11.642 ns
hold after the stage (ss / ff / tt)             -0.023 / -0.004 / +0.057 ns
stage time                                      5,907 s
==============================================  =================================================

The release of the SRAM read data buffers for the stage's legalizations (commit ``3f9446a``) cured run r20's
fixed-cell overlaps. The antenna repair still leaves the session without global routes, and the full route after it
ends with overflow, so the stage does not yet give the detailed router a clean start. The stage took 98 minutes,
most of it single-threaded repair and five antenna rounds.
