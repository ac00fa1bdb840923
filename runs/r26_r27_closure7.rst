Runs r26 and r27: the seventh closure round
===========================================

Both runs take run r25's ``13_closure`` (the clock ECO on the two slew rounds, RTL fe960be) through ``make
closure7`` (``flow/closure7.tcl``, writing ``14_closure``) at eight threads, each in a checkout and a copy of the
previous build folder of its own. Run r26 is the trial, in a checkout of commit 0ecb0ec with the new script and
stage added; run r27 is the same round from a clean checkout of commit d809548, whose ``flow/closure7.tcl``
differs from run r26's only in comment lines, and it is signed off with ``signoff run signoff/ctu.toml -j 8
--record``.

What sign-off of run r25 left
-----------------------------

Sign-off of ``13_closure`` counted 24 pins over the 0.5 ns slew limit at ss, 3 at tt and 2 at ff. They lie on ten
nets; on sign-off's ss parasitics (``report_check_types`` and the routed wires of the DEF):

=================================  ==================  =======  =============================================
net                                driver              load     worst pin, cause
=================================  ==================  =======  =============================================
clk_sys_tree_root_net17800         root17801 clkbuf_16 423 fF   trunk17800/A 1.352 ns; 2,311 um, 1,132 on
                                                                met1 and 1,040 on met2
clk_sys_tree_root_net17802         root17803 clkbuf_16 391 fF   trunk17794/A 0.634 ns; 1,901 um on met3/met4
clk_sys_tree_root_net17804         root17805 clkbuf_16 337 fF   trunk17799/A 0.541 ns; 1,485 um on met3/met4
net12688                           wire12689 clkbuf_16 232 fF   _65489_/D 0.540 ns; 1,103 um, 745 on met1
_16095_, _11535_, _16437_,         a222oi_1            4.7 to  _46477_/Y 0.565 ns down to _38637_/Y
_09623_, _08899_                                       6.1 fF  0.501 ns; the cell's only size
=================================  ==================  =======  =============================================

The three root buffers stand in the middle write channel at x = 1,284 to 1,321 um and drive the hops to trunks
in the east strip (x = 2,534 to 2,600 um). A clkbuf_16 reaches 0.5 ns at about 325 fF at ss (its Liberty, input
slew 0.3 ns), so each hop is over on its load alone. The buffers that drive the three roots
(``closure4_clock_repeater_421429``, ``..._521430`` and ``..._721432``, the first slew round's repeaters at x = 667
to 815 um) carry only 124 to 162 fF, each on a net that the root buffer alone loads.

Why the trunk17800 hop lay on met1 and met2
-------------------------------------------

The clock ECO (``flow/closure6.tcl``) set ``set_routing_layers -signal met1-met4 -clock met3-met4`` and routed the
hop again by the incremental global route; the hop is typed CLOCK in the database, as are all 959 tree nets. Three
trials on ``13_closure``, each changing the hop's pins inside ``global_route -start_incremental`` and
``-end_incremental`` and reading its guides (scratch scripts, not kept):

======================================================  ===========================================
setting                                                 guides of clk_sys_tree_root_net17800 (um)
======================================================  ===========================================
no pin changed (wire destroyed, a diode disconnected    unchanged: met1 1,393, met2 1,107, met3 34
and connected again)                                    (the route is kept)
signal met1-met4, clock met3-met4                       met1 1,321, met2 241, met3 231, met4 420
signal met3-met4 set before the start                   met1 52, met2 52, met3 1,518, met4 1,238
======================================================  ===========================================

So the incremental route gives a clock net the signal range, and only a net whose pins change is routed again.
The first try of the round set the signal range to met3-met4 after ``-start_incremental`` and before
``-end_incremental``: the nets kept 1,414 um of guides on met1 (``closure4_clock_repeater_net_421422``), so the
range is taken at the start. That try was stopped in its detailed route.

The round
---------

``flow/closure7.tcl`` reads the flow's extraction of ``13_closure`` (``make`` extracts it) and counts against
0.48 ns, as the slew rounds do: 13 nets over, the ten above and ``_03970_``, ``_06466_`` (a222oi_1 at 0.481 and
0.480 ns), ``net16449`` (buf_16, 0.481 ns) and ``split_net82`` (clkbuf_16, 0.480 ns).

1. Each clock buffer that drives a net over the limit, from a clock buffer whose net it alone loads, moves to half
   of the Manhattan way from that driver to its load centre, along x first (the channel): root17801 to
   (1,912, 1,120) um, root17803 to (1,792, 1,020), root17805 to (1,819, 1,123). Legalized with every other
   cell locked they landed 15.0, 0 and 0 um from those points. No stage is added to the tree.
2. Their input and output nets and the buffer nets ``net12688`` and ``net16449`` lose their wires and their eight
   antenna diodes, and are routed again with the signal and clock ranges at met3-met4 before the incremental
   route starts. ``split_net82`` has no diode and no moved cell, so it kept its route (listed in the round's
   report). The diodes' removal left gaps in the ANTENNA_ numbering. The second try of the round then stopped in
   its first antenna repair with a segmentation fault in ``RepairAntennas::setDiodeLoc``: the repair names its
   diodes from ANTENNA_1 up to the first free number and counts on from there (its constructor, read in the
   OpenROAD source), so after a gap it creates a name that exists and gets a null cell. The round now gives the
   freed names to the diodes of the highest numbers (ANTENNA_5602 to 5609), and the numbering stays 1 to 5,601.
3. The seven a222oi_1 split into an a221oi_2 and an and2_1 on the pair with the most setup slack (3.1 to 5.1 ns),
   routed on met1 to met4.
4. 72 nets routed again (64 that the edits changed, and the eight nets of the renamed diodes, whose pin names
   changed; the router follows their old guides). Detailed route 761 to 0 violations in five iterations; the
   antenna check found one net (``net11949``, a new split gate's input, met3 side area), repaired by one diode and
   routed 101 to 0; then 0 nets. Fill and supplies; 1,172 s.

The routed wires, read from the DEF of each layout:

====================================  ===========================  ===========================
net                                   run r25 (um by layer)        run r26 (um by layer)
====================================  ===========================  ===========================
closure4_clock_repeater_net_421422    met1 279, met3 312; 640      met3 1,182, met4 41; 1,262
clk_sys_tree_root_net17800            met1 1,132, met2 1,040,      met3 745, met4 494; 1,247
                                      met3 140; 2,311
closure4_clock_repeater_net_521423    met3 621, met4 40; 671       met3 1,136, met4 88; 1,265
clk_sys_tree_root_net17802            met3 1,367, met4 515; 1,901  met3 729, met4 419; 1,183
closure4_clock_repeater_net_721425    met3 502, met4 31; 542       met3 999, met4 135; 1,160
clk_sys_tree_root_net17804            met3 1,273, met4 182; 1,485  met3 807, met4 303; 1,118
net12688                              met1 745, met3 185; 1,103    met3 786, met4 71; 884
net16449                              met1 746, met3 207; 1,042    met3 957, met4 80; 1,050
====================================  ===========================  ===========================

(Lengths under 50 um on a layer left out; totals are of all layers.)

A timing round was tried after it (``make closure8`` of run r26's checkout, a script that repaired setup by sizing
and hold on the flow's extraction of ``14_closure``). That extraction read setup +0.075 ns and hold +0.049 ns, no
pin over the slew limit and no capacitance violation; the round added two hold buffers (``hold21583``,
``hold21584``) for the flow's hold margin of 0.05 ns and routed them, 662 s. It was not kept, since sign-off of
``14_closure`` met hold without it; its script was not committed.

Sign-off of run r26
-------------------

``signoff run signoff/ctu.toml -j 6 -D final=14_closure --out`` (a folder of its own, not recorded), with run r25's
pending rows in force: **SIGNOFF FAIL**, 29 checks passed. Electrical failed only because its pending row had
nothing left under it, and record only on the count of excepted endpoints (13,933 against the recorded 13,935, run
r25's). Both are answered in commit d809548 (the row removed) and by run r27's ``--record``.

.. image:: r26_layout.png

==========  ==========================================================================================
check       result
==========  ==========================================================================================
electrical  slew 0 pins over at ss, tt and ff (worst ring pin ``u_store/g_ring[0].u_ring/u_sram/addr1[6]``
            0.479 ns at ss, held to the design limit of 0.5 ns); capacitance and fanout 0
slack       69 of 69: setup +0.075 ns at ss in func and capture, hold +0.049 ns at ff
            (``u_trigger/u_leading/sums_compare[41]_reg/D``), recovery and removal met
clocks      27 of 27: port skew of scan_clk in shift at ss 0.784 ns (run r25 1.012 ns), now set by the early
            end (``u_regs/shadow_mask[481]_reg/CLK`` at 3.543 ns, mean 4.326 ns); clk_sys in func at ss
            0.384 ns (run r25 0.416 ns)
drc, lvs    pass; antenna pass (0 nets)
power, ir   114.5 mW; 0.232% drop
==========  ==========================================================================================

Own checks (``make own-checks FINAL=14_closure THREADS=8``): scan shift, four-state reset, controller pulses on
the RTL and on the final netlist, floorplan, pin table and the readback of the hand-off views pass (the model
within 27 ps of flat timing at ss); the clock tree check fails on insertion and skew only: at ss in func and
capture clk_sys 3.645 to 5.099 ns (skew 1.454 ns; run r25 5.139 and 1.495 ns), clk_ro 3.404 to 3.834 ns; at tt
clk_sys skew 0.843 ns. Tree slew is under 0.5 ns everywhere (worst 0.482 ns at ``clk_sys_tree_trunk17795/A`` at
ss; run r25: 5 pins over, worst 1.352 ns), so the clock slew row left signoff/pending. The negative cases were
rejected as required.

The router's own check of ``14_closure`` in a fresh session (``scripts/route_drc.tcl``) reads 68: 34 metal
spacing and 34 non-sufficient metal overlap, as run r25.

Run r27: the committed round, signed off
----------------------------------------

``make closure7 THREADS=8`` in a clean checkout of commit d809548, on a copy of run r26's build folder (so the
stages up to the clock ECO were up to date and only the round ran again): 1,426 s, and ``14_closure.odb``,
``14_closure.def`` and the round's report equal run r26's byte for byte (``cmp``), so the GDS stage was up to
date. Then, side by side, ``make own-checks THREADS=8`` and ``signoff run signoff/ctu.toml -j 8 --record``.

Sign-off ended **SIGNOFF PASS**: 30 checks passed (lock, rebuilt, design, size, bench, structure, equiv,
crossings, coverage, placement, gatesim, antenna, grid, parasitics, electrical 28 of 28, slack 69 of 69, power,
macros, corners, rtl, ir, exceptions, clocks 27 of 27, constrained, sdc, mutants, routing, lvs, drc, goals); not
applicable: frozen, levels, faults, and record, which wrote its 17 figures to runs/signoff.csv. Its figures equal
run r26's: setup +0.075 ns at ss, hold +0.049 ns at ff, 0 slew pins, scan_clk port skew in shift 0.784 ns, cell
area 785,774 um2 on 66,285 placed cells, 114.5 mW, 0.232% IR drop, 0 router violations.

Own checks: as run r26 (the same database); all pass except the clock tree check on insertion and skew.

What stays open: the own clock tree targets (insertion at most 3.5 ns and skew at most 0.6 ns) and the global
route's overflow, each on signoff/pending with its best figure and cause; and the final layout came from ``make``
stage by stage on copies of build folders (run r16's stages to the ECO round from a clean checkout, each later
round on a copy with its stamps), not from one ``make signoff`` from a clean checkout.

Noticed and left as they are: each try of the round left a file with a name of stray bytes in the checkout's top
folder, holding a global-route congestion report (as the closure rounds' antenna-gate routes did before); the
a222oi_1 split repeats the slew round's code (see the script's header).
