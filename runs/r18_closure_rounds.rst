Run r18: two closure rounds on run r16's ECO database
=====================================================

Run r18 ran the closure stage (``make closure``, commit 4ea9591) and the second closure round (``make closure2``,
commit 6f37384) on the ECO database of run r16 (``7_eco``, RTL fe960be), in a build folder that holds run r16's
results up to ``7_eco`` with their stamps, at eight threads. The hand-off views, the own checks (``make own-checks``)
and ``signoff run signoff/ctu.toml -j 8 --record`` followed at commit 5ca1dae, which makes the second round's
database (``9_closure``) the final layout. The same closure stage without the hclk change below (commit 8710842)
ran beside it on a copy of the same inputs, as a fallback; its result was only extracted and timed.

.. image:: r18_layout.png

First round (``8_closure``)
---------------------------

From ``reports/closure.txt`` and ``logs/closure.log`` (5,890 s, with the fallback run sharing the machine):

===============================================  ==================================================
step                                             figure
===============================================  ==================================================
on the flow's extraction of ``7_eco``            setup -1.632 ns, hold +0.042 ns, 1,878 slew and 18
                                                 capacitance pins, 2 antenna nets
hclk tree roots                                  ``hclk_tree_root18215`` and ``18216``, ``clkbuf_16`` to
                                                 ``clkdlybuf4s25_2`` (section Scan clock below)
detour passes                                    six, 18 load pins moved onto ``now[0]`` to ``now[5]``
                                                 and ``_36606_/Y``; setup -1.632 to -0.614 ns, TNS
                                                 -16.75 to -1.30 ns; 4 buffers left without a load
repeaters on the route                           658 nets, 689 ``buf_8``; largest legalization move
                                                 32.8 um
``repair_design``                                1,915 slew violations found, 656 cells resized,
                                                 19 buffers
setup and hold repair (new nets without wires)   setup -0.253 to +0.031 ns; 7 hold buffers
nets routed again                                2,866, 175 of them still over a limit
detailed route                                   0 violations after 8 iterations; no DRT-1231 stop
antenna rounds                                   212, 7, 2, 2 and 2 diodes; 2 nets left
                                                 (``read_waypoint386/A``, ``wire15079/A``), a ``buf_16``
                                                 before each, then 0
===============================================  ==================================================

Sign-off of ``8_closure`` (``-D final=8_closure``, its own ``--out``) was stopped during DRC, once the second
round's result was better; every other check had ended. antenna passed (0 nets), clocks passed on every item
(the only failing item was its pending row, which had nothing under it), LVS passed; setup -0.755 ns at ss in func
and capture, ``now[0]_reg/Q`` to ``u_store/u_accept/stage1_start[16]_reg/D``, 4 endpoints, 1.146 ns in all;
slew 499 pins at ss (worst ``wire15344/A`` 1.844 ns), 52 at tt, 13 at ff; capacitance 0. The flow's extraction of
``8_closure`` read the same setup (-0.755 ns) and 499 slew pins.

The path left by the first round goes from ``now[0]_reg`` at (523, 152) um through the count bit's fanout tree to
(947, 1561) and (1694, 1569), then along four of the round's repeaters, which follow the router's wire south to
(1881, 1104), east to (2762, 1314) and back to ``_63034_`` at (2463, 1575): the accept stage's comparison stands
3.4 mm from the count register, so a detour move does not apply, and its cells (``maj3_1``, ``nand2b_1``) were
still at their smallest size.

The fallback run (without the hclk change) ended at setup -0.769 ns, 481 slew pins and 0 capacitance pins on the
flow's extraction, 0 antenna nets.

Second round (``9_closure``)
----------------------------

The first round's route takes some nets on new paths, and its repairs size buffers without wire, so a few hundred
pins stay over the slew limit. The second round (``flow/closure2.tcl``) plans repeaters again on the first round's
routed wires, repairs on the flow's extraction of ``8_closure``, routes the changed nets and runs the antenna
rounds. From ``reports/closure2.txt`` and ``logs/closure2.log`` (2,125 s):

===============================================  ==================================================
step                                             figure
===============================================  ==================================================
on the flow's extraction of ``8_closure``        setup -0.755 ns, hold +0.048 ns, 499 slew and 0
                                                 capacitance pins, 0 antenna nets
repeaters on the route                           161 nets, 105 ``buf_8``; largest move 37.3 um
``repair_design``                                1,250 slew violations found, 139 cells resized,
                                                 7 buffers
setup repair (new nets without wires)            -0.873 to +0.027 ns (8 cells resized, 7 pin swaps);
                                                 1 hold buffer; one new cell moved 219.8 um in the
                                                 second legalization (existing cells at most 41.8 um)
nets routed again                                592, 86 of them still over a limit
first route                                      stopped on DRT-1231 at
                                                 ``u_store/g_ring[1].u_ring/write_pointer[5]_reg/RESET_B``
                                                 (net ``split_net197`` routed again); the router then
                                                 counted 878 for every later route of the session
antenna rounds                                   20 diodes; 0 nets
===============================================  ==================================================

The router's own check in a fresh session (``scripts/route_drc.tcl``) reads 67 on ``9_closure`` (34 metal spacing,
33 non-sufficient metal), against the 878 of the stopped session, the same kind of count as on run r16's ``7_eco``
(61).

On the flow's extraction of ``9_closure``: setup -0.056 ns, TNS -0.070 ns, hold +0.056 ns, 255 slew and 0
capacitance pins at ss, 0 antenna nets; 767 ``buf_8``, 17 ``buf_12`` and 10 ``clkbuf_16`` repeaters of the two
rounds in the layout.

Scan clock
----------

In shift, scan_clk reaches the hclk flops through ``u_hclk_mux`` and the hclk tree, and the clk_sys and clk_ro
flops through their controllers and the longer domain trees. Sign-off holds every register on a port path within
1.2 ns of the clock's mean arrival; in run r16 the hclk flops were the early end (``u_regs/shadow_mask[481]_reg``
at 3.003 ns against a mean of 4.244 ns, mid of early and late, 115 of 4,611 registers over). On run r16's layout
and sign-off extraction at ss (before routing), the mid arrivals of all 7,872 domain clock pins were measured with
each change:

==================================================  ===============  ================  ==================
hclk tree roots                                     hclk flops from  mean of all pins  registers over
                                                                                       mean - 1.2 ns
==================================================  ===============  ================  ==================
two ``clkbuf_16`` (run r16)                         3.003 ns         4.246 ns          115
one ``clkdlybuf4s25_2``                             3.044 ns         4.267 ns          34
both ``clkdlybuf4s25_2``                            3.478 ns         4.311 ns          0
==================================================  ===============  ================  ==================

Both roots became ``clkdlybuf4s25_2`` in the first round. The whole hclk tree moves together, so hclk's own paths,
its port budgets (counted from its mean arrival) and its crossings (bounded without latency) keep their margins.
Sign-off's clocks check passed on ``9_closure`` (section Sign-off). The own clock tree check, though, found the
weak root on the longer of the two trunk wires: 0.884 ns of slew at ss at ``hclk_tree_root18215/X`` and
``hclk_tree_trunk18213/A`` (0.520 ns at tt), over its 0.5 ns tree slew limit. The third closure round puts the
delay ahead of the roots instead (records of runs r19 and r20, ``flow/closure3.tcl``).

Sign-off
--------

``signoff run signoff/ctu.toml -j 8 --record`` on ``9_closure`` at commit 5ca1dae ended **SIGNOFF OPEN**: 28 checks
passed, slack and electrical open under their pending rows, in 2,629 s (DRC the last). runs/signoff.csv holds its
figures.

====================  ==========================================================================================
check                 result
====================  ==========================================================================================
drc, lvs              pass (DRC 3 of 3 items, router violations 0; LVS 10 of 10)
antenna               pass (1 of 1 item)
slack                 67 of 69 items; setup -0.0557 ns at ss in func and capture,
                      ``u_trigger/admit_time[1]_reg/Q`` to ``u_trigger/age[16]_reg/D``, 2 of 17,386 endpoints,
                      0.070 ns in all; met at tt (+5.272 ns in func) and ff; hold +0.056 ns (ff), removal and
                      recovery met
electrical            22 of 28 items; slew 255 pins at ss (worst ``route_repeater_28520879/A`` 1.075 ns), 7 at tt,
                      0 at ff; capacitance 0
clocks                27 of 27 items; port skew of scan_clk in shift at ss 0.816 ns (run r16: 1.2408 ns)
mutants, coverage     30 of 30 and 19 of 20 (control); lines 99.73%, branches 99.65%
power, ir             114.21 mW; 0.231% drop
others                pass: design, size, bench, structure, equiv, crossings, placement, grid, gatesim, macros,
                      parasitics, corners, rtl, constrained, exceptions, sdc, routing, goals
====================  ==========================================================================================

Cell area 780,023 um2 (run r16: 762,649 um2, +2.3% for the two rounds' repeaters, resizing and gate buffers);
65,885 placed cells, utilization 52.9%. The flow's extraction of ``9_closure`` read the same setup (-0.056 ns) and
the same 255 slew pins as sign-off.

Own checks (``make own-checks THREADS=8`` on ``9_closure``): scan shift (16 chains), four-state reset, controller
pulses on the RTL, the controller netlist and the final netlist, floorplan, pin table and the readback of the
hand-off views pass (the Liberty model within 27 ps of flat timing at ss, 14 ps at tt and 5 ps at ff over 855 port
slacks); the clock tree check fails. At ss in func: clk_sys 3.620 to 4.643 ns (skew 1.023 ns), clk_ro
3.405 to 3.834 ns (skew 0.430 ns); tree slew up to 0.827 ns on clk_sys (``clk_sys_tree_trunk17800/A``), 0.645 ns on
clk_ro and 0.884 ns on hclk (above). Its negative cases were rejected as required.

Flow against sign-off
---------------------

``make compare-slack`` on ``9_closure`` (hand-off extraction; each mode's SDC and the flow SDC in a session of their
own at each corner, against this sign-off run's figures) reported 19 of 36 rows flagged. Every flagged row is the
flow SDC's: each mode's own session agrees with sign-off within 0.1 ps in all 36 rows where both have a figure, and
the flow SDC is never looser than sign-off. The flow SDC leaves scan_en and test_mode free, so it times at once
what the modes time apart, and its worst path of a row can belong to another mode:

- setup at ss is the same path in all three (-0.0557 ns, func and capture); every hold row agrees within 0.1 ps;
- setup at tt and ff (flow 2.929 and 4.235 ns against 5.272 and 5.638 ns in func) ends at the controllers' latch
  ``u_scan_ready/D``, which the flow times as a path of one cycle and shift bounds with a maximum delay of 10 ns
  without clock latency (specification, section Timing constraints);
- recovery (flow 0.316 ns at ss) is capture's reset recovery at ``read_address[7]_reg/RESET_B``, equal to
  capture's figure at each corner; func and shift read more;
- removal in shift reads 0.186 to 0.505 ns more than the flow, which takes func's; capture has no removal check in
  sign-off (the flow's figure stands alone there).

Not done in this run: a release run.
