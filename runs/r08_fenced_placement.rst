Fenced placement and the second pass to GDS
===========================================

The RTL at commit 16408fc (frozen) through the flow at commit 0327330 and later, at eight threads, in one results
folder: ``make place`` to ``make gds``, the ECO round and sign-off. Figures are at ss_100C_1v60 with the flow
constraints unless stated.

.. image:: r08_place.png

Why the placement changed
-------------------------

Run r07 left 2,520 router violations, and 2,400 of them lay over the west rings of the two upper ring rows: shorts
of signal wires with the rings' own metal. The global route of r07 had put 64 nets across the rings, where met1 and
met2 are fully obstructed and met3 and met4 partly, because the channels around them could not take them. Traced
through their repeaters, these nets ran between the west band and the east strip: the placer had put half of the
accept queue (482 of 1,024 registers), the whole accept unit, the push registers and the readout columns of the
west rings (240 of 1,040 readout registers) in the west band, beside the field, since the band had room and their
loads lay on both sides. The specification puts the accept unit, the accept queue and the readout sequencer in the
east strip.

Placement fences
----------------

Global placement now runs with two fences (``flow/regions.tcl``). The east group is every register clocked by
clk_ro, the registers of the accept unit, the accept queue, the push registers of the store and the trigger output
register, and every other cell whose loads are all in the group or on east ports, or whose inputs all come from the
group or from east ports; its fence is the east strip, from 30 um east of the field to the core edge. Every other
cell but the clock controllers and the transport register, which the placement stage places, is fenced in the
west band, up to 30 um short of the field. The placer counts every placement blockage of the block against each
region's free area: with the blockages in place the east region got a negative target density and the placer
stopped (GPL-0305). The blockages are therefore lifted while the fences stand and put back after global placement,
when the fences are removed, so that the repairs and the legalizer work as before.

Lines from ``build/ctu/logs/global_place.log``::

    east strip group: 3141 registers named, 12818 cells after 14 rounds
    east_strip fence: 12818 cells, 164249 um2 in 680355 um2 (24.1%)
    west_band fence: 29718 cells, 310777 um2 in 2039831 um2 (15.2%)

The rows of the vertical channel beside each ring row (40 um pieces between the halos) are now dropped at the
floorplan (``tapcell -row_min_width 45``), so the channel holds no cell and no tap. Run r07 cleared the channel
at the global-route stage and removed its taps there, which left 11 cells more than 15 um from a tap.

Time unit
---------

On the fenced placement the input path from ``time_sync`` to the admission time registers missed setup by
0.997 ns: the coarse time counter and the admission subtraction (a 17-bit increment and a 17-bit subtraction
behind a 5.3 ns input budget) sat at the east edge of the west band, level with the third ring row, 1,600 um
from the pin, pulled by the counter's loads in the east strip, with the admission time registers 600 um further
west among the port units. The placement stage now puts the 58 registers that ``time_sync`` reaches, the 156
cells on those paths and every cell whose loads are all among them in a square 150 um north of the pin
(``flow/place.tcl``); legalization spreads them. Lines from ``build/ctu/reports/place_timing.txt``::

    clock      wns_ns      tns_ns  failing
    clk_sys    -0.054      -0.096        3
    clk_ro      0.000       0.000        0

The repair inserted 17,832 buffers; ``replace_repeater_chains`` replaced 474 chains by 994 buf_8 repeaters. The
three clk_sys misses run from the coarse time counter to the slice gate enables, within the time unit.

Clock tree
----------

Lines from ``build/ctu/reports/cts_clocks.txt`` (estimated wires)::

    clock     sinks          sinks  insertion_min_ns  insertion_max_ns  skew_ns
    clk_sys  all         5286             3.217             3.838    0.621
    clk_sys  gated        640             3.470             3.621    0.151
    clk_sys  root mux output at 1.676 ns
    clk_ro   all         1873             2.158             2.711    0.553
    hclk     all          725             2.195             2.610    0.415

After the tree and its repair (826 hold buffers) setup meets: clk_sys +0.058 ns, clk_ro +1.554 ns, the crossings'
path delay group +0.925 ns (r07: clk_ro -0.911 ns); hold +0.092 ns or more at ff. clk_sys still misses its
insertion limit of 3.5 ns by 0.34 ns and its skew limit of 0.6 ns by 0.02 ns on estimated wires; the pin feed
and the controller take 1.68 ns.

Global route
------------

The global-route stage checks that no cell stands in the vertical channel beside the ring rows, repairs on
placement parasitics and routes with 20 congestion iterations. Lines from ``build/ctu/reports/grt.txt``::

    met1            587049        279945           47.69%             1 /  0 / 40
    met2            646830        310331           47.98%             0 /  2 / 99
    met3            671252        167423           24.94%             2 /  0 / 111
    met4            453539        148450           32.73%             0 /  1 / 23
    Total          2358670        906149           38.42%             3 /  3 / 273
    middle write channel met1 and met3 overflow 0 in 0 tiles
    middle write channel met2 and met4 overflow 0 in 0 tiles

The overflow fell from 3,194 (r07) to 273, none of it over the rings: it lies in the two read channels east of the
vertical channel, at most one track over a tile, where the read data of four rings run east. Tried on the same
placement, 50 congestion iterations left 687, and lowering the met1 and met2 reduction over the channels with
``set_global_routing_region_adjustment`` broke the router's count (met2 resources rose a hundredfold and 19,529
overflowed); neither is kept. Antenna repair on the global route inserted 1,024 jumpers on 938 nets and then did
not end its reroute in 18 minutes, so it was stopped and runs only on a route without overflow; the antennas are
left to the ECO round.

On global-route parasitics setup misses clk_sys by 1.617 ns and the crossings' path delay group by 0.169 ns;
clk_ro meets (+0.650 ns). Every clk_sys miss runs from ``time_sync``: the hold repair of this stage put a 1.34 ns
delay cell (``dlygate4sd3_1``) on the port's input, ahead of every path of the time unit. It is the only hold
buffer of 845 on a failing setup path. The ECO round takes such buffers out (``flow/eco.tcl``).

Detailed route, fill and GDS
----------------------------

``flow/route.tcl`` with at most 40 repair iterations: the router's first route left 34,024 violations and its
repair iterations brought them to 17,823, 16,390, 4,052, 1,110, 328, 161, 90, 39, 37, 11, 11 and 0, in 46 minutes
at eight threads. ``check_antennas`` then finds 1,246 nets (1,393 pins) over the antenna ratio. The finish stage
fills the rows and writes ``6_final``; its timing on its own max-RC extraction (both corners at max RC):
setup clk_sys -2.237 ns (coarse time counter to the slice gate enables, and the ``time_sync`` input), clk_ro
-0.993 ns (accept queue overrun checks), path delay -2.222 ns (``rst_ro_n`` to the reset pins of the write-pointer
synchronizers).

.. image:: r08_route.png

Sign-off of the routed layout
-----------------------------

``signoff run signoff/ctu.toml -j 7 -D final=6_final --record``, one whole run of every check in func, shift and
capture at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, on the routed layout before the ECO round, with the flow
at commit 97011f9. It wrote ``runs/signoff.csv``. Verdict: **SIGNOFF FAIL**, 22 checks passed, four open (antenna,
slack, clocks, electrical), and five failed only on their pending rows, under which nothing failed any more
(placement, routing, drc, lvs, record); those rows are removed from ``signoff/pending``. The DRC deck took 49
minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, size, structure, bench, equiv, crossings, coverage, rtl, mutants, gatesim, goals
     - pass (bench 18 of 18 items, gatesim 24 of 24, latency 18 and 18, 8 hits per cycle)
   * - placement, grid, macros, corners, parasitics
     - pass; no cell stands more than 15 um from a tap
   * - routing, drc, lvs
     - pass
   * - power, ir
     - pass: 115.1 mW on the workload at tt (rings 48.2 mW, clock 26.0 mW); static drop 0.24% on VDD (4.25 mV)
       and 0.22% on VSS
   * - sdc, constrained, exceptions
     - pass
   * - antenna
     - open: 1,246 nets over the ratio (antenna repair not run on this route)
   * - slack
     - open: setup -2.334 ns at ss in func and capture (54 endpoints, ``time_sync`` to the admission time, behind
       the 1.34 ns delay cell), -0.516 ns at tt (``scan_in[7]`` to ``time_synced_reg``); output setup -0.084 ns
       (``now[0]`` to ``scan_out[1]``, the locked scan port budget, review row D14); hold -0.264 ns at ss, -0.228 ns
       at tt, -0.145 ns at ff (ring write data into the east rings' ``din0``); removal in shift -0.618 ns at ss
       (``rst_sys_n`` to its synchronizer); recovery in capture -2.222 ns at ss (``rst_ro_n`` to the write-pointer
       synchronizers, 483 endpoints)
   * - clocks
     - open: clock slew at tt up to 395 ps against 150 ps on 969 of 7,882 clock pins (ring write data registers);
       port register skew meets in every mode and corner (clk_sys 0.419 ns at ss, scan_clk 1.018 ns in shift)
   * - electrical
     - open: 5,004 pins over the 0.5 ns slew limit at ss (worst 2.04 ns), 281 at tt, 138 at ff; 73 pins over their
       capacitance limit (the rings' ``dout1`` outputs at up to 272 fF against 27.56 fF); 10 ``scan_out`` ports
       meet a chain's last flop without a buffer

Own checks and views
--------------------

On ``6_final.odb``: the scan shift simulation passes through all 16 chains (and rejects the cut chain), and the
floorplan check passes (aspect 1.300, utilization 45.97%). ``make check-clock-tree FINAL=6_final`` built the
hand-off views of the routed layout (abstract, netlist, constraints, and a SPEF and timing view for each corner,
one session a corner) and ran the clock tree check on their parasitics. At ss in func: clk_sys 3.817 to 5.482 ns
with 1.665 ns of skew, clk_ro 2.467 to 3.292 ns with 0.825 ns, tree slews up to 0.914 ns at the ring clock pins;
the check fails.

ECO round
---------

``make eco`` on ``6_final.odb``, with each corner's parasitics from its own extraction (``flow/views.tcl``), at
eight threads. Its first start stopped when it removed the 1.34 ns delay cell on the ``time_sync`` input inside the
incremental route (GRT-0703); the round now turns such a cell into a plain buffer with the same pins (commit
05bbe6c). Lines from ``build/ctu/logs/eco.log`` of the second start::

    [INFO ANT-0002] Found 1246 net violations.
    [INFO RSZ-0034] Found 4975 slew violations.
    [INFO RSZ-0036] Found 91 capacitance violations.
    [INFO RSZ-0039] Resized 3556 instances.
    [INFO RSZ-0038] Inserted 351 buffers in 2696 nets.
    [INFO RSZ-0094] Found 458 endpoints with setup violations.
        final |       0 |      63 |        0 |      4 |    17 |    +0.0% |   -0.108 |      -19.0 | ...
    [INFO RSZ-0046] Found 38 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 39 hold buffers.

The setup repair took the worst slack from -1.973 ns (after the electrical repair) to -0.108 ns before the delay cell
on ``time_sync`` was made a plain buffer; the hold repair after it ended at +0.051 ns. The detailed route of the
changed nets ended without a violation, and three rounds of antenna repair with a detailed route each took the
antenna nets from 1,246 to 1,132, 88, 11 and 0, every route ending without a violation. The round then stopped at
the placement check after fill (DPL-0033): the padding of one tie cell (``u_store/push_open_reg_67``, conb_1,
padded one site each side against npc.2) was taken by a cell that the round placed beside it. No ``7_eco``
database was written, so the ECO result has no sign-off run; the round took 81 minutes. The placement of the
cells that the antenna repair inserts must respect the tie cells' padding before the round can finish.

What it decided and what is open
--------------------------------

Fencing the east logic in the east strip removed the wiring across the rings: the overflow fell from 3,194 to
273 and the detailed route ends clean, and routing, DRC and LVS pass at sign-off. Still open, each on the pending
list with its figure: the antennas of the routed layout (repaired by the ECO round, which does not yet finish),
setup on the ``time_sync`` input (a hold delay cell on a shared net), hold at the east rings' write data inputs,
removal and recovery of the reset synchronizers, the slew and capacitance limits (the rings' read data outputs
drive long wires unbuffered, and many nets are over the slew limit at ss), clock slew at tt on the leaves of the
ring write data registers, which sit in the channels away from their leaf buffers, the own check's clock
insertion and skew, and the 273 overflow in the read channels.
