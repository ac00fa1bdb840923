Runs r21 and r22: first slew round trials on run r20's layout (not kept)
=========================================================================

Runs r21 and r22 tried a fourth closure round against the slew limit on run r20's final layout (``10_closure``,
RTL fe960be), each from ``make`` in its own checkout and build folder (a copy of run r20's, stamps kept) at eight
threads, with the flow's extraction of ``10_closure`` as input. Their script, a first form of
``flow/slew_round.tcl`` that was not committed, differed between the two runs only in the slew limit that the
round counts against. Neither layout was kept: run r23 (its own record) runs the committed script.

.. image:: r22_layout.png

Cause
-----

Sign-off of run r20 counted 255 pins over the 0.5 ns slew limit at ss; the flow's extraction of the same layout
counts the same 255. Read by driver on that extraction (101 nets):

============================================  ======  ===========================================================
driver                                        nets    cause
============================================  ======  ===========================================================
a222oi_1                                      33      the cell's only size; its Liberty reaches 0.5 ns rise at
                                                      about 4.9 fF at ss, and the nets hold 4.7 to 5.9 fF (one
                                                      input of 1.4 to 2.2 fF and 3 fF of short wire with coupling)
clkbuf_16 on clock root and trunk nets        14      1.3 to 1.75 mm of met3 and met4 (250 to 500 fF); up to
                                                      0.827 ns (``clk_sys_tree_trunk17800/A``)
buf_8 route repeaters and other buffers       about   800 to 1,250 um across the ring field, where the planner
                                              20      has no row for a repeater; buf_4 and clkbuf_4 on ring
                                                      write-data wires of 250 to 470 um
gates at their largest size                   about   nor3_4, nor4_4, a22oi_4, a221oi_4 and others on 15 to
                                              35      45 fF
============================================  ======  ===========================================================

The trials
----------

Both rounds: clkbuf_16 repeaters along the routed wires of the clock nets (``flow/route_buffers.py``, 700 um),
buf_8 repeaters along the other nets' wires (450 um), buffers resized to buf_16 (over 60 fF) or buf_8, a buffer
after each other driver, each a222oi_1 split into an a221oi_2 and an and2_1 (the pair with the most setup slack on
the and2_1), then setup by sizing alone (0.05 ns margin), hold, legalization, route and antenna rounds.

=============================  ==============================  ==============================================
figure                         run r21 (limit 0.45 ns)         run r22 (limit 0.48 ns)
=============================  ==============================  ==============================================
pins over the round's limit    2,630                           803
nets by kind                   727 a222oi_1, 16 clock, 390     174 a222oi_1, 14 clock, 145 other
                               other
edits                          727 splits, 25 clock and 206    174 splits, 21 clock and 79 signal repeaters,
                               signal repeaters, 116 resized   41 resized drivers, 103 buffers
                               drivers, 272 buffers
nets routed again              5,293                           1,679
detailed route                 21,860 to 29 in 8 iterations,   534 to 0 in 5 iterations, 2,122 s for the round
                               0 at the end
antenna after the route        86 nets (95 violations); the    0 nets
                               run was stopped in its antenna
                               rounds
result                         none                            ``11_closure``; on the flow's extraction
                                                               setup -0.234 ns (TNS -13.3 ns), hold -0.074 ns,
                                                               76 pins over 0.5 ns at ss
=============================  ==============================  ==============================================

Diagnosis of run r22
--------------------

- Setup: the worst paths are the recovery checks from ``rst_ro_n`` (a 10 ns maximum delay from the reset port).
  The round put two buf_8 repeaters (``route_repeater_4221488``, ``route_repeater_4321489``, 0.34 and 0.48 ns) in
  series on ``route_repeater_net_8021384``, a net of that path, and resized its driver to buf_16 as well. Its
  repair timed the changed nets without their new wires and saw setup unchanged at +0.058 ns.
- Hold: ``u_store/u_queue/g_slot[1].upper[47]_reg`` to ``g_slot[2].upper[13]_reg/SCD`` at ff, a scan path with
  no cell between the registers, -0.074 ns: the clock repeaters moved the capture register's insertion to 1.741 ns
  against the launch's 1.383 ns. The round's hold repair could not see it before the route.
- Slew: of the 76 pins left, two clock nets whose wire crosses the ring field (``clk_sys_tree_trunk17794/A``
  0.73 ns, ``clk_sys_tree_trunk17799/A`` 0.68 ns): the planner finds no row along them and puts the repeater at
  the driver, where it only adds a stage. Several buf_8 nets of 800 to 1,250 um got a new buf_8 at the driver in
  the same way, which then drove the whole wire in place of the resized buf_16. And a222oi_1 nets under the limit
  before the round rose over it where their load was resized (a buf_16 input is about 4.6 fF).

What followed (committed ``flow/slew_round.tcl``, run r23): no repeaters on signal nets, only the driver's size;
clock repeaters only where they stand at least 30 um from the driver; a buffer after a gate only where its pin has
0.3 ns of setup slack; the a222oi_1 splits decided after the resizing, with the new loads; and a second round of
the same script on the first round's routed layout, which times the new nets with their wires and repairs setup
and hold on them. The ring write-data inputs, which have no slew limit of their own in the ring's Liberty and so
take the design's, count; the address and control inputs keep the Liberty's 0.04 ns and are left out, as
sign-off leaves them.
