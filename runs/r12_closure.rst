Closure, second round: routed clock tree, reset bound and the ECO round
=======================================================================

Run r11's routed layout was extracted and measured, its ECO round was run and stopped, and its routed database
before the ECO round went through the whole sign-off run. Run r12 then took three fixes of the flow, each from a
measured cause, from synthesis to global route at eight threads, and run r13 tried a fourth. The RTL is 09298e1
throughout. Figures are at ss_100C_1v60 unless stated.

Routed clock tree of run r11
----------------------------

The own clock tree check on run r11's routed database (``6_final``, the flow's own extraction at max RC) gives
the tree well over its tree-stage estimates::

    ss_100C_1v60 func clk_sys: 5286 sinks (8 ring pins, 0 on the inverted clock), insertion 3.553 to 4.702 ns, skew 1.149 ns
    ss_100C_1v60 func clk_ro: 1873 sinks (8 ring pins, 0 on the inverted clock), insertion 3.314 to 3.792 ns, skew 0.479 ns
    ss_100C_1v60 func clk_sys: 6668 tree pins, 0 antenna diodes left out, worst slew 0.792 ns at clk_sys_tree_branch17474/A

The tree stage had estimated every clock wire at the met4 figures of 0.116 ohm and 0.129 fF per um. Measured on
the routed nets (SPEF resistance and capacitance over the routed length):

.. list-table:: Routed clock nets of clk_sys in run r11, extracted at max RC
   :header-rows: 1

   * - level
     - nets
     - routed length
     - on met1 and met2
     - resistance
     - capacitance
   * - root
     - 38
     - 43,070 um
     - 181 um
     - 0.286 ohm/um
     - 0.214 fF/um
   * - trunk
     - 17
     - 15,520 um
     - 217 um
     - 0.397 ohm/um
     - 0.187 fF/um
   * - branch
     - 68
     - 26,198 um
     - 1,086 um
     - 0.722 ohm/um
     - 0.197 fF/um
   * - leaf
     - 440
     - 64,249 um
     - 62,826 um
     - 2.934 ohm/um
     - 0.173 fF/um

The capacitance per um is 1.5 to 1.7 times the estimate, so each long hop loads its clkbuf_16 with about 0.3 pF
where the stage planned 0.18 pF. Multi-pin trunks also detour around the rings: ``clk_sys_tree_trunk17512`` spans
917 um (half perimeter) and is routed over 2,232 um of met3 and met4, and its 0.492 pF (estimate 0.158 pF) gives
0.954 ns and a slew of 0.747 ns. Timed again on r11's tree-stage database with the measured figures (0.29 ohm and
0.20 fF per um), the estimate reads 3.527 to 4.200 ns on clk_sys and 3.219 to 3.646 ns on clk_ro, close to the
routed figures at the early end and 0.5 ns short at the late end, where the detours are.

Reading the tree-stage paths showed two more causes. The balance put delay cells of 0.4 to 1.0 ns ahead of most
roots, so the latest unpadded path set every sink's insertion, and some trunks drove a single leaf directly beside
full branches, which gave up to 0.55 ns of spread below one trunk. The pin feed buffer added 0.27 ns ahead of the
domain gate.

ECO round of run r11
--------------------

The ECO round on r11's routed database repaired slew from 5,265 to 1,144 pins and put back one hold buffer, and
then stayed in ``global_route -end_incremental`` with 10,970 nets to route again for 2 h 37 min at one core
without a line of output, when it was stopped. Run r10's round had routed 10,958 nets again within 70 minutes.
Lines from ``build/ctu/reports/eco.txt``::

    before: setup -2.001 ns, hold -0.116 ns, 5265 slew and 5 capacitance violations, 1130 antenna nets, 10 output ports without a buffer
    after the second repair and legalization: 1144 slew and 3 capacitance violations
    nets routed again: 10970

With ``-verbose`` the stalled route prints ``rerouting 2662 nets`` and then nothing more. The incremental router
keeps adding the nets that cross congested GCells and routing them again until no overflow is left, which can take
thousands of iterations, and r11's global route had already ended at 61 overflow. The round now runs the
incremental route with ``-allow_congestion`` and at most 5 congestion iterations, and leaves the rest to the
detailed route. Tried on r11's routed layout at six threads, the incremental route then ended in about ten
minutes (final congestion of the rerouted nets 277 over the four layers), and the detailed route stopped at once
on a pin without an access point::

    [ERROR DRT-1231] Pin cfg_mask\[444\]_reg/RESET_B does not have access point

That pin's net (``split_net172``) was not among the rerouted ones. The round now catches the error, destroys the
named net's wires and runs the detailed route again, at most five times. In the trial the second start passed
that point and ended with no violation after 12 iterations (28,974, 5,150, 4,199, 773, 243, 114, 55, 15, 11, 11,
2, 0), in about half an hour at six threads (25 minutes of it in the iterations). The first antenna round then
found 1,093 nets, and its detailed route stopped before routing::

    [ERROR DRT-0352] Input route guides are congested.

The likely cause, read from the order of the messages and not tested, is that ``repair_antennas`` routes the
diodes' nets by an incremental global route of its own without ``-allow_congestion``, so the guides that it saves
carry the congestion flag that the detailed router refuses. The round therefore still stops in its first antenna
round. Not fixed in this round.

Sign-off of run r11's routed layout
-----------------------------------

The whole sign-off run judged r11's routed database before the ECO round (``signoff run signoff/ctu.toml -D
final=6_final``, with ``--record`` for runs/signoff.csv). The verdict line of the first run::

    SIGNOFF FAIL ctu (not signed off): 26 passed; failed: clocks, record; open: antenna, slack, electrical; not applicable: frozen, levels, faults

``clocks`` failed only because its pending row, written for run r10's layout, no longer matched a miss, and
``record`` because the figures differ from run r10's. With the row removed, the run with ``--record`` ends::

    SIGNOFF OPEN ctu (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record

.. image:: r11_layout.png

.. list-table:: Sign-off of the routed layout, run r10 after its ECO round against run r11 before it
   :header-rows: 1

   * - check
     - r10 (7_eco, RTL 16408fc)
     - r11 (6_final, RTL 09298e1)
   * - setup at ss
     - -1.964 ns (scan budget of every mode)
     - -2.002 ns in func and capture (now[0] to gate_enable[4], 24 endpoints)
   * - hold
     - met
     - -0.090 ns at ss, -0.152 ns at tt, -0.116 ns at ff (ring_wr_data[78] to ring_wr_data[87]/SCD)
   * - removal in shift, recovery in capture
     - -0.633 ns, -0.223 ns
     - met
   * - clock pin slew at tt, port registers near the mean
     - 1,024 pins up to 354 ps
     - pass
   * - slew and capacitance pins at ss
     - 1,361 and 195
     - 5,265 and 5
   * - antenna nets
     - 2
     - 1,130
   * - DRC, LVS, equivalence, gate-level simulation
     - pass
     - pass
   * - power on the workload, IR drop
     - 115.3 mW, 0.23%
     - 113.5 mW, 0.23%
   * - cell area, wire length
     - 775,177 um2, 6.23 m
     - 722,560 um2, 5.97 m

The slew misses sit on repair repeaters (``wire15515/A`` 2.863 ns at ss) that drive routed nets of much more
capacitance than the placement estimate gave them. Routed signal nets of 300 um and more carry 1.2 ohm and
0.19 fF per um, against the met2 figures of 0.83 ohm and 0.12 fF that the repairs before routing use. The setup
miss runs from ``now[0]_reg`` through 1.3 mm of repeated wire and a chain of ten and gates, each driving 25 to
60 fF of routed net in 0.65 to 1.05 ns. At global route the same layout's worst clk_sys path was -0.272 ns (on
time_sync), so the path lost at least 1.7 ns from the estimate to the extracted wires.

Reset bound in the flow
-----------------------

The flow constraints gave the reset pins their early and late arrival against scan_clk at its mean arrival, so
that the flow would see the removal check of shift. The 10 ns bound of the reset pins then counted from about
4 ns, the mean scan_clk arrival, where sign-off in func and capture counts it from the pin. That is all of r11's
-0.784 ns at global route. OpenSTA keeps one reference pin for both arrivals of one clock edge (a ``-max`` with a
plain clock after a ``-min`` with a reference pin moves the reference off both), so the late arrival is now
taken against a virtual clock ``reset_edge`` and the early one stays on scan_clk. Retimed on r11's global route::

    u_store/g_ring[0].u_ring/read_address[8]_reg/RESET_B (sky130_fd_sc_hd__sdfrtp_4)   10.334    6.546    3.788 (MET)
    u_clocks/u_rst_sys/stage1_reg/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    1.808    2.063    0.255 (MET)

The first line is the bound (r11: -0.784 ns), the second the removal check at ff. ``report_checks -from`` a
reset port did not end within 15 minutes in a session with these constraints, so the flow's reports name no
port as a start point.

Clock tree changes
------------------

Each change was tried on run r11's placement at the tree stage alone and timed with the measured wire figures.

.. list-table:: Tree stage on r11's placement, estimate with the measured clock wire figures
   :header-rows: 1

   * - tree
     - clk_sys insertion, skew
     - clk_ro insertion, skew
     - clk_sys root mux output
   * - r11 tree
     - 3.527 to 4.200 ns, 0.672 ns
     - 3.219 to 3.646 ns, 0.426 ns
     - 1.162 ns
   * - every level buffered, gates on the pin net, legalized before the balance, balanced on met4 figures
     - 3.445 to 4.000 ns, 0.555 ns
     - 3.001 to 3.452 ns, 0.451 ns
     - 0.952 ns
   * - the same with repeaters every 1,200 um and trunks and branches within 1,000 and 400 um
     - 3.891 to 4.433 ns, 0.542 ns
     - 3.223 to 3.566 ns, 0.344 ns
     - 1.017 ns
   * - every level buffered, gates on the pin net, legalized before the balance, balanced on the measured
       figures (kept)
     - 3.607 to 4.064 ns, 0.457 ns
     - 3.194 to 3.613 ns, 0.419 ns
     - 0.951 ns

Shorter hops and smaller trunks added a level on the far paths and 0.43 ns of insertion, so they were left out.
The kept tree still ends about 0.56 ns over the 3.5 ns insertion limit on clk_sys before the detours of routing.
Its far-east sinks sit 2.6 mm from the clk_sys pin, which takes two hops of about 0.55 ns each at the measured
capacitance after the 0.95 ns of the pin, gate and mux.

Before its balance, the tree stage of run r11 on the met4 figures had put the latest clk_sys sink at 3.50 ns:
1.11 ns from the pin to the root buffer inputs, 1.06 ns in two root hops to the east trunk (3.1 mm), 1.00 ns in
trunk and branch and 0.33 ns in the leaf. The clock nets stay at the default routing rule. The double-width rule on
met3 and met4 has been off since run r07, where global route did not converge with it, and run r10 overflowed in the
read channels without it, so it is tried again only once a global route of the taller read channels leaves met3 and
met4 tracks free along the root wires.

Run r12 to global route
-----------------------

Run r12 (commit d92079e, from synthesis at eight threads) gives the same placement as run r11, since neither
the reset constraint nor the clock wire figures change a stage before the tree. The tree stage ends with setup
met at ss in every group (clk_sys +0.061 ns, path delay +0.243 ns) and hold met at ff. Lines from
``build/ctu_r12/reports/cts_clocks.txt`` and ``grt.txt``::

    clk_sys  all         5286             3.600             4.060    0.460
    clk_sys  root mux output at 0.952 ns
    clk_ro   all         1873             3.176             3.550    0.374
    global route overflow: 52

.. image:: r12_congestion.png

The overflow sits where r11's did, along the north edges of ring 5 and ring 2. Setup at global route ends at
-1.793 ns on clk_sys, from ``time_sync`` to ``u_trigger/admit_time[16]_reg``: the input budget counts from the
mean clk_sys arrival of 3.620 ns, the capturing register is clocked at 3.199 ns, and a 1.353 ns hold delay cell
(``hold19624``, dlygate4sd3_1) stands on the ``time_sync`` input ahead of a six-stage carry chain. The reset bound
meets (path delay +0.777 ns, r11: -0.784 ns).

Timed on the global route's own wire estimate, the tree loses at global route what it gained at the tree stage:

.. list-table:: clk_sys at ss, tree-stage estimate against global-route estimate
   :header-rows: 1

   * - run
     - tree stage
     - global route
     - routed and extracted
   * - r11
     - 3.147 to 3.751 ns, 0.604 ns (met4 figures)
     - 3.282 to 4.154 ns, 0.872 ns
     - 3.553 to 4.702 ns, 1.149 ns
   * - r12
     - 3.600 to 4.060 ns, 0.460 ns (measured figures)
     - 3.318 to 4.149 ns, 0.831 ns
     - not routed

The global route follows the detours that the Steiner estimate of the tree stage does not see, and r11's
routed figures came out a further 0.27 to 0.55 ns later. With 52 overflow and the time_sync miss, r12 was not
routed. The tree needs its upper levels planned around the rings: the ring abstract blocks met1 to met4, every
routing layer of the block, so a trunk or root wire drawn across the macro field is routed around it through the
channels, and each detour adds wire that the balance never saw.

Run r13: signal wires at their extracted figures
------------------------------------------------

Run r13 repeated r12 at four threads with one change in flow/rc.tcl, signal wires estimated at the figures of
r11's routed nets of 300 um and more (``set_wire_rc -signal -resistance 1.2e-03 -capacitance 1.9e-04`` in place
of the met2 layer). The placement repair then grew the design from 51% to 53% of the core (3,129,046 against
3,016,969 um2 with the rings), the tree stage ended at -0.527 ns on clk_sys, and global route overflowed::

    met1            584955        264917           45.29%             5 /  0 / 2196
    met2            646779        301037           46.54%             0 /  8 / 3276
    Total          2356404        883912           37.51%            13 / 12 / 6178
    global route overflow: 6027

.. image:: r13_congestion.png

The overflow covers the east half of the upper read channel and spills over rings 5 and 7, as in the second try
of run r11, where repair repeaters on the read-data nets crowded the same channel. The change was not kept. The
slew misses after routing remain for the ECO round, and a repair that sees the extracted wire figures needs
room in the read channels first.

Not run
-------

Detailed route of r12, the ECO round on any layout of the current flow, the hand-off views, the own checks of a
final layout and the release were not run in this round. The clock tree figures of r12 after routing are not
measured.
