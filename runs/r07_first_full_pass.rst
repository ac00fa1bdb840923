First pass through every stage
==============================

The RTL at commit 16408fc (window width registers copied per slice, transport register for the trigger word) went
through the flow at commit 046c87a and later, at eight threads, in one results folder: ``make place``, ``make
cts``, ``make grt`` and the stages after them. Figures are at ss_100C_1v60 with the flow constraints unless stated.

.. image:: r07_cts.png

Synthesis and placement
-----------------------

Synthesis gives 42,606 cells with the eight rings (42,105 before the register copies). The floorplan is that of run
r02. Global placement is routability-driven at 0.40 (run r06).

``repair_design`` inserted 16,736 buffers. ``replace_repeater_chains`` (``flow/repeaters.tcl``) then took out
395 chains of six or more single-load repeaters and gave their nets 987 buf_8 repeaters every 400 um; a second
electrical repair inserted 388 buffers and left no chain. The 31 transport registers stand at 1712.2, 1072.5 um,
where the middle write channel meets the vertical channel. Tried on the placement of the same RTL without the chain
replacement, the chain replacement alone took the worst slack from -8.061 ns to -0.430 ns, and the setup repair
after it to +0.085 ns in 11 s.

Lines from ``build/ctu/reports/place_timing.txt``::

    clock      wns_ns      tns_ns  failing
    clk_sys     0.000       0.000        0
    clk_ro     -0.390      -1.488        4

Placed timing is within 5% of each period: clk_sys meets, clk_ro misses by 0.39 ns of 16 ns on four overrun-check
registers of the accept queue.

Clock tree
----------

``flow/cts.tcl`` with leaves of at most 48 sinks (20 in run r05) builds in 6 minutes. After the tree, setup and hold
repair at both corners (805 hold buffers) and the trunk rule on 142 nets. Figures on estimated wires::

    clock     sinks          sinks  insertion_min_ns  insertion_max_ns  skew_ns
    clk_sys  all         5286             3.141             3.808    0.667
    clk_sys  gated        640             3.437             3.593    0.157
    clk_sys  root mux output at 1.616 ns
    clk_ro   all         1873             2.766             3.191    0.425
    hclk     all          725             1.851             2.280    0.429

    setup    clk_sys +0.084 ns, clk_ro -0.911 ns (ss)
    hold     +0.095 ns or more at ff, +0.361 ns or more at ss

clk_sys misses its insertion limit (3.5 ns) by 0.31 ns and its skew limit (0.6 ns) by 0.07 ns; the pin feed and
the controller take 1.62 ns of the 1.0 ns that the specification's budget gives them. The clk_ro miss after the
tree is a path from the accept queue to the readout's event length register that the hold repair lengthened with
two delay cells at the slow corner.

Global route
------------

With the trunk rule on every net between tree buffers (513 nets, the clock tree stage before its trunk change),
global route did not converge: each round of 30 iterations ended with the router dropping the rule from a few
clock nets and starting again, for more than 40 minutes. A probe of five iterations on that database left 5,187
overflowing tiles, 4,536 of them over the rings: the electrical repair had put 330 buffers of east-west nets into
the 60 um channel between the ring columns, level with the rings, and their nets crossed the rings on horizontal
layers that the rings block. The global-route stage now keeps that channel beside each ring row free of cells
(hard blockage, the cells moved to the nearer horizontal channel, its 616 tap cells removed), and the trunk rule
covers only the feeds, the domain roots and the region tops.

The global-route stage as run: the channel beside the ring rows cleared (330 cells moved, 616 tap cells removed),
repair on placement parasitics (300 buffers, 9 repeater chains replaced, 96 hold buffers), then one global route of
20 iterations without the trunk rule. Lines from ``build/ctu/reports/grt.txt``::

    met1            582460        267661           45.95%             3 /  0 / 952
    met2            645291        277181           42.95%             0 /  4 / 1898
    met3            670647        199925           29.81%             5 /  0 / 283
    met4            452753        130804           28.89%             0 /  2 / 61
    Total          2351151        875571           37.24%            8 /  6 / 3194
    middle write channel met1 and met3 overflow 0 in 0 tiles
    middle write channel met2 and met4 overflow 10 in 10 tiles

The route goes on to detailed routing with this overflow, as a first pass that shows every miss. Antenna repair
on the global route was taken out after its incremental reroute of 2,575 nets had not ended in 15 minutes;
antennas are only checked after detailed routing in this pass.

On global-route parasitics (``build/ctu/reports/grt_timing.txt``): setup clk_sys -0.030 ns, clk_ro -2.927 ns
(TNS -167.2 ns), crossings (path delay group) -1.413 ns; hold at ff clk_ro and scan_clk -0.212 ns. The clk_ro
paths are readout paths of the east strip that the route takes around the rings.

Logic checks before routing
---------------------------

``signoff run --only size,equiv,rtl,structure,crossings,gatesim`` on the clock tree database (its netlist is that
of the routed layout but for fill and routing repairs): size, equiv, rtl and crossings passed. Structure named two
items, now listed under ``[[allow]]`` with their reasons: ``trig_word[3]`` is constant (the reserved saturation
flag) and ``htrans[0]`` is unread. Gate-level simulation of the stitched netlist failed every run at its first
clk_sys edge on the bench's check that ``scan_out`` stays low, which holds only for the RTL, where the scan outputs
are tied low; the chains drive them once stitched. The bench now checks that ``scan_out`` is known.

Detailed route, fill and GDS
----------------------------

``flow/route.tcl`` at eight threads, 47 minutes: the router's first route left 43,545 violations, and its eight
repair iterations brought them to 26,021, 24,082, 8,781, 4,732, 3,457, 2,927, 2,674 and 2,520. An earlier start
with 24 iterations was stopped after two, to fit the pass into the session. ``check_antennas`` then found 1,139
nets (1,274 pins) over the antenna ratio; antenna repair is not in this pass. ``flow/finish.tcl`` filled the rows
and wrote ``6_final.odb`` and its DEF, and ``flow/gds.py`` streamed ``6_final.gds`` with the kit's cell and ring
layouts (the picture below, from the GDS). Its own picture step failed on a relative path after the GDS was
written; the script is fixed, and the picture comes from the same GDS through a separate KLayout call. The ECO round and the hand-off
views were not run.

.. image:: r07_route.png

The finish stage's timing on its own max-RC extraction of the routed database: setup clk_ro -7.770 ns (TNS
-1904.3 ns over all groups), clk_sys -0.211 ns, crossings (path delay group) -3.301 ns; hold clk_ro and scan_clk
-0.592 ns at ss.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/ctu.toml -D final=6_final``, split into groups run side by side, each with its own folder,
on the routed layout before the ECO round. This is not one whole run, and ``runs/signoff.csv`` is not written.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, crossings
     - pass (structure with the two listed allowances)
   * - gatesim
     - pass, 24 of 24: the bench on the synthesized and the final netlist from three random starts and all ones
   * - placement
     - fails: 11 cells stand more than 15 um from a tap (worst 27.6 um), next to the vertical channel whose tap
       cells the global-route stage removed
   * - grid, macros, corners, parasitics
     - pass
   * - power, ir
     - pass: 114.4 mW on the workload (rings 48.2 mW, clock 25.0 mW), static drop 0.23% (4.2 mV) with the feed
       points at the met5 strap ends
   * - antenna
     - fails: 1,139 nets (no antenna repair in this pass)
   * - electrical
     - fails: 5,545 pins over the slew limit at ss in func (worst 5.22 ns at a ring data input), 81 over their
       capacitance limit
   * - slack
     - fails: setup in func at ss -7.770 ns (229 of 17,392 endpoints, readout paths from the accept queue), at tt
       -0.349 ns; hold -0.592 ns at ss and -0.285 ns at ff (ring read data into the next scan input); removal in
       shift and recovery in capture on the reset synchronizers (-3.30 ns at ss in capture)
   * - routing
     - fails: rule markers of the router's checker (shorts: met1 655, met2 757, met3 534, met4 157; spacing: met1 67,
       met2 5, met3 221, met4 237; one cut spacing) and 157 shorts between nets; 2,534 of the 2,634 markers lie in the ring
       field between x = 995 and 2425 um, that is in the channels between the rings
   * - sdc, constrained, exceptions
     - pass
   * - clocks
     - fails: clock slew at tt up to 1.30 ns against 0.15 ns (1,250 of 7,882 clock pins), port registers off the
       mean arrival by up to 0.505 ns on clk_sys (limit 0.5) and 2.14 ns on scan_clk (limit 1.2)
   * - drc, lvs
     - not finished when the pass was recorded
   * - rebuilt
     - not judged in this run: the power feed file was built after the run started

Own checks on the routed database: the scan shift simulation passes through all 16 chains of ``6_final.odb``, and
the floorplan check passes (aspect 1.300, utilization 45.97%). The clock tree check, run with the sign-off
extraction of each corner, fails: at ss in func clk_sys insertion 3.38 to 4.90 ns with 1.52 ns of skew, clk_ro
3.14 to 4.99 ns with 1.84 ns of skew, and clock slews up to 1.62 ns (clk_sys) and 2.50 ns (clk_ro) at ring clock
pins. The routed tree is far from its estimate: without the trunk rule and through the congested channels its
wires to the rings are long and weakly driven.

What it decided and what is open
--------------------------------

The first pass reaches GDS with every miss known. The channels between the ring rows carry more east-west
wiring than the route can take: the global route's overflow, the detailed route's violations, the long clock
wires to the rings, the slews at the ring pins and the readout setup misses all sit there. The next floorplan
step is to keep the vertical channel free from the floorplan on (with its taps kept where cells remain), to give
the write and read channels more tracks, and to bring the ring clocks and data through them on purpose, before the
tree and the repairs are judged again.
