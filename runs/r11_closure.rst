Closure, first round: constraints, controller fix, floorplan and clock tree
===========================================================================

Run r11 takes the changes that run r10's sign-off pointed at through synthesis, floorplan, placement, the clock
tree and global route, at eight threads. The fourth try of global route ended at 61 overflow, and detailed route
on it ended without a violation. Figures are at ss_100C_1v60 on placement or global-route estimates unless stated, with the flow
constraints. The first three tries of global route ran on working states between commits 080f964 and aafde75, the
fourth on aafde75 from synthesis on.

.. image:: r11_congestion.png

RTL change after the freeze
---------------------------

The RTL moves from commit 16408fc to 09298e1, for design review row D13. Raising ``test_mode`` while ``scan_en`` was
already high switched a domain root from its running functional clock to scan_clk at once, and the pulse
simulation of the old controller measures a high phase of 0% of the period on clk_sys and 1.4% on clk_ro on that
transition. The requirements allow no pulse under 45% on any mode transition. The root select now rises only
through a latch on scan_clk (``u_scan_ready``) once a new flop on the functional clock (``func_quiet``) shows the
gate closed. Only ``rtl/ctu_clock_ctrl.v`` changed. Synthesis gives 42,701 cells against 42,606, of which the
controller adds one latch, one flop and one gate per domain. Bench 18 of 18, coverage 99.73% of lines and
99.65% of branches, mutants 30 of 30 overall and 19 of 20 in control logic, four-state reset and the pulse
simulation over every transition pass on the new RTL. Equivalence and gate-level simulation of a layout with the
new RTL are not run, since no routed layout of it exists.

Constraints
-----------

* The locked limits give the scan ports their 12 ns in shift only. In func and capture they keep their chain
  clock's delay and carry a false path with its reason. The early sign-off run on the placed database passes
  constrained, sdc, exceptions and taps.
* The reset pins' hold exception covers the functional clocks only, and the flow constraints give the reset pins a
  0 ns arrival against scan_clk, so the flow now sees the removal checks of shift. A first version with the shift
  budget of 12 ns as the late arrival broke the 10 ns bound of every reset path by about 9 ns and was stopped at
  placement.
* The stage hashes now take the flow constraints and the files that they source, not the mode constraints.

Floorplan and placement
-----------------------

The outline stays at the frozen figures (core 2,765.06 by 2,127.04 um, die 5,985,053 um2). clk_sys is on the west
edge at mid-height. Each ring's 32 capture registers stand in the first row outside the halo under their own
``dout1`` pins, held there through global placement. Placement then gives each read-data net a buffer at the east
mouth of its read channel. Placement timing meets at ss in every clock group (run r10: -0.054 ns on clk_sys).

.. list-table:: First load of the ring outputs at placement (pin to the load cell's origin)
   :header-rows: 1

   * - run
     - mean per ring
     - worst
   * - r10
     - 64 to 125 um
     - 169 to 291 um
   * - r11
     - 17.1 to 21.4 um
     - 25.6 um

Clock tree
----------

The clock tree stage was rebuilt to the plan in the specification, section Clock tree. Lines from
``build/ctu/reports/cts_clocks.txt`` (second try below, on placement estimates)::

    clk_sys  all         5286             3.004             3.571    0.566
    clk_sys  root mux output at 1.107 ns
    clk_ro   all         1873             2.928             3.214    0.286
    clk_ro   root mux output at 1.044 ns

.. list-table:: Tree at ss on placement estimates, from the root mux input to the sinks
   :header-rows: 1

   * - tree
     - clk_sys insertion, skew
     - clk_ro insertion, skew
     - clock pins over 150 ps at tt
   * - r10 tree on r10's placement
     - 3.217 to 3.838 ns, 0.621 ns
     - 2.158 to 2.711 ns, 0.553 ns
     - 440
   * - r10 tree on r11's placement
     - 2.873 to 3.544 ns, 0.671 ns
     - 2.465 to 2.765 ns, 0.300 ns
     - not measured
   * - new tree on r11's placement (second try)
     - 3.004 to 3.571 ns, 0.566 ns
     - 2.928 to 3.214 ns, 0.286 ns
     - 0
   * - new tree, third try
     - 3.134 to 3.701 ns, 0.567 ns
     - 3.057 to 3.263 ns, 0.205 ns
     - not measured
   * - new tree, fourth try
     - 3.147 to 3.751 ns, 0.604 ns
     - 2.941 to 3.201 ns, 0.259 ns
     - not measured

clk_sys ends 0.07 to 0.25 ns over the 3.5 ns insertion limit on estimates, and in the fourth try also 0.004 ns over
the 0.6 ns skew limit, before routing and extraction add to them. The latest sinks are the window-sum registers,
whose padded branches overshoot their target. A review of the section Clock tree after this run (design review,
rows R16 to R23) asks for a budget with a routing allowance, a finer pad cell and balance on legal positions. The
routed figures of the own clock tree check are not measured.

Global route
------------

.. list-table:: Global route, overflow at the end of 20 extra iterations
   :header-rows: 1

   * - try
     - change
     - overflow
     - where
   * - r10
     - channel heights 1:1:2:1:1, read data through ``dout1`` to the east strip
     - 273
     - the two read channels east of the vertical channel
   * - r11, first
     - heights from r10's routed nets (77.1, 94.1, 128.6, 94.1, 67.1 um), r10 tree
     - 10,624
     - over rings 3 and 5
   * - r11, second
     - read data through a buffer at the east mouth, new tree
     - 6,244
     - east half of the upper read channel, spilling over rings 5 and 7
   * - r11, third
     - heights 70.2, 107.9, 107.9, 114.8, 60.2 um
     - 7,308
     - west mouth of the middle write channel, spilling over rings 2 and 4
   * - r11, fourth
     - heights 70.2, 94.1, 128.6, 107.9, 60.2 um
     - 61
     - GCells along the north edges of ring 5 (upper read channel) and ring 2 (middle write channel), none over a
       ring

In the first try the repair put repeaters of the read-data nets on straight lines from the capture registers to
the readout in the east strip, across the rings, and legalization put them on both sides of a ring. About 120
nets then had pins on both sides of a ring, and each crossed some 60 GCells that the macro leaves without
capacity. The buffers at the channel mouths took that count to 14. The second and third tries showed that the
channels compete for one fixed height: the upper read channel needs more than 94 um, and the middle write channel
more than 108 um at its west mouth, where the write data of four rings and the trigger word enter. 234 nets
crossed the east half of the upper read channel in the second try, against 191 at the same place in run r10, 178
of them driven by repair repeaters.

Timing at global route: the second try ends at -2.211 ns on clk_sys (``time_sync`` to
``u_trigger/admit_time[14]_reg``), where the input budget counts from a mean clock arrival of 4.06 ns at the port
registers while the capturing register is clocked at 3.22 ns, and a 1.25 ns hold delay cell stands on the
``time_sync`` input. The third try ends at -0.219 ns on clk_sys and -0.471 ns on the reset bound (``path
delay``), with hold at ff at -0.122 ns after repair. The fourth try ends at -0.784 ns on the reset bound
(``rst_sys_n`` to ring 0's ``read_address`` registers, the joint reset of the clk_ro side), -0.272 ns on clk_sys
(``time_sync`` to ``admit_time[16]``) and a total of -267.1 ns, with hold at ff at -0.062 ns after repair. The
picture above is the fourth try's overflow.

Detailed route
--------------

Detailed route of the fourth try took 52 minutes at eight threads, beside a CI run, and ended with 0 violations
after 14 iterations. Global route skipped its antenna repair, since it still overflowed, so 1,130 nets break an
antenna rule after detailed route, for the ECO round's antenna rounds. Lines from ``build/ctu/logs/route.log``::

    Number of violations = 36004. 18705. 17219. 4651. 1499. 642. 246. 128. 104. 43. 4. 1. 1. 0.
    Total wire length = 5965141 um.
    [INFO ANT-0002] Found 1130 net violations.

.. list-table:: Detailed route against run r10
   :header-rows: 1

   * - run
     - violations after the first iteration
     - violations at the end
     - wire length
     - antenna nets before the ECO round
   * - r10
     - 34,024
     - 0
     - 6,317,969 um
     - 1,246
   * - r11, fourth try
     - 36,004
     - 0
     - 5,965,141 um
     - 1,130

Not run
-------

Fill, GDS, the ECO round, the hand-off views, the own checks of a final layout and the whole sign-off run were not
run on r11 in this round. The sign-off figures in the README and on the pending list stay those of run r10's
layout.
