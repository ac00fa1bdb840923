Runs r44 to r46: clock nets on met3 and met4, and split tree nets in the ECO stage
=================================================================================

Run r43 (the ECO stage of ae6454e on run r37's routed layout, RTL a8b12f3) failed the own clock tree check on tree
slew at ss: 31 clk_sys pins at 0.618 ns and 26 clk_ro pins at 0.818 ns, and 2 clk_ro pins at 0.566 ns at tt. These
runs mend its cause in the route and ECO stages and lay out the same RTL again.

Cause
-----

The global-route stage gives clock nets the layers met3 and met4. The slow nets of run r37 lay in part on met1 and
met2 (the clk_ro hub net of ``clk_ro_tree_hub18730``, 1,130 um to two ribs, with 690 um of met1 along the channel
between rings 5 and 7; the clk_sys rib net of ``clk_sys_tree_rib18405`` with 670 um of met2 west of the macro
field), as their global-route guides already had. Trials on run r37's stage databases traced where this starts:

- a global route of the tree stage's database (4_cts) alone keeps both nets on met3 and met4;
- after the global-route stage's ``repair_design``, the rib net ``clk_sys_tree_rib_net18404`` held 754 um of met2;
- after its ``replace_repeater_chains``, the hub net ``clk_ro_tree_hub_net18729`` held 725 um of met1.

The placement repairs of the global-route stage add cells and nets in the same channels, and the router, with
met3 and met4 full there, moves clock nets down rather than raise the overflow.

Flow changes
------------

- 2f64681 (flow/clock_layers.tcl): before each detailed route, in the route stage and in each incremental route of
  the ECO stage, the guides of every clock net between tree cells (no register clock pin, macro pin or port) move
  up tile for tile, met1 to met3 and met2 to met4, with a stack from li1 to met4 at each pin tile. The router then
  lays these nets on met3 and met4.
- 236fd1b, 2c7c556 and 2c58284 (flow/eco.tcl): with the tree nets on met3 and met4, the slow nets are limited by
  their ``clkbuf_16`` drivers, and a repeater, which adds a level, is refused on most of them because their sinks
  lie near their domain's latest. A slow net whose driver is a clock buffer with three or more loads is split
  between the driver and a copy beside it, where the earliest sink below, counted 0.2 ns earlier, stays within
  0.55 ns of the domain's latest sink; not below a net or copy split in the same round. A net that may take
  neither gets a repeater where the nearest delay cell above it can take a faster step of 0.2 ns or more, which it
  then takes. The delay cells that the rounds make faster are judged against the domain's earliest sink on the
  round's extraction, before the round's edits.

Runs
----

r44, trial: route of 2f64681 and ECO stage of 236fd1b on run r37's global route
   Stages up to the global route taken from run r37 (inputs unchanged), the route stage of 2f64681 (0 router
   violations), then the ECO stage. On the routed layout, before the ECO stage (flow extraction, ss, func), the
   clock trees read clk_sys 3.731 to 4.139 ns (skew 0.407 ns) and clk_ro 3.057 to 3.451 ns (0.394 ns), both
   insertions lower than run r37's, and the slowest tree pins 0.533 ns (33 clk_sys pins, a rib net whose
   ``clkbuf_16`` drives 0.33 pF) and 0.581 ns (16 clk_ro pins, ``clk_ro_tree_hub_net18728``). The ECO stage of
   236fd1b split 17 nets in its first round and ended with setup -0.159 ns, 526 slew pins and no capacitance or
   antenna net on its own extraction. On its extraction at ss in func the clk_sys skew was 0.805 ns (3.328 to
   4.133 ns): trim_pads had taken one delay cell two faster steps (0.555 ns), judging it against an earliest sink
   read after the round's splits, whose new nets had no parasitics yet and read up to 0.4 ns early. clk_ro ended at
   2.888 to 3.383 ns (0.496 ns), and 0.592 ns at a rib behind ``clk_ro_tree_hub_net18729``, two ribs 5 um apart at
   1,130 um from their hub, which a split does not shorten. Over the three rounds the sinks below one split clk_sys
   rib got 0.36 ns earlier (3.83 to 3.47 ns). Views and sign-off were not run. These findings gave 2c7c556.

r45, a clean checkout of 2f64681
   ``make`` from an empty build folder reproduced run r37's synthesis netlist, tree database and global route and
   trial r44's routed database (6_final) byte for byte at eight threads (the SPEF header's date aside). Its ECO
   stage (236fd1b) was stopped for 2c7c556, and the machine was replaced before it ran again.

r46, a clean checkout, the present flow
   Commit 236fd1b checked out clean and built with ``make gds THREADS=8`` into an empty build folder (the route and
   earlier stages are those of 2f64681). Stage times, in seconds, on this machine: synthesis 66, floorplan 13,
   global placement 209, placement 568, tree 741, global route 2,375, route 2,870, finish 330, GDS 74. The route
   stage moved the guides of 51 clock nets up (6,790 um of met1 and met2 outside their pin tiles) and ended with 0
   violations. Before the ECO stage the layout reads as trial r44's::

      before: setup -0.346 ns, hold +0.054 ns, 1002 slew and 0 capacitance violations, 101 antenna nets

   The ECO stage's round 1 was tried at two split gains side by side at eight threads, with 2c7c556's guards: 0.3 ns
   (left seven slow nets, among them ``clk_ro_tree_hub_net18728`` at 0.581 ns, stopped in its first round) and 0.2
   ns (2c58284), which went on. Its rounds, on their own extraction:

   ::

      before:  setup -0.346 ns, hold +0.054 ns, 1002 slew and 0 capacitance violations, 101 antenna nets
      round 1: 18 clock nets over 0.45 ns: 13 split, 2 repeaters (on clk_ro_tree_hub_net18729, whose
               clk_ro_tree_pad19244 became a clkbuf_4, and on clk_ro_tree_rib_net18692); 3 left
               setup -1.219 ns, hold -0.000 ns, 763 slew and 1 capacitance violations, 1 antenna net
      round 2: 9 clock nets over 0.45 ns: 7 split; 2 left; clk_sys 28 delay cells faster, latest sink
               4.100 -> 4.086 ns; a buffer on net15796 for the antenna rule
               setup -1.230 ns, hold +0.033 ns, 557 slew and 1 capacitance violations, 0 antenna nets
      round 3: 4 clock nets over 0.45 ns, none split and no repeater (their sinks lie too early for a split
               and too late for a repeater); clk_sys 1 delay cell faster, latest sink 4.151 -> 4.088 ns
               setup -0.163 ns, hold +0.053 ns, 520 slew and 0 capacitance violations, 0 antenna nets
      npc:     1 pair (_64037_ beside _34837_), moved one site; none left

   The stage took 2 h 13 min, of which its first 80 min shared the machine with the stopped 0.3 ns trial.

   The checkout was then brought to 2c58284, whose flow/eco.tcl is the file that the stage ran, and the stage's
   result was stamped (``make eco STAMP_ONLY=1``) rather than run again.

Sign-off of run r46
-------------------

``make signoff THREADS=8`` ran ``signoff run signoff/ctu.toml -j 8`` with run r43's pending list and ended
**SIGNOFF OPEN** with 29 checks passed: slack and electrical are open under their rows, and the comparison
with runs/signoff.csv (run r43's figures) passed. Against run r43:

.. list-table::
   :header-rows: 1

   * - item
     - run r43
     - run r46
   * - antenna, DRC, LVS
     - clean, clean, pass
     - clean, clean, pass
   * - recovery, removal, hold
     - met in every mode and corner
     - met in every mode and corner
   * - setup
     - -0.163 ns at ss, 5 endpoints, 0.468 ns in all
     - -0.163 ns at ss in func and capture (``u_store/u_queue/g_slot[0].upper[0]_reg`` to ``g_slot[1].overrun[0]_reg``),
       6 endpoints, 0.440 ns in all
   * - electrical
     - 575 slew pins at ss, 5 at tt, none at ff (worst 0.947 ns); no capacitance pin
     - 520 slew pins at ss, 3 at tt, none at ff (worst 0.903 ns at ``wire14990/A``); no capacitance pin

Routing (0 router violations), clocks, equivalence, bench (18 of 18), gate-level simulation (24 of 24), coverage,
mutants, crossings, power (122.0 mW on the workload) and IR drop (0.23%) passed.

Own checks of run r46
---------------------

Scan shift (16 chains), four-state reset, controller pulses on the RTL, the controller netlist and the final
netlist, floorplan (utilization 45.98%), pin table, the test pin check and views readback (855 port slacks at each
corner) passed. The clock tree check failed at ss only:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_sys insertion, skew (ns)
     - clk_ro insertion, skew (ns)
     - tree slew over 0.5 ns
   * - ss_100C_1v60
     - 3.560 to 4.089, 0.528 (run r43: 3.726 to 4.175, 0.448)
     - 2.908 to 3.429, 0.521 (run r43: 3.118 to 3.475, 0.357)
     - 10 clk_sys pins at 0.504 to 0.505 ns in func, shift and capture; clk_ro at most 0.483 ns (run r43: 31
       clk_sys pins at 0.618 ns, 26 clk_ro pins at 0.818 ns)
   * - tt_025C_1v80
     - 1.931 to 2.275, 0.344 (run r43: 2.037 to 2.293, 0.255)
     - 1.602 to 1.903, 0.301 (run r43: 1.724 to 1.913, 0.189)
     - none (run r43: 2 clk_ro pins at 0.566 ns)
   * - ff_n40C_1v95
     - 1.275 to 1.509, 0.234 (run r43: 1.347 to 1.517, 0.169)
     - 1.060 to 1.264, 0.204 (run r43: 1.139 to 1.266, 0.127)
     - none (run r43: none)

The 10 clk_sys pins over the limit are the nine loads and the driver of ``clk_sys_tree_gated_root_net17869``. The
ECO stage's first two rounds left that net below nets split in the same round, and its third round refused a split
and a repeater on their guards. Every other tree net ends under 0.5 ns at every corner, among them the clk_ro hub
net that carried run r43's worst pins (``clk_ro_tree_hub_net18729``, with its repeater and the faster delay cell
above it) and ``clk_ro_tree_hub_net18728`` (0.483 ns at ``clk_ro_tree_rib18717/A`` after its split). Skew grew on
both domains, as the splits make the split branches earlier, and stays within 0.6 ns; clk_ro insertion stays
within 3.5 ns and clk_sys insertion fell by 0.086 ns. The own checks and sign-off each failed only where this
table and the sign-off table show.

Not run or not checked
----------------------

- Tree slew is not met: 10 clk_sys pins at ss, 5 ps over the limit. A fourth ECO round, or a split guard that
  lets a net below a split one be split in a later round within the same skew budget, was not tried.
- No sign-off run with ``--record`` was made on run r46, so runs/signoff.csv still holds run r43's figures.
- The area account and the scan_clk port skew were not read on run r46.
- Why trial r44's ECO stage left ``clk_ro_tree_hub_net18729`` at 0.592 ns, where the routed layout before it read
  0.497 ns, was not traced; in run r46 the net has a repeater.
- The split gain of 0.2 ns is counted, not measured per net: trial r44 saw a rib's sinks 0.36 ns earlier over three
  rounds, and run r46's skew (0.528 and 0.521 ns at ss) shows the margin that is left.
- The 0.3 ns variant of run r46's ECO stage was stopped in its first round and gives no figures.

.. image:: r46_layout.png
   :width: 800
