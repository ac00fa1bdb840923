Runs r32 to r36: rows per channel, balance on the global route
==============================================================

Run r31 left the rib tree routed with 0.802 ns of clk_sys skew and 1.223 ns of clk_ro skew at ss, and a global
route with 97 overflow, so that antenna repair did not run before detailed routing. Runs r32 to r36 take the flow
from there. Each ran at eight threads in a checkout and build folder of its own.

Run r32: a clean checkout of 696b6b0's flow
-------------------------------------------

Commit c0ebfd5 was checked out clean and built with ``make signoff THREADS=8`` into an empty build folder. Its
routed ``6_final.def`` equals run r31's byte for byte (both come from run r27's placement, which is the same file).
The ECO stage began from setup -1.543 ns, 5,652 slew violations and 1,097 antenna nets, repaired down to 1,298
slew violations, routed 11,124 nets again, stopped once on DRT-1231 (``cfg_mask[498]_reg/RESET_B`` without an access
point) and was stopped by hand after about 45 minutes, since run r35 had taken over. Its stage times are in the
table at the end.

Global-route overflow
---------------------

Run r31's congestion report and routed DEF were traced to two causes (scratch scripts, not kept).

* The trigger word crossed the west half of the middle write channel twice. ``transport_word`` held its value
  unless ``send``, and synthesis merged that hold into the last gate of the word logic in the west band, so each
  bit's Q ran from the transport register at x of about 1,712 um back to x of about 960 um and its D east again.
  Those 31 nets took the channel from 2.14 to 2.38 nets per um of height, over the 2.2 tracks per um that the
  global route finds in the tile columns of the met4 straps. The register now loads every cycle, with the word
  zeroed between triggers, since ``trig_word`` takes it only behind ``transport_valid``. Design, bench, coverage
  and mutants pass on that RTL (``signoff run --only lock,design,bench,coverage,mutants``).
* Each macro top edge stood 0.8 um above a multiple of 6.9 um, the global route's tile, so the first tile row of
  the channel above held a sliver of the macro and had almost no vertical capacity. All 52 vertical overflow of
  run r31 stood in those rows. The edges now stand on a multiple of 6.9 um.

A reroute of run r31's global route with both changes made in memory read 0 overflow (91 without them, in that
session without constraints).

Rows per channel and balance on the global route
------------------------------------------------

The tree stage now gives each group of leaves its own row: west of the macro field, east of it, and each channel or
edge strip inside it (specification, section Levels). It balances the trees on a global route of the block with
the layer figures fitted to run r27's routed extraction, routing the padded nets again after each round, and
reports the tree on that route. The hclk mux's scan clock input gets two delay cells, so that the hclk flops are
not the early end of scan_clk's port registers in shift. Hold is no longer repaired in the tree stage and before
the global route, but once after it, on its parasitics.

Trial r33 built this tree on run r27's placement with hold still in the tree stage and was stopped in its global
route stage. Trial r34 built it with hold moved to the global route stage. On run r27's placement the tree stage read:

.. list-table::
   :header-rows: 1

   * - run, estimate
     - clk_sys insertion, skew (ns)
     - clk_ro insertion, skew (ns)
   * - r31, placement
     - 3.465 to 3.709, 0.244
     - 2.945 to 3.160, 0.215
   * - r34, global route
     - 3.892 to 4.252, 0.360
     - 3.012 to 3.424, 0.412

Run r34's global route stage found 919 hold endpoints on the route's parasitics (-0.897 ns) and put in 1,466 hold
cells in about 20 minutes, and its route overflowed 59. It was not routed further.

Run r35: the flow of 20ca866 from a clean checkout
--------------------------------------------------

Commit 20ca866 was checked out clean and built with ``make signoff THREADS=8`` into an empty build folder. The
detailed route was stopped once by hand and started again by the same command, which took the earlier stages'
results by their stamps.

The tree stage read clk_sys 3.648 to 3.975 ns (skew 0.328 ns) and clk_ro 3.042 to 3.448 ns (0.406 ns) on its
global route. The global route ended with **0 overflow** (run r31: 97), so its antenna repair ran (8,981 diodes),
and hold repair on its parasitics found 318 endpoints and put in 314 hold cells. The detailed route ended at 0
violations with 85 antenna nets (run r31: 1,097). The ECO stage began from setup -2.142 ns and 7,027 slew
violations on the flow's extraction, routed 11,062 nets again, and took 5,594 s.

.. image:: r35_layout.png

The own clock check on the ECO stage's layout, at every corner and mode:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_sys insertion, skew (ns)
     - clk_ro insertion, skew (ns)
   * - ss_100C_1v60
     - 3.608 to 4.062, 0.455
     - 3.001 to 3.468, 0.466
   * - tt_025C_1v80
     - 1.983 to 2.275, 0.292
     - 1.653 to 1.917, 0.265
   * - ff_n40C_1v95
     - 1.301 to 1.482, 0.181
     - 1.084 to 1.271, 0.187

Skew is within 0.6 ns on both domains at every corner, and clk_ro insertion within 3.5 ns. clk_sys insertion
misses by 0.56 ns (floor 3.54 ns). The check still fails on tree slew: 17 clk_sys pins at up to 0.511 ns (balance
pads) and 31 clk_ro pins at up to 0.611 ns (``clk_ro_tree_rib17646`` to ``17651``), not yet traced.

``signoff run signoff/ctu.toml`` (from ``make signoff``) ended **SIGNOFF FAIL** with 28 checks passed. slack failed
(setup -2.311 ns, hold -0.025 ns), electrical failed (13 of 28 items), and record failed against run r27's figures.
clocks passed 27 of 27, with scan_clk's port skew in shift at 0.378 ns (run r27: 0.784 ns), so the hclk scan input
pad serves. DRC, LVS, antenna, equivalence, gate-level simulation, crossings, routing, power and IR passed. The own
pin table check failed, as it must on this commit: the east pins moved by one or two tracks with the macro edges,
and the table was written again in e0c5fd0. Scan shift, reset, controller pulses and the floorplan check passed.

The area account (scripts/area_account.tcl) of the ECO stage's layout against run r27's final layout:

.. list-table::
   :header-rows: 1

   * - class
     - run r27 (um2)
     - run r35 (um2)
   * - repair buffers
     - 143,431 (12,556 cells)
     - 149,217 (13,193 cells)
   * - clock tree
     - 25,989 (1,062 cells)
     - 35,535 (1,434 cells)
   * - hold buffers and delay cells
     - 17,439 (1,754 cells)
     - 3,173 (317 cells)
   * - antenna diodes
     - 14,023 (5,604 cells)
     - 23,610 (9,435 cells)
   * - final logic
     - 785,548
     - 776,390

Hold cells fell to a fifth, since hold is repaired once against the balanced tree. Repair buffers did not fall,
because the repairs before routing still see the placement estimate, and the ECO stage made up the difference.
The clock tree grew by the pads of the balance (314 on clk_sys, 70 on clk_ro in the last pass), and the diodes by
the antenna repair at the global route, which had not run before on an overflowed route.

Trial r36: repair on the global route
-------------------------------------

Trial r36 took run r35's tree stage and ran repair_design, setup repair and hold repair on the global route's
own parasitics, inside an incremental route (the global route stage of e0c5fd0, with progress lines added). On the
route, before the repairs, setup read -1.99 ns with 9,078 slew violations; repair_design took 28 minutes to 822,
setup repair 46 s to +0.045 ns, and hold repair, which may break setup, left -0.355 ns. The stage took 2,443 s, the
global route kept 0 overflow, and the detailed route ended at 0 violations (91 antenna nets). The routed layout
entered the ECO stage at setup -0.150 ns and 1,016 slew violations (run r35: -2.142 ns and 7,027), with clk_sys
3.609 to 4.023 ns (skew 0.413 ns) and clk_ro 2.992 to 3.418 ns (0.426 ns) at ss on the flow's extraction. Its ECO
stage ended its second repair at 505 slew violations and was still running when this record was written; it was
not signed off.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - run r32 (s)
     - run r35 (s)
   * - synthesis
     - 73
     - 70
   * - floorplan
     - 10
     - 14
   * - global placement
     - 179
     - 295
   * - placement
     - 617
     - 611
   * - tree
     - 760
     - 887
   * - global route
     - 564
     - 604 (r36: 2,443)
   * - detailed route
     - 2,983
     - 3,148 (second start)
   * - fill and GDS
     - 374
     - 329
   * - ECO stage and its GDS
     - stopped
     - 5,650
   * - views
     - not run
     - 453
   * - own checks and sign-off
     - not run
     - about 6,000

Run r35 took about 4.6 hours of stage time from synthesis to the views at eight threads, while other runs shared
the machine, and the own checks with sign-off about 1.7 hours more. That is over the five hours the release run
needs, and the ECO stage is the largest part, so the repairs on the global route (trial r36), which leave the ECO
stage far less to do, are the next step.
