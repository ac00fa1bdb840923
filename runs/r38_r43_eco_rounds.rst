Runs r38 to r43: ECO rounds on their own extraction, clock tree repair on the routed wire, antenna and npc
==========================================================================================================

Run r37's layout of the present RTL (a8b12f3) failed five items that the layouts before it met: one antenna net,
one npc.2 spacing, recovery in capture, clk_ro insertion and the clock tree slew. These runs mend their causes in
the flow and lay out the same RTL again. Each starts from run r37's stage databases, whose inputs are unchanged
(every stage up to the GDS of the routed layout is up to date by content), so only the ECO stage and what follows
it run again, at eight threads.

Causes
------

Recovery and the capacitance pin
   The ECO stage repaired on the extraction of the routed layout and then routed 1,271 nets again without
   timing the result. Its own repeater ``wire22459``, a clkbuf_2 put on the joint reset of clk_ro on a
   wire-load estimate, drove 227.6 fF of routed wire at 1.889 ns. A repair_design on run r37's final
   extraction upsizes it to a buf_12 and clears the capacitance pin, but inserts repeaters whose nets are again
   estimated without wire. The stage now runs up to three rounds, each on the extraction of the round before.

Antenna
   ``net15796``, 450 um of met1 into a buf_8, kept a ratio of 426 through four antenna rounds with five diodes
   beside the gate, which the route joined to the net above met1; the repair skips nets that have diodes
   (GRT-0243). Such a net is now split by a buf_8 half way to the gate in the next ECO round.

npc.2
   An ``and2_0`` (``_64037_``) abuts an ``a222oi_1`` (``_34837_``) at x = 172.50 um since the placement stage.
   Both draw nitride poly cut to their edges, the a222oi_1 up to 1.350 um and the and2_0 up to 1.345 um beside
   its edge, rising at 0.16 um from it, so the merged shape has a notch 0.16 um wide and 5 nm deep, under the
   0.27 um spacing. flow/npc_pairs.py merges the npc of every kind of abutting pair from the kit's cell layouts:
   of 5,009 kinds on run r37's layout it flags this pair and no other, and with the and2_0 moved one site it flags
   none.

Clock tree slew
   The slow tree nets lie in part on met1 and met2, although the global route is given met3 and met4 for clock
   nets: the hub net of 1,130 um from ``clk_ro_tree_hub18730`` to two ribs has 690 um of met1, and the rib net of
   ``clk_sys_tree_rib18405``, which carries the latest clk_sys sinks, 670 um of met2. The global route's guides
   already hold those layers (724 and 759 um); why the router put them there was not traced. The tree stage's own
   estimate put the first net at 0.997 ns and the second at 0.412 ns, against 0.818 and 0.618 ns routed.

clk_ro insertion
   The latest clk_ro sinks sit 0.030 ns over 3.5 ns behind a balance pad.

Runs
----

r38, tree-stage slew repair (flow/cts.tcl, not kept)
   A repeater on every tree net over 0.35 ns on the tree stage's global route, ahead of the balance: 58 nets and
   66 repeaters in the first round. The stage's estimate of insertion rose from 3.761 to 4.074 ns to 4.064 to
   4.372 ns on clk_sys and from 2.997 to 3.715 ns to 3.542 to 3.847 ns on clk_ro, since the repeaters add a level
   to most branches. Stopped in the detailed route; the change was taken out.

r39
   The ECO stage of r40 without the npc step, stopped in its first round when the npc step was added.

r40, the ECO rounds with a repeater on every slow tree net
   The ECO stage with the rounds, the clock repeaters without the guard on the latest sinks, the pad step and the
   npc step, from run r37's routed layout. The stage took 3,526 s. Its rounds, each timed on its own extraction
   (flow constraints, ss for setup and slew):

   ::

      before:  setup -0.232 ns, hold +0.056 ns, 1038 slew and 0 capacitance violations, 103 antenna nets
      round 1: 19 clock nets over 0.45 ns, 22 repeaters
               setup -1.233 ns, hold -0.015 ns, 677 slew and 1 capacitance violations, 0 antenna nets
      round 2: setup -1.230 ns, hold +0.053 ns, 525 slew and 1 capacitance violations, 0 antenna nets
      round 3: setup -0.251 ns, hold +0.054 ns, 513 slew and 0 capacitance violations, 0 antenna nets
      npc:     1 pair (_64037_ beside _34837_), moved one site; none left

   ``make signoff`` ran sign-off with run r37's pending list: **SIGNOFF FAIL**, 26 passed. Antenna and DRC failed
   only because nothing failed under their rows any more, record on the setup slack figure of runs/signoff.csv;
   slack (setup -0.251 ns on 6 endpoints, ``u_store/u_queue/g_slot[0].upper[0]_reg`` to
   ``g_slot[1].overrun[0]_reg``; recovery and hold met) and electrical (513 slew pins at ss, 3 at tt, 0 at ff, no
   capacitance pin) were open under their rows. LVS, routing and the rest passed. The own clock check: tree slew
   at most 0.448 ns (clk_sys) and 0.432 ns (clk_ro) at ss, but clk_sys 3.726 to 4.411 ns with skew 0.685 ns, over
   the 0.6 ns limit, and clk_ro 3.120 to 3.556 ns. The repeaters moved the latest clk_sys sinks, which lie behind
   the slow rib net of ``clk_sys_tree_rib18405``, by 0.24 ns.

r41 and r42, the guard on the latest sinks and an antenna split inside the antenna rounds
   With the guard, only two clk_ro rib nets got a repeater. In both runs ``net15796`` still broke the rule in the
   third antenna round of the first ECO round and was split there, through OpenDB (r41) and by the resizer (r42).
   Both detailed routes then stopped with DRT-0206 on that net, whose global-route guides still led to the old
   gate. The split now happens in the next ECO round, among its other edits.

r43, the present flow (commit ae6454e)
   The ECO stage of ae6454e from run r37's routed layout (RTL a8b12f3), then the views and ``make signoff``. The
   stage took 3,623 s:

   ::

      before:  setup -0.232 ns, hold +0.056 ns, 1038 slew and 0 capacitance violations, 103 antenna nets
      round 1: 19 clock nets over 0.45 ns, 2 repeaters (clk_ro ribs 18691 and 18692); 17 left, their
               domain's latest sinks within 0.3 ns below them
               antenna rounds: 103, 8, 1, 1, 1 nets, then 0
               setup -1.240 ns, hold +0.056 ns, 803 slew and 1 capacitance violations, 0 antenna nets
      round 2: pads: clk_sys 9 cells faster, latest sink unchanged at 4.174 ns; clk_ro 1 cell faster,
               3.530 -> 3.471 ns
               setup -1.203 ns, hold +0.053 ns, 581 slew and 1 capacitance violations, 0 antenna nets
      round 3: setup -0.163 ns, hold +0.037 ns, 575 slew and 0 capacitance violations, 0 antenna nets
      npc:     1 pair (_64037_ beside _34837_), moved one site; none left

   The antenna split was not needed: ``net15796`` was mended by the fifth antenna round of the first ECO round.

Sign-off of run r43
-------------------

``make signoff THREADS=8`` ran ``signoff run signoff/ctu.toml -j 8`` with run r37's pending list and ended
**SIGNOFF FAIL** with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - item
     - run r37
     - run r43
   * - antenna
     - 1 net (``net15796``, ratio 426 against 400)
     - clean; the check fails only because nothing fails under the row ``ctu:antenna``
   * - drc
     - 1 npc.2 spacing at (172.58, 812.02) um
     - clean; the check fails only because nothing fails under the row ``ctu:drc``
   * - recovery, removal
     - recovery -1.275 ns at ss in capture (``rst_ro_n``, 155 endpoints)
     - met in every mode and corner
   * - setup
     - -0.425 ns at ss (``now[0]_reg`` to ``u_trigger/gate_enable[5]_reg``, 14 endpoints)
     - -0.163 ns at ss (``u_store/u_queue/g_slot[0].upper[0]_reg`` to ``g_slot[1].overrun[0]_reg``, 5 endpoints,
       0.468 ns in all)
   * - hold
     - +0.013 ns
     - met
   * - electrical
     - 765 slew pins at ss, 51 at tt, 5 at ff (worst 1.942 ns); 1 capacitance pin (``wire22459/X``, 227.6 fF)
     - 575 slew pins at ss, 5 at tt, none at ff (worst 0.947 ns at ``wire14990/A``); no capacitance pin
   * - record
     - passed against run r37's figures
     - fails on the setup slack figure (-0.163 ns, recorded as -1.275 ns); runs/signoff.csv still holds run r37's
       figures, and no run with ``--record`` was made

LVS, routing (0 router violations), clocks, equivalence, bench (18 of 18), gate-level simulation (24 of 24),
coverage, mutants, crossings, power and IR drop passed.

Own checks of run r43
---------------------

Scan shift (16 chains, 7,870 flops), four-state reset, controller pulses on the RTL, the controller netlist and the
final netlist, floorplan (utilization 45.98%), pin table, the test pin check and views readback passed. The clock
tree check failed on clk_sys insertion and on tree slew:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_sys insertion, skew (ns)
     - clk_ro insertion, skew (ns)
     - tree slew over 0.5 ns
   * - ss_100C_1v60
     - 3.726 to 4.175, 0.448 (run r37: 3.728 to 4.174, 0.446)
     - 3.118 to 3.475, 0.357 (run r37: 3.053 to 3.530, 0.477)
     - 31 clk_sys pins at 0.618 ns, 26 clk_ro pins at 0.818 ns (run r37: 31 and 34)
   * - tt_025C_1v80
     - 2.037 to 2.293, 0.255
     - 1.724 to 1.913, 0.189
     - 2 clk_ro pins at 0.566 ns (run r37: the same)
   * - ff_n40C_1v95
     - 1.347 to 1.517, 0.169
     - 1.139 to 1.266, 0.127
     - none

clk_ro insertion is met: the ECO stage's second round gave the delay cell nearest to the latest clk_ro sinks the next
faster cell. clk_sys insertion ends 1 ps over run r37's, since the latest clk_sys sinks lie behind delay cells that
cannot take a faster step without moving their other sinks below the domain's earliest. The slow tree nets are those
of run r37; 17 of the 19 nets over 0.45 ns lie within 0.3 ns of their domain's latest sink, and the ECO stage leaves
them (trial r40 shows what a repeater on each does). The test pin check reads its least setup slack as 0.000 ns, at
the controllers' scan_clk latches with time borrowed, and its least hold as +0.150 ns; ``scan_en`` falls to every
scan enable within 6.763 ns of the 26.358 ns capture bound at ss.

Not run or not checked
----------------------

A second run, ``signoff run signoff/ctu.toml -j 8 --record`` on the same layout with the pending list of the commit
that records this run, ended **SIGNOFF OPEN** with 28 checks passed (slack and electrical only under their rows) and
wrote run r43's figures to runs/signoff.csv.
The area account was not run on run r43. The why of the clock nets' met1 and met2 routing was not traced. The
antenna split of the ECO stage was not exercised on run r43, whose antenna rounds ended clean without it; it was
exercised only in the two failed forms of runs r41 and r42. ``make signoff`` from a clean checkout of ae6454e was not
run: run r43 took run r37's stage databases, whose inputs are unchanged, and no earlier run showed a difference
between a resumed build and a clean one at the same thread count (run r32 repeated run r31's routed DEF byte for
byte).

.. image:: r43_layout.png
   :width: 800
