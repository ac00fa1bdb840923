Runs r24 and r25: the clock ECO after the slew rounds
=====================================================

Both runs take run r23's ``12_closure`` (two slew rounds on run r20's layout, RTL fe960be) through ``make
closure6`` (``flow/closure6.tcl``, writing ``13_closure``) at eight threads, each in a checkout and a copy of run
r23's build folder of its own, and then sign off the result with ``signoff run signoff/ctu.toml -j 8 --record``.
The two differ in how many of the first slew round's clock repeaters the ECO takes out of the clk_sys root hop to
trunk17800 (record of run r23, section Sign-off): run r24 the first of the three, run r25 all three. The script
of run r24 was not committed; the committed ``flow/closure6.tcl`` is run r25's.

Run r24: one repeater out
-------------------------

The ECO took out ``closure4_clock_repeater_121426`` (its loads ``closure4_clock_repeater_221427/A`` and
``ANTENNA_5596/DIODE`` moved to ``clk_sys_tree_root17801``'s net) and routed that net again: 21 to 0 router
violations in 4 iterations, no antenna net, 674 s.

Sign-off, stopped after the clocks check (DRC and LVS did not run):

==========  ==========================================================================================
check       result
==========  ==========================================================================================
clocks      26 of 27: port skew of scan_clk in shift at ss 1.2018 ns against 1.2 ns (run r23: 1.2136 ns),
            ``u_store/u_accept/mark_now[13]_reg/CLK`` at 5.560 ns, mean 4.358 ns, 9 of 4,611 port
            registers over
electrical  25 of 28: slew 23 pins at ss, worst ``closure4_clock_repeater_221427/A`` 0.675 ns; 0 at tt and ff
slack       69 of 69: setup +0.075 ns at ss, hold +0.051 ns at ff
==========  ==========================================================================================

The repeater's removal gained 13 ps: ``clk_sys_tree_root17801`` now drives the 1,400 um up to the second repeater
itself, and that wire costs about what the repeater did. The estimate that each repeater costs 0.3 ns more than
the wire it relieves held for the chain of three as a whole (0.9 ns), not for one of them.

Run r25: all three out
----------------------

The committed ``flow/closure6.tcl`` takes the repeaters out one after the other along the hop
(``closure4_clock_repeater_121426``, ``..._221427``, ``..._321428``), so that ``clk_sys_tree_root17801`` drives
``clk_sys_tree_trunk17800/A`` as in run r20, and routes that net again: 71 to 0 router violations in 4 iterations,
no antenna net, 663 s.

Sign-off (``signoff run signoff/ctu.toml -j 8 --record`` on ``13_closure``; runs/signoff.csv holds its figures):

.. image:: r25_layout.png

It ended **SIGNOFF OPEN**: 29 checks passed, electrical open under its pending row, in 2,359 s (DRC the last).

==========  ==========================================================================================
check       result
==========  ==========================================================================================
clocks      27 of 27: port skew of scan_clk in shift at ss 1.012 ns (``u_store/u_accept/mark_now[13]_reg/CLK``
            at 5.359 ns, mean 4.348 ns; run r23 1.2136 ns, run r20 0.751 ns); clk_sys in func at ss 0.416 ns
slack       69 of 69: setup +0.075 ns at ss in func and capture, hold +0.050 ns at ff
electrical  19 of 28: slew 24 pins at ss, 3 at tt, 2 at ff; worst ``clk_sys_tree_trunk17800/A`` 1.352 ns at
            ss, 0.939 ns at tt, 0.651 ns at ff; capacitance 0
drc, lvs    pass (DRC 3 of 3 items, router violations 0; LVS 10 of 10); antenna 1 of 1
power, ir   114.5 mW; 0.232% drop
others      pass: design, size, bench, structure, coverage, mutants, equiv, crossings, placement, grid,
            gatesim, parasitics, corners, macros, routing, rtl, constrained, exceptions, sdc, goals, lock,
            rebuilt
==========  ==========================================================================================

Cell area 785,707 um2, 66,283 placed cells (run r20: 780,069 um2 and 65,887). The router's own check in a fresh
session (``scripts/route_drc.tcl``) reads 68: 34 metal spacing and 34 non-sufficient metal overlap (run r20: 67).

Own checks (``make own-checks THREADS=8`` on ``13_closure``): scan shift, four-state reset, controller pulses,
floorplan, pin table and the readback of the hand-off views pass (the Liberty model within 27 ps of flat timing at
ss, 14 ps at tt and 5 ps at ff); the clock tree check fails: at ss in func clk_sys 3.645 to 5.139 ns (skew
1.495 ns), clk_ro 3.404 to 3.835 ns (0.431 ns), 5 clk_sys tree pins over 0.5 ns (worst 1.352 ns); its negative
cases were rejected as required.

The hop's new route is not run r20's. Its routed wire, read from the DEF of each layout:

=============  ==========  ==========  ==========  ==========  ========
layout         met1 (um)   met2 (um)   met3 (um)   met4 (um)   total
=============  ==========  ==========  ==========  ==========  ========
run r20        0           3           1,264       1,578       2,845
run r25        1,132       1,040       140         0           2,311
=============  ==========  ==========  ==========  ==========  ========

On sign-off's extraction at ss the net holds 413 fF (run r20: 488 fF) and its resistors sum to 3,853 ohm (763
ohm), and the slew at ``clk_sys_tree_trunk17800/A`` is 1.352 ns where run r20 read 0.827 ns. The incremental
route of the ECO did not keep this net on the clock layers of ``set_routing_layers -clock met3-met4``; the 15 nets
of the slew rounds' clock repeaters that remain, routed by the same incremental routes, hold 24.2 mm of their
26.8 mm on met3 and met4 and 2.6 mm on met1 and met2, so the layer range held for most of them. Why the ECO's
route left it for this net was not traced. Routing a changed clock net on met3 and met4 only (a layer range on the
net, or a route of its own) is the next step.
