Run r14: release 1.0 from a clean checkout
==========================================

Run r14 is the release run. It was started from a clean checkout of commit ab80731 (RTL 09298e1) with
``make signoff THREADS=8`` into an empty build folder. Its stages up to global route are those of run r12, whose
reports it repeats byte for byte, so the changes of those stages are described in the record of run r12. The ECO
stage wrote a final netlist that failed equivalence, for a naming fault described below. The fix is the last edit
of the ECO stage (commit 74541e3). It was applied to the stage's database as that edit alone, the stage was
stamped, and the GDS, the hand-off views, the own checks and the sign-off runs were made again from it at 74541e3.

Antenna rounds of the ECO stage
-------------------------------

The trial of the ECO round on run r11's routed layout (record of run r12) stopped in its first antenna round::

    [INFO GRT-0015] Inserted 4267 diodes.
    ...
    [ERROR DRT-0352] Input route guides are congested.

The round's incremental global route ends with congestion by design (GRT-0115), and the detailed route accepts its
guides because the router's congestion allowance is on. ``repair_antennas`` sets that allowance again from its own
``-allow_congestion`` flag, which the round did not give, so the guides it saved for the diode nets were marked
congested and the detailed route refused them. The antenna repair now takes the flag as the incremental routes do.

The same trial was run again with the fix, at six threads on run r11's routed layout, and stopped by hand in its
third antenna round once the rounds were seen to converge:

.. list-table:: Antenna rounds of the trial on run r11 (six threads)
   :header-rows: 1

   * - round
     - nets over the ratio
     - diodes inserted
     - detailed route after it
   * - 1
     - 1,093
     - 4,267
     - 33.7 min, 0 violations
   * - 2
     - 100
     - 674
     - 16.4 min, 0 violations
   * - 3
     - 16
     - 144
     - stopped

Stages
------

.. list-table:: Stage times at eight threads
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, global placement
     - 68 s, 13 s, 188 s
     - 42,693 cells, as run r12
   * - placement, clock tree
     - 587 s, 529 s
     - as run r12
   * - global route
     - 586 s
     - 52 overflow, clk_sys -1.793 ns (``time_sync``), reset bound +0.777 ns, as run r12
   * - detailed route
     - 3,007 s
     - 0 violations, 5.965 m of wire, 515,661 vias, 1,147 antenna nets
   * - fill and GDS
     - 304 s, 72 s
     - setup -2.150 ns and hold -0.074 ns at ss on the extracted layout, 5,024 slew pins
   * - ECO round
     - 7,984 s
     - see below

ECO round
---------

The round started from setup -2.150 ns, hold -0.034 ns, 5,024 slew and 3 capacitance violations and 1,147 antenna
nets, on the flow's own extraction of the routed layout. It buffered the 10 ``scan_out`` ports that scan flops
drive straight, made the hold cell on ``time_sync`` (``hold19624``, the cause of the -1.793 ns at global route) a
plain buffer, and left 1,155 slew and 1 capacitance violations after its second repair on the new positions.
10,961 nets were routed again. The detailed route reached 0 violations without stopping on DRT-1231, and the antenna
rounds then converged:

.. list-table:: Antenna rounds of the ECO stage, eight threads
   :header-rows: 1

   * - round
     - nets over the ratio
     - diodes inserted
     - detailed route after it
   * - 1
     - 1,105
     - 4,352
     - 20.8 min, 0 violations
   * - 2
     - 109
     - 676
     - 20.2 min, 0 violations
   * - 3
     - 27
     - 199
     - 22.5 min, 0 violations
   * - 4
     - 6
     - 64
     - 14.5 min, 0 violations
   * - 5
     - 2
     - 8
     - 0 violations

Two nets were left after the fifth round::

    Net: net13117  Pin: _63011_/A3 (sky130_fd_sc_hd__mux4_2)
      Layer: met4  Partial area ratio: 6420.93  Required ratio: 6112.16 (Side area) (VIOLATED)
    Net: net14990  Pin: read_waypoint334/A (sky130_fd_sc_hd__buf_4)
      Layer: met1  Partial area ratio: 1393.01  Required ratio:  400.00 (Side area) (VIOLATED)

The first already carries diodes, whose repair the router declines (GRT-0243), and the second is a long met1 run into
a readout repeater. Neither was changed by hand.

Netlist naming fault
--------------------

The first sign-off run on the ECO stage's database failed equivalence::

    FAIL  equiv        5 of 7 items passed
          fail registers: 11 of 7886 registers' next states differ from the synthesised netlist:
          u_trigger.gate_enable[0]_reg, ...
          fail loops: only in the final netlist: the loop through scan_out[0]

A port buffer takes the port onto a new net, and the old net, which the chain's last flop drives and a functional
mux reads, kept the name ``scan_out[0]``. The netlist writer then gave the port and that net one name, so the written
netlist closed a loop through ``port_buffer_0`` and the mux read the port. The layout itself was connected as
intended. The ECO stage now renames such a net (``port_driver_net_0``) after every other edit. Only
``scan_out[0]`` had the clash, since the other nine chains end on nets of other names. The rename was run alone on
the stage's database, which is what the stage gives, because no edit follows it. Equivalence then passed
(``signoff run --only equiv``, 6 of 6 items, 41 s).

Clock controller pulses on the final netlist
--------------------------------------------

``tests/clock_pulses/run.sh final build/ctu/handoff/ctu.v`` simulated the whole final netlist in Icarus Verilog with
the functional cell models at zero delay, and measured the output of each root mux
(``u_clocks/u_clkctl_sys/u_mux/u_cell`` and ``u_clocks/u_clkctl_ro/u_mux/u_cell``) over the transitions of the
testbench, at random phases of the measured clock against scan_clk. The other functional clock and hclk ran free at
fixed offsets. It ran 150 trials per transition, where the RTL and controller netlist views run 200, to keep the
view near ten minutes.

.. list-table:: Pulses at the roots of the final netlist, run r14
   :header-rows: 1

   * - domain
     - transitions
     - root pulses
     - narrowest high and low, share of the period
     - pulses per capture request
     - errors
     - time
   * - clk_sys, 13.333 ns
     - 12 kinds, 1,808 in all
     - 21,898
     - 0.500 and 0.500
     - 2
     - 0
     - 256 s
   * - clk_ro, 16.0 ns
     - 12 kinds, 1,808 in all
     - 20,356
     - 0.500 and 0.500
     - 2
     - 0
     - 243 s

A copy of the netlist with the clk_sys gate's enable tied high was rejected on its row, as required::

    clk_sys  13.333 ns  shift to capture, scan_en falls   10   0.282   0.088   6 to 9  FAIL
    error at 1321.267 ns after shift to capture, scan_en falls: low phase under 45% of the period

At zero delay a clean pulse is exactly half the period, so this view finds cut pulses and glitches of the logic, not
the duty-cycle distortion of the cells, which the sign-off check ``clocks`` judges on the routed tree.

Trigger latency
---------------

``scripts/latency_table.py`` read the bench and gate-level simulation logs of the sign-off run of run r14 (RTL,
synthesized netlist and final netlist, the last two from four initial states each) and decoded each run's
conditions from its stimulus in tests/cases/. Every trigger word of every run came out at 18 clk_sys cycles. With
``--negative`` the script rejected a final-netlist log without its ``trigger_latency_max`` figure.

.. list-table:: Trigger latency per bench run, run r14 (RTL 09298e1)
   :header-rows: 1
   :widths: 10 45 15 15 15

   * - run
     - conditions
     - RTL, min / max
     - synthesized netlist
     - final netlist
   * - clusters
     - skew 0; W 2, 8, 16; threshold 2; collisions 0; no reset after power-on
     - 18 / 18, 24 words
     - 18 / 18, 24 words, 4 runs
     - 18 / 18, 24 words, 4 runs
   * - collision
     - skew 0, 1; W 2; threshold 4; collisions 2; no reset after power-on
     - 18 / 18, 8 words
     - 18 / 18, 8 words, 4 runs
     - 18 / 18, 8 words, 4 runs
   * - config
     - skew 0, 1; W 2 to 16 (6 values); threshold 1 to 255 (9 values); collisions 0; resets rst_sys_n 1 x 2000 ns
     - 18 / 18, 5 words
     - 18 / 18, 5 words, 4 runs
     - 18 / 18, 5 words, 4 runs
   * - overrun
     - skew 0, 485 hits or fill columns outside the allowance; W 4 (reset value); threshold 8 (reset value); collisions 1; no reset after power-on
     - 18 / 18, 54 words
     - 18 / 18, 54 words, 4 runs
     - 18 / 18, 54 words, 4 runs
   * - reset_ahb
     - skew 0; W 4; threshold 6, 8; collisions 0; resets hresetn 2 x 160 ns
     - 18 / 18, 7 words
     - 18 / 18, 7 words, 4 runs
     - 18 / 18, 7 words, 4 runs
   * - reset_ro
     - skew 0; W 4 (reset value); threshold 8 (reset value); collisions 0; resets rst_ro_n 1 x 160 ns
     - no word (0)
     - no word (0), 4 runs
     - no word (0), 4 runs
   * - reset_sys
     - skew 0, 3 hits or fill columns outside the allowance; W 4; threshold 5, 6; collisions 0; resets rst_sys_n 1 x 160 ns
     - 18 / 18, 7 words
     - 18 / 18, 7 words, 4 runs
     - 18 / 18, 7 words, 4 runs
   * - resets_min
     - skew 0; W 4 (reset value); threshold 5, 6, 8; collisions not read; resets hresetn 10 x 160 ns, rst_ro_n 4 x 160 ns, rst_sys_n 10 x 160 ns, rst_sys_n and rst_ro_n and hresetn 10 x 160 ns
     - 18 / 18, 58 words
     - 18 / 18, 58 words, 4 runs
     - 18 / 18, 58 words, 4 runs
   * - skew
     - skew 0 to 7 (8 values), 4 hits or fill columns outside the allowance; W 8; threshold 8; collisions 0; no reset after power-on
     - 18 / 18, 48 words
     - 18 / 18, 48 words, 4 runs
     - 18 / 18, 48 words, 4 runs
   * - stale
     - skew 0, 10 hits or fill columns outside the allowance; W 4 (reset value); threshold 8 (reset value); collisions 0; no reset after power-on
     - no word (0)
     - no word (0), 4 runs
     - no word (0), 4 runs
   * - workload
     - skew 0 to 3 (4 values); W 4; threshold 7; collisions 36; no reset after power-on
     - 18 / 18, 672 words
     - 18 / 18, 672 words, 4 runs
     - 18 / 18, 672 words, 4 runs
   * - wrap
     - skew 0, 1; W 2; threshold 3; collisions 0; no reset after power-on
     - 18 / 18, 4 words
     - 18 / 18, 4 words, 4 runs
     - 18 / 18, 4 words, 4 runs

Latency in clk_sys cycles. The gate-level columns cover every initial state that sign-off ran (all ones and three random seeds).


Area account
------------

``scripts/area_account.tcl`` classified every cell of run r14's final layout against its synthesized netlist. Its
patterns did not know the hclk tree's buffers and the read-data waypoints of the placement stage, which it printed
as 345 unclassified cells on its first pass. Both got a pattern, and the second pass left none.

.. list-table:: Growth of the logic area by class, synthesized netlist to final layout (um2)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - class
     - cells, r14
     - r14
     - share
     - r10
   * - synthesized logic
     - 42,691
     - 427,759.0
     -
     - 427,547.6
   * - scan replacement of synthesized flops
     - 7,868
     - +49,239.7
     - 14.8%
     - +49,239.7
   * - resizing of synthesized cells
     - 13,207
     - +70,858.0
     - 21.2%
     - +73,546.8
   * - repair buffers of repair_design and repair_timing
     - 12,729
     - +143,970.6
     - 43.2%
     - +151,711.8
   * - buf_8 repeaters (chain replacement, fanout split)
     - 611
     - +10,304.9
     - 3.1%
     - +19,814.0
   * - read-data waypoints of the placement
     - 256
     - +2,785.2
     - 0.8%
     - none
   * - clock tree, with the controller swap
     - 1,040
     - +25,464.4
     - 7.6%
     - +29,548.3
   * - hold buffers and delay cells
     - 1,438
     - +14,392.6
     - 4.3%
     - +8,808.4
   * - antenna diodes
     - 5,299
     - +13,260.2
     - 4.0%
     - +11,566.1
   * - port buffers
     - 420
     - +3,310.7
     - 1.0%
     - +3,289.4
   * - final logic
     -
     - 761,225.1 (+78.0%)
     -
     - 774,952.0 (+81.3%)

Repair buffers and resizing are still two thirds of the growth, for the cause given in the area account of run r10
(cells mapped at drive strength 1 and 2, then sized and buffered for the routed loads). The repeaters halved, since
the read-data registers now stand beside the rings. Hold cells rose by 554. Nearly all are ``dlygate4sd3_1`` on nets of a
median 7 um, 1,323 of the 1,438 stand in the west band, and 287 follow an input port. Their cause was not traced in
this run. The outline is fixed, so the growth shows as utilization only.

Sign-off
--------

``signoff run signoff/ctu.toml -j 8 -D final=7_eco --record`` on the final layout at 74541e3 took 47 minutes, most
of it DRC (2,853 s) and LVS (1,694 s). It wrote runs/signoff.csv and ended::

    SIGNOFF OPEN ctu (not signed off): 27 passed; open: antenna, slack, electrical; not applicable: frozen, levels, faults, record

.. list-table:: Sign-off figures of run r14 against run r11's routed layout before its ECO round
   :header-rows: 1

   * - check
     - run r14, final layout
     - run r11, 6_final
   * - antenna
     - 2 nets
     - 1,130 nets
   * - setup at ss, func and capture
     - -2.720 ns, time_sync to admit_time[14], 28 endpoints, -31.25 ns in all
     - -2.002 ns, now[0] to gate_enable[4], 24 endpoints
   * - setup at tt and ff
     - +2.481 ns and +4.523 ns
     - met
   * - hold, worst of every mode
     - +0.221 ns at ss, +0.081 ns at tt, +0.047 ns at ff
     - -0.090, -0.152 and -0.116 ns
   * - slew pins over 0.5 ns at ss, tt, ff
     - 1,624 (worst 5.594 ns at wire14509/A), 484, 140
     - 5,265 (worst 2.863 ns), 259, 119
   * - capacitance pins at ss, tt, ff
     - 14, 12, 6 (worst wire19920/X 571.9 fF)
     - 5, 1, 1
   * - power on the workload, IR drop on VDD and VSS
     - 114.0 mW, 0.23% and 0.21%
     - 113.5 mW, 0.23% and 0.21%
   * - cell area, wire length
     - 761,450 um2, 5.92 m
     - 722,560 um2, 5.97 m
   * - DRC, LVS, equivalence, gate-level simulation, crossings, clocks
     - pass
     - pass

The ECO round removed every hold miss and two thirds of the slew pins, but the worst slew is now 5.594 ns against
2.863 ns. The worst pins are inputs of repair buffers of the earlier stages (``wire*``), and their nets were not
traced in this run. The setup miss moved
to ``time_sync``. The path runs from the port at its 5.3 ns budget, through the plain buffer that replaced the hold
cell, into the admission adder (six ``maj3_4`` of a carry chain, 0.5 to 0.64 ns each at ss), then through an
``or3_4`` and a ``nor3_4`` with 1.07 and 1.22 ns on slews above 1.2 ns, into ``admit_time[14]``, whose clock arrives
0.52 ns before the port's reference. The round's ``repair_timing`` did not resize those two gates, and no later
round was run.

Flow slack against sign-off
---------------------------

``make compare-slack`` timed the final layout on the hand-off parasitics once under the flow constraints and once
under each mode's, at each corner, and set the results beside the sign-off run's reports. It first rejected a garbled
record, a cut report and a missing folder. The sessions under the mode constraints equal sign-off in all 36 rows
(mode, corner, check) to the picosecond. The flow session differs in 16 rows, and each difference is one that a
single merged session must give:

.. list-table:: Rows where the flow session differs from sign-off, run r14 (ns)
   :header-rows: 1
   :widths: 28 14 14 44

   * - rows
     - flow
     - sign-off
     - reason
   * - recovery, func and shift, every corner
     - 0.692 at ss
     - 5.830 (func), 16.984 (shift) at ss
     - the merged session takes capture's recovery, where capture pulses may follow a reset release
   * - removal, func, ss to ff
     - 0.384 at ss
     - 0.567 at ss
     - the merged session takes shift's removal (``hresetn`` into ``u_rst_ahb``)
   * - setup, shift, every corner
     - -2.720 at ss
     - 8.119 at ss
     - the merged session times the functional paths, which shift holds by case analysis
   * - setup, func and capture, ff
     - 4.472
     - 4.523
     - the flow's worst endpoint at ff is ``u_clocks/u_clkctl_ro/u_scan_ready/D``, which func and capture do not
       time and shift bounds with more margin, because the flow leaves ``scan_en`` and ``test_mode`` free
   * - removal, capture, every corner
     - 0.384 at ss
     - none
     - sign-off reports no removal in capture, where the constraints' hold exception on the reset pins removes
       those checks (design review, row R8)

Every row where the flow and sign-off share their constraints agrees within 25 ps, so the flow's repairs see what
sign-off judges.

Own checks
----------

The own checks of ``make own-checks`` ran on the final layout at 74541e3. Their first pass was stopped at the clock
tree check, because the sign-off run that had just ended left its parasitics of ``7_eco`` newer than ``6_final.odb``,
and the ECO target took them as the round's inputs and started the round again. The round was stopped before it
wrote anything, its inputs were extracted again from ``6_final.odb`` and the stage stamped, and the ECO target no
longer reads sign-off's parasitics (commit 8b1ac1b). The clock tree check and the view readback were then run on
their own.

.. list-table:: Own checks of run r14
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - scan shift, every chain
     - pass
     - 16 chains flushed through the final database; a chain cut at ``cfg_mask[135]_reg`` was rejected
   * - four-state reset
     - pass
     - 1,929 samples, no unknown control output
   * - controller pulses, RTL and controller netlist
     - pass
     - both negative copies rejected on their rows
   * - controller pulses, final netlist
     - pass
     - section above
   * - floorplan targets
     - pass
     - aspect 1.300, utilization 45.98%, channels 70.2, 94.1, 128.6, 107.9 and 60.2 um
   * - pin table
     - pass
     - 469 signal pins and 4 supply edges equal the document Pin order
   * - clock insertion, skew and tree slew
     - fail
     - fails at ss in all three modes (clk_sys 3.562 to 4.516 ns, skew 0.954 ns; clk_ro 3.188 to 3.703 ns; 16
       tree pins over 0.5 ns, worst 0.699 ns), passes at tt and ff; lowered limits rejected in 9 of 9 sessions
   * - hand-off views read back
     - fail
     - every port in the abstract, the model and the pin table; the model is optimistic beyond 50 ps on 855,
       852 and 778 port slacks at ss, tt and ff (section below); the damaged model and the moved pin rejected

Hand-off views read back
------------------------

``make check-views`` linked the LEF and the Liberty model of each corner in a wrapper with a buf_2 on every input,
found all 469 ports in ``ctu.lef``, the model and the document Pin order, and compared the model's port slacks with
flat timing of the final netlist with its SPEF. The model stays optimistic for the reasons given in the record of
the r10 readback (no on-chip variation, one delay per clock-to-output arc, reset bounds that ignore the clock
latency). Lines from the ss report (ns, difference is model minus flat)::

    interface             setup flat       model     diff   hold flat       model     diff  port diff
    west hits, in             -2.720      -2.127   +0.593       0.579       0.837   +0.258      0.593
    east trigger, out          4.465       4.631   +0.166       1.169       1.545   +0.376      0.396
    north AHB-Lite, out       11.818      12.218   +0.400       1.500       1.918   +0.418      6.185
    resets                     5.542       8.474   +2.932        none        none               3.587
    FAIL 855 differences or faults

.. list-table:: Largest port difference, model minus flat, run r14 (ns)
   :header-rows: 1

   * - corner
     - outside 50 ps
     - interfaces, setup and hold
     - hrdata hold
     - resets
   * - ss_100C_1v60
     - 855 of 855
     - 0.593
     - 6.185
     - 3.587
   * - tt_025C_1v80
     - 852 of 855
     - 0.307
     - 3.219
     - 1.977
   * - ff_n40C_1v95
     - 778 of 855
     - 0.183
     - 2.062
     - 1.238

``make check-views-negative`` rejected a copy of the ss model with the ``trig_word[0]`` clock-to-output table
scaled by 1.1 (``FAIL trig_word[0] setup: flat 4.855 ns, model 4.447 ns``) and the pin table with ``hit_data[1]``
moved by one track.

Not run
-------

- No second ECO round was run on the final layout for the ``time_sync`` path, the slew pins and the two antenna
  nets.
- The full ECO stage was not run again at 74541e3. Its last edit, the rename, was run alone on the database.
- The clock tree was not changed in this run. Its figures are those that the specification's plan derives at the
  measured wire figures.
- The 554 added hold cells were not traced to their cause.

Release run
-----------

``signoff run signoff/ctu.toml -j 6 -D final=7_eco --release`` judged the same final layout. It was started at
commit c05ca4b, which differs from 74541e3 only in the pending list, and the record that it compares with
(runs/signoff.csv of commit 87b3b11) was put in place while it ran. It took 52 minutes, DRC last (3,093 s), compared its figures with runs/signoff.csv (check
``record``, 19 of 19 items passed) and ended::

    SIGNOFF FAIL ctu (not signed off): 28 passed; failed: antenna, slack, electrical; not applicable: frozen, levels, faults

The release bars allow no open item, so the three open checks of the sign-off run fail there. Release 1.0 is the
final layout of this run, and it is not signed off.
