Run r20: the third closure round, by sizing alone, on run r18's layout
======================================================================

Run r20 ran the third closure round of commit d10b873 (``make closure3``, ``flow/closure3.tcl``) on run r18's
``9_closure`` (RTL fe960be), with the flow's extraction of that database that run r19 had made
(``closure3_parasitics``, whose input had not changed), at eight threads, in 1,306 s. The hand-off views, the own
checks and ``signoff run signoff/ctu.toml -j 8 --record`` followed at commit d78c5df, which makes ``10_closure``
the final layout.

.. image:: r20_layout.png

The round
---------

The second round's setup repair ended at +0.027 ns before its new nets were routed and at -0.056 ns after (run
r18), and a third round of the same kind with 0.1 ns of margin ended at -0.072 ns (run r19): the repairs time every
new buffer and changed net without wire. Sizing keeps every wire, so this round repairs setup by sizing alone
(``repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
-skip_pin_swap``), after moving the hclk root delay ahead of the roots (record of run r19). From
``reports/closure3.txt`` and ``logs/closure3.log``:

===============================================  ==================================================
step                                             figure
===============================================  ==================================================
on the flow's extraction of ``9_closure``        setup -0.056 ns, hold +0.056 ns, 255 slew and 0
                                                 capacitance pins, 0 antenna nets
hclk tree roots                                  both ``clkbuf_16`` again, one ``clkdlybuf4s25_2`` at
                                                 (454.5, 2006.0) um ahead of them
setup repair                                     three ``maj3_1`` to ``maj3_2`` (``_43755_``, ``_43965_``,
                                                 ``_63044_``): -0.056 to +0.073 ns with the changed nets
                                                 unrouted; hold needed no repair
legalization                                     largest move 3.2 um
nets routed again                                16
detailed route                                   0 violations after 4 iterations; no DRT-1231 stop
antenna rounds                                   1 net, 1 diode, then 0
===============================================  ==================================================

On the flow's extraction of ``10_closure``: setup +0.058 ns (no endpoint misses), hold +0.056 ns, 255 slew and 0
capacitance pins at ss. The route of the 16 changed nets took 15 ps of the sized cells' gain.

Sign-off
--------

``signoff run signoff/ctu.toml -j 8 --record`` on ``10_closure`` at commit d78c5df ended **SIGNOFF OPEN**: 29
checks passed, electrical open under its pending row, in 2,776 s (DRC the last). runs/signoff.csv holds its
figures.

====================  ==========================================================================================
check                 result
====================  ==========================================================================================
slack                 69 of 69 items: setup +0.0723 ns at ss in func and capture (run r18: -0.0557 ns), +4.818 ns
                      at tt (capture) and +5.638 ns at ff; hold +0.056 ns at ff; removal and recovery met in every
                      mode and corner
electrical            22 of 28 items; slew 255 pins at ss (worst ``route_repeater_28520879/A`` 1.075 ns), 5 at tt,
                      0 at ff; capacitance 0
clocks                27 of 27 items; port skew of scan_clk in shift at ss 0.751 ns (run r18: 0.816 ns)
drc, lvs, antenna     pass (DRC 3 of 3 items, router violations 0; LVS 10 of 10; antenna 1 of 1)
mutants, coverage     30 of 30 and 19 of 20 (control); lines 99.73%, branches 99.65%
power, ir             114.21 mW; 0.231% drop
others                pass: design, size, bench, structure, equiv, crossings, placement, grid, gatesim, macros,
                      parasitics, corners, rtl, constrained, exceptions, sdc, routing, goals
====================  ==========================================================================================

Cell area 780,069 um2, 65,887 placed cells. Under the flow constraints the flow's extraction read +0.058 ns at ss;
sign-off's +0.072 ns under each mode's constraints is 14 ps more (on run r18's layout the two agreed, and the flow
constraints are never looser than a mode's: record of run r18, section Flow against sign-off). The router's own
check in a fresh session reads 67 (34 metal spacing, 33 non-sufficient metal), as on ``9_closure``.

Own checks (``make own-checks THREADS=8`` on ``10_closure``): scan shift (16 chains), four-state reset, controller
pulses on the RTL, the controller netlist and the final netlist, floorplan, pin table and the readback of the
hand-off views pass (the Liberty model within 27 ps of flat timing at ss, 14 ps at tt and 5 ps at ff over 855 port
slacks); the clock tree check fails. At ss in func: clk_sys 3.620 to 4.643 ns (skew 1.023 ns), clk_ro 3.405 to
3.835 ns (skew 0.430 ns); tree slew up to 0.827 ns on clk_sys (24 pins over 0.5 ns), 0.645 ns on clk_ro and 0.265 ns
on hclk (run r18: 0.884 ns). Its negative cases were rejected as required.

Not done in this run: a release run, and the flow-against-sign-off slack table on this layout (it ran on run r18's).
