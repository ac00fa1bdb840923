Runs
====

Each run that decided something has a record beside this table. Timing is setup at ss_100C_1v60 with the flow
constraints, 5% derates and setup uncertainty, clk_sys unless stated, on estimated wires. Hold is judged from run r05 on.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - r01 first synthesis
     - cd69874
     - synthesis, 80 and 64 bins
     - not timed
     - not timed
     - not judged
     - none
     - none
     - 420,130 (80 bins), 385,844 (64 bins)
   * - r02 placement
     - 1e860db
     - detailed placement
     - -1.482 (clk_ro -0.505)
     - -26.0 (clk_ro -3.25)
     - not judged
     - none
     - none
     - 744,216 with repair buffers (3,020,524 with macros)
   * - r03 clock tree trial
     - 1e860db
     - clock tree on r02
     - -3.14 (clk_ro -0.70)
     - not recorded
     - not judged
     - none
     - none
     - not recorded
   * - r04 global route
     - 1e860db
     - one global-route pass on r03, not converged
     - not timed
     - not timed
     - not judged
     - 77,046
     - none
     - as r03
   * - r05 clock tree
     - 1e860db
     - clock tree and repair on r02; global route not converged
     - +0.020 (clk_ro +0.081)
     - 0.000
     - +0.382 at ss, +0.104 at ff
     - 64,052 after one pass
     - none
     - not recorded
   * - r06 placement spread
     - 1e860db
     - global placement settings, each to one global route; the taken one through placement
     - -6.528 (clk_ro met)
     - -195.6
     - not judged
     - 26 after five iterations, before repair (60,000 or more with the old setting)
     - none
     - not recorded
   * - r07 first full pass
     - 16408fc
     - GDS; sign-off groups on the routed layout (see its record)
     - placed: met (clk_ro -0.390); routed, sign-off: -7.770 (clk_ro, func, ss)
     - routed, finish stage: -1904.3
     - routed: -0.592 at ss, -0.285 at ff
     - 3,194
     - 2,520 router violations, 1,139 antenna nets
     - not recorded
   * - r08 fenced placement
     - 16408fc
     - GDS, whole sign-off run on the routed layout; ECO round stopped after fill (see its record)
     - placed: -0.054 (clk_ro met); after the tree: +0.058; routed, finish stage: -2.237 (clk_ro -0.993)
     - routed, finish stage: -657.6
     - after the tree: +0.092 at ff
     - 273, all in the read channels
     - 0 router violations after 12 iterations, 1,246 antenna nets
     - 3,075,860 with macros (52%)
   * - r09 clock leaves split by distance
     - 16408fc
     - global route on r08's placement; not routed, change not kept (see its record)
     - global route: -0.344 (r08: -1.617)
     - global route: -5.960
     - global route: -0.034 at ff
     - 1,707, over the south-east rings
     - not routed
     - not recorded
   * - r10 clean checkout
     - 16408fc
     - ``make signoff`` from a fresh clone: GDS, ECO round, views, own checks, whole sign-off (see its record)
     - routed, sign-off: -1.964 at ss (scan_in to the chain heads, row D14); -0.501 at tt
     - sign-off, ss: -28.2 on 40 endpoints
     - sign-off: met; removal in shift -0.633 at ss
     - 273, as r08
     - 0 router violations, 2 antenna nets after the ECO round
     - 775,177 (53% with macros)
   * - r11 closure, first round
     - 09298e1
     - global route in four tries on the new floorplan and clock tree, then detailed route of the fourth; its
       ECO round stopped in the incremental global route, and the routed layout before it went through the
       whole sign-off run (r12 record)
     - placement: met; global route, fourth try: -0.784 (reset bound), clk_sys -0.272; routed, sign-off:
       -2.002 at ss (now[0] to gate_enable[4])
     - global route, fourth try: -267.1; routed, sign-off, ss: -20.3 on 24 endpoints
     - routed, sign-off: -0.090 at ss, -0.152 at tt, -0.116 at ff (4 to 13 endpoints)
     - 10,624, 6,244, 7,308 and 61
     - 0 router violations, 1,130 antenna nets before the ECO round
     - not recorded
   * - r12 closure, second round
     - 09298e1
     - global route at d92079e: reset bound from the pin, clock wires at measured figures, tree of even depth;
       not routed (see its record)
     - tree stage: +0.061; global route: -1.793 (time_sync, hold delay cell on the input); reset bound +0.777
     - global route: -15.9
     - tree stage: met at ff
     - 52, along the north edges of rings 5 and 2
     - not routed
     - not recorded
   * - r13 signal wire figures
     - 09298e1
     - global route at four threads, r12 with signal wires estimated at r11's extracted figures; change not
       kept (r12 record)
     - tree stage: -0.527; global route: -0.686
     - global route: -3.8
     - global route: -0.037 at ff
     - 6,027, east half of the upper read channel and over rings 5 and 7
     - not routed
     - 3,129,046 with macros (53%)
   * - r14 release 1.0
     - 09298e1
     - whole flow from a clean checkout at ab80731 through the ECO round with its antenna rounds, the ECO's last
       edit at 74541e3, hand-off views, own checks and sign-off (record of run r14)
     - global route: -1.793 (time_sync); final layout, sign-off: -2.720 at ss (time_sync to admit_time[14]), tt and
       ff met
     - final layout, sign-off, ss: -31.25 on 28 endpoints
     - final layout, sign-off: met in every mode and corner (+0.047 at ff)
     - 52, as r12
     - 0 router violations, DRC and LVS pass, 2 antenna nets
     - 761,450 (final logic 761,225, +78.0%)
   * - r15 closure round
     - 09298e1
     - closure stage on r14's ECO database at 6d09f72: admission time expanded on time_sync, one repair pass,
       two antenna rounds, sign-off (record of run r15); not kept as the final layout
     - sign-off: -3.975 at ss (now[0] to gate_enable[4]); tt and ff met
     - sign-off, ss: -81.81 on 36 endpoints
     - sign-off: met in every mode and corner (+0.056 at ff)
     - as r14
     - router 1,342 violations; DRC and LVS pass, 0 antenna nets
     - 767,650
   * - r16 time counter
     - fe960be
     - clean checkout through every stage, own checks and sign-off with ``--record`` (record of run r16); the final
       layout
     - sign-off: -1.632 at ss in func and capture (now[0] to admit_time[16]); tt and ff met. Global route -0.451
     - sign-off, ss: -16.75 on 26 endpoints
     - sign-off: met in every mode and corner (+0.039)
     - 104
     - router count 4,462 after a DRT-1231 stop, 61 in a fresh session's check; DRC and LVS pass, 2 antenna nets
     - 762,649
   * - r17 repeaters on the route
     - 09298e1
     - closure stage with repeaters along the routed wires (commit 1d1ed28) on r14's ECO database, outside make;
       the flow's extraction of the result (record of run r17); not signed off, not kept
     - flow extraction: -1.428 (time_sync to admit_time[14]); 348 slew pins at ss (r14: 1,624), 0 capacitance
     - flow extraction: -17.6
     - flow extraction: +0.056
     - as r14
     - 0 router violations in every route; 0 antenna nets
     - not recorded
   * - r18 closure rounds
     - fe960be
     - closure stage (4ea9591) and second closure round (6f37384) on r16's ECO database, own checks and sign-off
       with ``--record`` (record of run r18); the final layout
     - sign-off: -0.0557 at ss in func and capture (admit_time[1] to age[16]); tt and ff met. First round alone
       -0.755
     - sign-off, ss: -0.070 on 2 endpoints
     - sign-off: met in every mode and corner (+0.056)
     - as r16
     - router count 878 after a DRT-1231 stop, 67 in a fresh session's check; DRC, LVS and antenna pass
     - 780,023
   * - r19 third round, repeaters
     - fe960be
     - third closure round of d38d736 (repeaters, repairs with 0.1 ns of setup margin, hclk root delay ahead of
       the roots) on r18's final database; flow extraction (record of run r19); not signed off, not kept
     - flow extraction: -0.072 (now[0] to stage1_start[16]); r18's input -0.056
     - flow extraction: -0.072
     - flow extraction: +0.056
     - as r16
     - 0 router violations in every route; 0 antenna nets; 245 slew and 2 capacitance pins
     - not recorded
   * - r20 third round, sizing
     - fe960be
     - third closure round of d10b873 (hclk root delay ahead of the roots, setup by sizing alone) on r18's final
       database, own checks and sign-off with ``--record`` (record of run r20); the final layout
     - sign-off: +0.072 at ss in func and capture; tt and ff met
     - sign-off: 0
     - sign-off: met in every mode and corner (+0.056)
     - as r16
     - 0 router violations after its route, 67 in a fresh session's check; DRC, LVS and antenna pass
     - 780,069
   * - r21 slew round trial, 0.45 ns
     - fe960be
     - first form of the slew round on r20's final database, counting against 0.45 ns (record of runs r21 and
       r22); stopped in its antenna rounds, not kept
     - not timed
     - not timed
     - not judged
     - as r16
     - 21,860 to 0 router violations; 86 antenna nets after the route
     - not recorded
   * - r22 slew round trial, 0.48 ns
     - fe960be
     - the same round counting against 0.48 ns (record of runs r21 and r22); flow extraction; not signed off,
       not kept
     - flow extraction: -0.234 (rst_ro_n recovery)
     - flow extraction: -13.3
     - flow extraction: -0.074
     - as r16
     - 0 router violations; 0 antenna nets; 76 slew pins at ss
     - not recorded
   * - r23 two slew rounds
     - fe960be
     - ``make closure5`` (``flow/slew_round.tcl`` twice) on r20's final database, own checks and sign-off with
       ``--record`` (record of run r23); the clock ECO of r25 continues from its database
     - sign-off: +0.075 at ss in func and capture
     - sign-off: 0
     - sign-off: met in every mode and corner (+0.051)
     - as r16
     - 0 router violations; DRC, LVS and antenna pass; 21 slew pins at ss; clocks fail (scan_clk port skew
       1.2136 ns in shift)
     - 785,782
   * - r24 clock ECO, one repeater
     - fe960be
     - ``make closure6`` taking the first of the three clock repeaters out of r23's trunk17800 hop (record of runs
       r24 and r25); sign-off stopped after its clocks check; not kept
     - sign-off: +0.075 at ss
     - sign-off: 0
     - sign-off: met (+0.051)
     - as r16
     - 0 router violations after its route; clocks fail (1.2018 ns); 23 slew pins at ss
     - not recorded
   * - r25 clock ECO, three repeaters
     - fe960be
     - ``make closure6`` of 7a84976 (all three repeaters out) on r23's database, own checks and sign-off with
       ``--record`` (record of runs r24 and r25); the seventh closure round continues from its database
     - sign-off: +0.075 at ss in func and capture; tt and ff met
     - sign-off: 0
     - sign-off: met in every mode and corner (+0.050)
     - as r16
     - 0 router violations after its route; DRC, LVS and antenna pass; 24 slew pins at ss, 3 at tt, 2 at ff
     - 785,707
   * - r26 seventh closure round, trial
     - fe960be
     - ``make closure7`` on r25's database (clk_sys root buffers halfway to their trunks, their nets and two
       buffer nets on met3 and met4, seven a222oi_1 split), a timing round after it (not kept), sign-off into a
       folder of its own and own checks (record of runs r26 and r27)
     - sign-off: +0.075 at ss in func and capture
     - sign-off: 0
     - sign-off: met in every mode and corner (+0.049)
     - as r16
     - 0 router violations after its route; DRC, LVS and antenna pass; 0 slew pins at ss, tt and ff
     - 785,774
   * - r27 seventh closure round
     - fe960be
     - ``make closure7`` of d809548 on r25's database (the same ``14_closure`` as r26, byte for byte), own checks
       and sign-off with ``--record`` (record of runs r26 and r27); the final layout
     - sign-off: +0.075 at ss in func and capture
     - sign-off: 0
     - sign-off: met in every mode and corner (+0.049)
     - as r16
     - 0 router violations; sign-off **SIGNOFF PASS**, 30 checks passed; 0 slew pins at every corner
     - 785,774
   * - r28 rib tree trials
     - fe960be
     - tree stage, four times on run r27's placement (record of runs r28 to r31)
     - not timed
     - not timed
     - not judged
     - not routed
     - not routed
     - as r27 at placement
   * - r29 calibrated wire figures, spacing rule
     - fe960be
     - floorplan to global route with the signal and layer figures of run r27's extraction; the global route
       dropped the clock spacing rule net by net and was stopped
     - -1.346 at placement
     - -9.958 at placement
     - not judged
     - stopped
     - not routed
     - 62,783 cells placed (r27: 56,067)
   * - r30 rib tree, calibrated placement
     - fe960be
     - tree stage and global route on run r29's placement, no spacing rule
     - -0.999 at global route
     - -26.424
     - not judged
     - 2,074
     - not routed
     - as r29 at placement
   * - r31 rib tree, flow of 696b6b0
     - fe960be
     - tree stage, global and detailed route, fill and GDS on run r27's placement; own clock check on the routed
       layout (clk_sys 4.243 ns and 0.802 ns, clk_ro 4.172 ns and 1.223 ns at ss)
     - -1.543 on the fill stage's extraction
     - -9.850
     - not judged
     - 97
     - 0 router violations; 1,340 antenna nets
     - as r27 at placement
   * - r32 clean checkout of c0ebfd5
     - fe960be
     - ECO stage, stopped; routed DEF equal to run r31's (record of runs r32 to r36)
     - -1.543 before the ECO stage
     - not read
     - not judged
     - 97
     - 0 router violations; 1,097 antenna nets
     - as r27 at placement
   * - r33, r34 rows per channel, balance on the global route
     - fe960be
     - tree stage (r33) and global route stage (r34) on run r27's placement
     - not read
     - not read
     - 1,466 hold cells (r34)
     - 59 (r34)
     - not routed
     - as r27 at placement
   * - r35 clean checkout of 20ca866
     - 20ca866
     - ECO stage, views, own checks and sign-off: **SIGNOFF FAIL**, 28 passed (slack, electrical, record failed)
     - sign-off: -2.311
     - not read
     - sign-off: -0.025
     - 0
     - 0 router violations; DRC, LVS, antenna pass; skew 0.455 and 0.466 ns at ss
     - 776,390 logic
   * - r36 repair on the global route
     - 20ca866
     - global route stage of e0c5fd0 on run r35's tree, detailed route, ECO stage (not finished)
     - -0.150 before the ECO stage
     - not read
     - not judged
     - 0
     - 0 router violations; 91 antenna nets
     - not read
   * - r37 readout rate and STATUS synchronizers
     - a8b12f3
     - clean checkout of 63d7e1c, sign-off at a73034f: **SIGNOFF FAIL**, 26 passed (slack, electrical, antenna, drc,
       record failed); at 033ff97, with a pending row for each miss: **SIGNOFF OPEN**, 27 passed
     - sign-off: -0.425 setup, -1.275 recovery in capture
     - not read
     - sign-off: +0.013
     - 0
     - 0 router violations, 1 npc.2 at sign-off; 1 antenna net; skew 0.446 and 0.477 ns at ss
     - 811,147 logic
   * - r38 to r43 ECO rounds, clock repair on the routed wire, antenna and npc (r38 tree-stage trial, r39 stopped,
       r40 to r42 trials)
     - a8b12f3
     - ECO stage of ae6454e on run r37's routed layout, then ``make signoff`` with run r37's pending list: **SIGNOFF
       FAIL**, 26 passed (antenna and drc only for rows with nothing under them, record on run r37's csv)
     - sign-off: -0.163 setup; recovery met
     - not read
     - sign-off: met
     - 0
     - 0 router violations, DRC clean; 0 antenna nets; skew 0.448 and 0.357 ns at ss, clk_ro insertion 3.475 ns
     - not counted
   * - r44 to r46 clock nets on met3 and met4, split tree nets (r44 trial on run r37's global route, r45 clean
       checkout stopped before its ECO stage)
     - a8b12f3
     - clean checkout, ``make`` with the flow of 2c58284, then ``make signoff`` with run r43's pending list:
       **SIGNOFF OPEN**, 29 passed (slack and electrical open under their rows)
     - sign-off: -0.163 setup; recovery met
     - not read
     - sign-off: met
     - 0
     - 0 router violations, DRC clean; 0 antenna nets; skew 0.528 and 0.521 ns at ss, clk_ro insertion 3.429 ns, tree slew 0.505 ns at
       10 clk_sys pins at ss
     - not counted

Three reports read run r10's final layout and sign-off folder without changing them: the hand-off views read back
through LEF and Liberty (r10_views_readback.rst), the growth of cell area by class (r10_area_account.rst), and the
trigger latency of each bench run with the clock controller pulse table (r10_latency.rst).

The hand-off timing model of run r14's final layout was compared with flat timing, its causes of difference
found and the model written again until it agrees within 15 ps at every corner (r14_views_model.rst).
