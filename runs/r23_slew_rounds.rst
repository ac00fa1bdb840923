Run r23: two slew rounds on run r20's layout
============================================

Run r23 ran the two slew rounds of ``flow/slew_round.tcl`` (``make closure5``: stage ``closure4`` on run r20's
``10_closure``, writing ``11_closure``, then stage ``closure5`` on that, writing ``12_closure``), RTL fe960be, at
eight threads, in a checkout of its own with a copy of run r20's build folder (stamps kept, so every earlier stage
was up to date). Each round took the flow's own extraction of its input (``closure4_parasitics``,
``closure5_parasitics``). The hand-off views, the own checks and ``signoff run signoff/ctu.toml -j 8 --record`` on
``12_closure`` followed. The trials before it are in the record of runs r21 and r22.

.. image:: r23_layout.png

The rounds
----------

From ``reports/closure4.txt`` and ``reports/closure5.txt`` (limit 0.48 ns for the rounds' own count; the counts
at 0.5 ns are the sign-off limit's, on the flow's extraction):

====================================  ===================================  ==================================
step                                  first round (``closure4``)           second round (``closure5``)
====================================  ===================================  ==================================
input, at 0.5 ns                      255 pins; setup +0.058 ns, hold      29 pins; setup 0.000 ns, hold
                                      +0.056 ns                            -0.075 ns
input, at 0.48 ns                     803 pins: 174 a222oi_1 nets, 14      109 pins: 30 a222oi_1 nets, 2
                                      clock nets, 145 other nets           clock nets, 16 other nets
clock repeaters (clkbuf_16)           18 on 12 nets; 3 not placed, 1 to    0; both nets left (the planner's
                                      28 um from the driver (no row        repeater at the driver)
                                      along a wire across the rings)
buffers resized                       40 (buf_16 over 60 fF, else buf_8)   5
buffers after gates                   104                                  8
nets left                             3 buffer nets whose driver is        the same 3 buffer nets and the
                                      buf_16 or clkbuf_16 already          same 2 clock nets
                                      (``net12688``, ``net16449``,
                                      ``split_net82``), 2 clock nets
a222oi_1 split                        174                                  30
setup repair (sizing) and hold        setup +0.058 ns, hold +0.054 ns      setup +0.066 ns, hold +0.051 ns
repair, before the route              (changed nets without wires)         (changed nets without wires)
largest legalization move             26.5 um (``wire15815``)              under 20 um
nets routed again                     1,586                                304
detailed route                        9,567 to 0 in 10 iterations, no      1,903 to 0 in 8 iterations, no
                                      DRT-1231 stop                        DRT-1231 stop
antenna rounds                        16 nets, then 1, then 0              1, then 0
time                                  2,578 s                              2,219 s
====================================  ===================================  ==================================

The first round's own count before the route still held the changed nets' old wire parasitics, so its status
lines after the edits read setup -6.9 ns and 50 pins over 0.48 ns; these are not figures of the layout. The
second round, on the first round's routed wires, found the first round's hold miss (-0.075 ns, a scan path into
the trunk17800 subtree whose insertion the clock repeaters had moved) and repaired it.

Sign-off
--------

``signoff run signoff/ctu.toml -j 8 --record`` on ``12_closure`` (a checkout whose ``flow/slew_round.tcl`` is that
of commit 7a84976) ended **SIGNOFF FAIL**: 28 checks passed, clocks failed and electrical open.

==========  ===========================================================================================================
check       result
==========  ===========================================================================================================
electrical  25 of 28 items: slew 21 pins at ss (255 in run r20), 0 at tt (5), 0 at ff; capacitance 0. Worst
            ``clk_sys_tree_trunk17794/A`` 0.634 ns and ``clk_sys_tree_root17803/X`` 0.598 ns
slack       69 of 69: setup +0.075 ns at ss in func and capture, hold +0.051 ns at ff
clocks      26 of 27: port skew of scan_clk in shift at ss 1.2136 ns against 1.2 ns (run r20: 0.751 ns),
            ``u_store/u_accept/mark_now[13]_reg/CLK`` at 5.573 ns against the mean register arrival of 4.359 ns,
            9 of 4,611 port registers over
others      DRC (0 router violations), LVS, antenna, equivalence, gate-level simulation, power (114.5 mW), IR drop
            (0.232%) and the rest pass
==========  ===========================================================================================================

Cell area 785,782 um2 (run r20: 780,069), 66,286 placed cells (65,887).

The 21 pins at ss lie on: the clk_sys root hops ``clk_sys_tree_root_net17802`` and ``..._17804`` (to trunks 17794
and 17799), whose wires cross the ring field with no row beside them, and the root ``clk_sys_tree_root17805``;
``net12688`` (clkbuf_16 ``wire12689`` on 232 fF across a ring, no larger size); and five a222oi_1 and gate nets
just over the limit (0.501 to 0.565 ns), which the second round's changes raised and no later round saw.

Cause of the clocks failure: the first round put three clkbuf_16 repeaters on ``clk_sys_tree_root_net17800``, the
root hop to trunk17800 that runs round the ring field by the north edge. At ss in shift the hop's delay from
``clk_sys_tree_root17801/X`` to ``clk_sys_tree_trunk17800/X`` rose from 0.942 ns (run r20) to 1.845 ns; the
repeater before the hop, on ``..._17801``, gained 0.105 ns. Each repeater costs about 0.3 ns more than the wire
delay it takes away. The own clock tree check reads the same: clk_sys 3.645 to 5.363 ns at ss in func, skew
1.719 ns (run r20: 3.620 to 4.643 ns, 1.023 ns); clk_ro 3.406 to 3.834 ns; tree slew over 0.5 ns on 4 clk_sys
pins, worst 0.634 ns (run r20: 24 pins, 0.827 ns). The other own checks pass.

What followed: a clock ECO on ``12_closure`` that takes out the first of the three repeaters (run r24).
