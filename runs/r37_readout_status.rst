Run r37: readout rate, STATUS synchronizers and the sign-off target
===================================================================

Commit a8b12f3 changes two modules. The readout sequencer issues the next column header, or after column 7 the
trailer, in the cycle in which it sees a column's last hit issued, so an event streams one word per clk_ro cycle
(design review, row E1). The register bank reads STATUS[0] and STATUS[1] through two-flop hclk synchronizers of the
reset flags, so ``hrdata`` no longer follows a reset pin between hclk edges (row E2). The same commit gives the
reset pins' capture exception the test sequence's rule as its reason (row R8). Commit 63d7e1c makes ``make signoff``
run the own checks beside sign-off and fail when either fails (row E3). The bench's overrun case checks the
readout rate, and reset_sys, reset_ro, resets_min and reset_ahb the STATUS edges under an ``hrdata`` monitor. Each
of these fails on the RTL of 8d472eb:

::

   reset_sys:  BENCH FAIL hrdata changed to 00000007 25.0 ns after the hclk edge in the data phase of  read 018
   reset_ro:   BENCH FAIL hrdata changed to 00000006 25.0 ns after the hclk edge in the data phase of  read 018
   reset_ahb:  BENCH FAIL  read 018 returned 00000008, expected 00000003
   resets_min: BENCH FAIL  read 018 returned 00000008, expected 00000003
   overrun:    BENCH FAIL trailer 4000800d: 41 words from the first column header took 49 clk_ro cycles

On the new RTL the full event of the overrun case streams 41 words in 41 cycles and the empty one 9 words in 9.

Layout
------

Commit 63d7e1c was checked out clean and built with ``make signoff THREADS=8`` into an empty build folder. The
sign-off part of that command ran on the bench cases of 63d7e1c, which still expected the old STATUS timing, so it
was stopped, the checkout was brought to a73034f (bench cases, test pin check, documents; no stage input changed,
and every stage stayed up to date) and ``make signoff THREADS=8`` was run again there. Stage times, in seconds:

.. list-table::
   :header-rows: 1

   * - synth
     - floorplan
     - global place
     - place
     - tree
     - global route
     - route
     - finish and GDS
     - ECO and GDS
     - views
     - own checks and sign-off
   * - 35
     - 7
     - 129
     - 414
     - 477
     - 1,972
     - 1,543
     - 189
     - 2,510
     - 266
     - 2,010

The layout took 2 h 6 min and the own checks and sign-off, run side by side, 34 min, so ``make signoff`` from a
clean checkout takes about 2 h 40 min at eight threads on this machine.

The global route ended with 0 overflow. Its repairs on the route's own parasitics read::

   before                 setup -1.496 ns, hold -0.732 ns, 9366 slew and 0 capacitance violations
   after repair_design    setup -1.592 ns, hold -0.732 ns, 804 slew and 0 capacitance violations
   after setup repair     setup -0.302 ns, hold -0.732 ns, 855 slew and 0 capacitance violations
   after hold repair      setup -0.302 ns, hold 0.100 ns, 855 slew and 0 capacitance violations

The detailed route ended with 0 violations and 103 antenna nets. The ECO stage began from setup -0.232 ns, hold
+0.056 ns, 1,038 slew violations and 103 antenna nets, repaired to 497 slew violations, routed 1,271 nets again,
stopped twice on DRT-1231 (``inc_dropped[3]_reg/RESET_B`` and ``u_store/u_accept/g_count[5].previous[8]_reg/RESET_B``
without an access point) and ended its antenna rounds with 1 antenna net. Its router then counted 6,529
violations. scripts/route_drc.tcl in a fresh session reads 60 (29 metal spacing, 31 non-sufficient metal overlap),
and sign-off's routing check reads 0.

Sign-off
--------

``signoff run signoff/ctu.toml`` ended **SIGNOFF FAIL** with 26 checks passed. Failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.425 ns at ss in func and capture, ``now[0]_reg`` to ``u_trigger/gate_enable[5]_reg``, 14 endpoints;
       recovery -1.275 ns at ss in capture, ``rst_ro_n`` to ``u_pointer_sync/stage1[7]_reg`` of ring 0, 155
       endpoints; hold met (+0.013 ns, shift at ff)
   * - electrical
     - 765 slew pins at ss, 51 at tt, 5 at ff, worst 1.942 ns at ``_64842_/A``; 1 capacitance pin
       (``wire22459/X``, 227.6 fF against 181.3 fF)
   * - antenna
     - 1 net, ``net15796`` on met1 at ``wire15796/A`` (ratio 426, at most 400)
   * - drc
     - 1 npc.2 spacing at (172.58, 812.02)
   * - record
     - against run r27's figures: cell area, excepted endpoints, power, setup slack and wire length differ

A second run, ``signoff run signoff/ctu.toml -j 8 -D final=7_eco --record`` at a73034f, gave the same result on
every other check and wrote the figures of this layout to runs/signoff.csv (setup slack -1.275 ns, the capture
recovery miss, hold +0.013 ns, cell area 811,372 um2, 120.9 mW).

A third run on the same layout, ``signoff run signoff/ctu.toml -j 8`` at commit 033ff97, whose signoff/pending holds a
row for each miss above (``ctu:slack``, ``ctu:electrical``, ``ctu:antenna``, ``ctu:drc``), ended **SIGNOFF OPEN**
with 27 checks passed. Every failed item is the one in the table above and carries its row, and record passed
(19 of 19) against the figures of this layout. SIGNOFF OPEN is not a sign-off.

LVS, routing, clocks (scan_clk port skew in shift 0.543 ns), equivalence, bench (18 of 18), gate-level simulation
(24 of 24), coverage, mutants, crossings, power (120.9 mW on the workload at tt) and IR drop (0.23%) passed.

The recovery miss and the worst slew share one net. ``wire22459``, a clkbuf_2 repeater that an earlier repair put
on the joint reset of clk_ro, drives 227.6 fF at a slew of 1.889 ns and takes 1.36 ns, and the ``and2_4`` behind it
another 1.35 ns, so the path from ``rst_ro_n`` arrives at 11.61 ns against its 10 ns bound. The ECO stage's repairs
ran on the routed layout before its own reroute of 1,271 nets, so they did not see the wires that the reroute left.
The setup miss is the path from the coarse time counter to the gate enables that runs r14 to r16 traced.
The npc.2 spacing was not traced. Its usual cause on this kit is a conb_1 tie cell beside another cell, which the
flow pads against.

Own checks
----------

The own checks ran beside sign-off: scan shift (16 chains, 7,870 flops), four-state reset, controller pulses on
the RTL, the controller netlist and the final netlist, floorplan, pin table, views readback and its negative cases,
and the new test pin check passed. The clock tree check failed:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_sys insertion, skew (ns)
     - clk_ro insertion, skew (ns)
   * - ss_100C_1v60
     - 3.728 to 4.174, 0.446
     - 3.053 to 3.530, 0.477
   * - tt_025C_1v80
     - 2.049 to 2.302, 0.253
     - 1.685 to 1.950, 0.265
   * - ff_n40C_1v95
     - 1.350 to 1.516, 0.167
     - 1.111 to 1.266, 0.155

``make signoff`` exited non-zero on this result. Run once more on the same layout with a stub in place of the
sign-off command that exits 0 (on the path of that run only), it still exited 2 after the own clock tree check
failed, so the target's status no longer rests on sign-off alone.

Skew is within 0.6 ns everywhere. Insertion is over 3.5 ns on both domains at ss (clk_ro by 0.030 ns), and the tree
slew is over 0.5 ns at 31 clk_sys pins (0.618 ns, balance pads ``clk_sys_tree_pad19032`` to ``19036``) and 34 clk_ro
pins (0.818 ns at ``clk_ro_tree_rib18715`` and ``18716``) at ss, and at 2 clk_ro pins at tt (0.566 ns). On the tree
stage's own estimate clk_ro read 2.997 to 3.715 ns (skew 0.718 ns), where run r35's read within 0.5 ns; the cause
was not traced.

The test pin check (scripts/check_test_pins.tcl) times ``scan_en`` and ``test_mode`` with both pins free, since every
sign-off mode holds them by case analysis:

.. list-table::
   :header-rows: 1

   * - item (ns)
     - ss
     - tt
     - ff
   * - ``scan_en`` setup to scan flop SCE (7,870), clock gate SCE (10), controller latch D (2)
     - 17.649, 20.550, 0.039
     - 21.658, 23.346, 3.041
     - 23.443, 24.509, 4.309
   * - ``scan_en`` hold, worst
     - 0.549
     - 0.275
     - 0.166
   * - ``test_mode`` recovery through the bypass muxes (4,336), latch D (2)
     - 17.269, 0.916
     - 21.619, 3.550
     - 23.450, 4.670
   * - ``scan_en`` fall to SCE pins against the capture bound, clk_sys and clk_ro
     - 6.837 of 26.356, 6.834 of 31.675
     - 3.845 of 26.360, 3.843 of 31.621
     - 2.617 of 26.423, 2.615 of 31.668

Area
----

scripts/area_account.tcl on the ECO stage's layout against the synthesized netlist (run r35 in brackets): repair
buffers 163,975 um2 in 14,899 cells (149,217), clock tree 36,800 um2 in 1,495 cells (35,535), hold buffers and delay
cells 4,757 um2 in 475 cells (3,173), antenna diodes 22,392 um2 in 8,948 cells (23,610), final logic 811,147 um2
(776,390). The new synchronizer adds two flops.

Not run or not checked
----------------------

No ECO was run on this layout for its sign-off misses, and no release run was made. The rate check covers one
window length (N = 4) with every column full or every column empty, not a mix or N = 16. The hrdata monitor does not
see a change within 10 ns of an hclk edge. The test pin check does not time the clock mux selects, and takes the
first capture pulse at the documented third functional edge, one period before the fourth edge that a simulation of
the controller alone gives.

.. image:: r37_layout.png
   :width: 800
