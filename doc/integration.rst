============================
Matadi-CTU integration notes
============================

The figures of these notes are those of release 1.0, the final layout of run r14 (RTL 09298e1), unless they name
another run. The present RTL (a8b12f3) was last laid out in run r46, which is not signed off and has not been
released; its sign-off and own-check figures are in the README and the record of runs r44 to r46, and these notes
take them over once a layout of that RTL is released.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - clock
     - period
     - pin and source
     - notes
   * - clk_sys
     - 13.333 ns
     - west at mid-height, board clock
     - shared with the digitizer columns, which launch the hits on it
   * - clk_ro
     - 16.0 ns
     - east, link block
     - asynchronous to clk_sys and hclk
   * - hclk
     - 40.0 ns
     - north, fabric
     - asynchronous to clk_sys and clk_ro
   * - scan_clk
     - 40.0 ns
     - south, test pin
     - must be held low in functional mode

All clocks must run while a reset is asserted and released, because the reset lengths and the release synchronizers
depend on it. The clock controllers reset to functional mode with their gates open, so clk_sys and clk_ro reach the
block's flops during a reset. If clk_sys can stop, rst_sys_n must be asserted while it is stopped. Otherwise an AHB
write to a read-write register during a pending configuration transfer waits for a clk_sys acknowledge that never
comes, and the bus hangs.

The specification sets the insertion delay of clk_sys and clk_ro at 3.5 ns at most, with at most 0.6 ns of skew,
clock controller included. The final layout of release 1.0 (run r14) misses both on clk_sys and the insertion on
clk_ro, so neighbours must balance against the measured figures below. They are the own clock tree check's, in func
on the hand-off parasitics, over the register and ring clock pins behind each root mux. The port budgets count from
the mean clock arrival at the block's port registers, which the constraints measure, so the port timing holds with
these trees.

.. list-table:: Clock insertion delay and skew of run r14, func
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - clock
     - corner
     - earliest sink
     - latest sink
     - skew
   * - clk_sys
     - ss_100C_1v60
     - 3.562 ns
     - 4.516 ns
     - 0.954 ns
   * - clk_sys
     - tt_025C_1v80
     - 1.947 ns
     - 2.492 ns
     - 0.544 ns
   * - clk_sys
     - ff_n40C_1v95
     - 1.282 ns
     - 1.645 ns
     - 0.363 ns
   * - clk_ro
     - ss_100C_1v60
     - 3.188 ns
     - 3.703 ns
     - 0.515 ns
   * - clk_ro
     - tt_025C_1v80
     - 1.755 ns
     - 2.032 ns
     - 0.277 ns
   * - clk_ro
     - ff_n40C_1v95
     - 1.150 ns
     - 1.340 ns
     - 0.190 ns

Resets
======

The three reset pins are asynchronous and active low. Each must be held low for at least 160 ns with all clocks
running, and may be asserted and released in any order. What a reset of each domain does alone is given in the
specification, section Resets.

At power-up the following order is used:

1. Start all clocks, hold scan_clk low and tie ``test_mode`` and ``scan_en`` low.
2. Assert rst_sys_n, rst_ro_n and hresetn for at least 160 ns, then release them.
3. Leave the AHB port idle until the third hclk edge after hresetn rises.
4. Read ``STATUS`` until bits 0, 1 and 3 are 0. Bit 3 stays high through a reset of clk_sys until the reload
   after it is done, so this shows that the transfers after the resets are complete. Bits 0 and 1 read 1 in the
   first transfer after hresetn rises, whatever the other resets.
5. Write the configuration and wait for ``STATUS[3]`` to read 0 again.
6. Send ``time_sync`` on the next system epoch mark. No trigger word is sent before it.

Trigger accepts at the first two clk_sys edges after rst_sys_n rises are ignored and not counted. The trigger system
must not send accepts then.

Configuration
=============

Each write to a read-write register starts a transfer of the whole configuration into clk_sys. A write that follows
before the transfer is done is held with wait states (interface specification, section Protocol), and the fabric
must allow up to 16 of them. A new configuration takes effect field by field as the specification, section Window
sums and leading time, gives it, so trigger words decided across a change are not defined.

D (``ADMIT_OFFSET``) is set to the digitizers' fixed delivery delay, the cycles from a hit's coarse time to its
registration at the west port when it arrives with no skew. The columns must then deliver each hit within K - 1
cycles after that, 7 cycles at 80 bins, or it is counted late and not used for triggering.

For an event to be complete, L (``LATENCY``) must satisfy::

    L >= N + D + K + 4

The last coarse time of the window is ``a - L + N - 1``, and its last admissible hit is registered by
``a - L + N + D + K - 2``. The rule keeps that hit at least six cycles ahead of the accept at time a, since hits
registered after a are not read. With the defaults (N = 4, D = 0, K = 8) L must be at least 16, and the default of
64 meets it. ``L + K < 2^16`` holds for any L the register can take.

At full hit rate L must also stay below about 200 cycles, because the backward search reads 62.5 M entries per
second while the ring takes 75 M writes per second (specification, section Readout sequencer). A larger L, a readout
that stalls, or accepts that come faster than the link can carry their events, give overrun flags in the affected
columns.

Neighbours
==========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - expected behaviour
   * - digitizer columns
     - at most one hit per column per clk_sys cycle on valid and ready, hits of each column in timestamp order,
       timestamps counted from the system epoch, a fixed delivery delay, and a skew between columns of at most K - 1
       cycles
   * - system timing
     - a one-cycle ``time_sync`` on clk_sys at the epoch mark that the digitizers' counters share
   * - trigger system
     - takes each trigger word as sent, with no backpressure, K+10 clk_sys cycles (18 at 80 bins) after the zero-skew
       edge of its leading-time slice, and sends ``trig_accept`` as a one-cycle pulse per accepted trigger
   * - link block
     - supplies clk_ro and rst_ro_n, takes words on valid and ready, and drops a partial event when the next event
       header arrives
   * - fabric
     - AHB-Lite on hclk with 32-bit accesses only, and at most 16 wait states on configuration writes

Port timing
===========

On the final layout of run r14 every port budget of the interface specification is met in every mode at ss, tt
and ff, with extracted parasitics and 5% on-chip variation, except the input budget of ``time_sync`` at ss. Its
path into the admission time misses by 2.720 ns (28 registers), so at the slow corner ``time_sync`` must arrive
2.72 ns before its budget allows, or the admission times can be wrong. It is met at tt (+2.481 ns) and ff. The RTL
of a later freeze (fe960be) lets ``time_sync`` select between two ready differences, which removes the carry chain
from the input's path, but no layout of it has been signed off yet. The removal and recovery checks of the reset
pins are met. The smallest slacks of each interface at ss, from the flat
timing of the hand-off views, are listed below.

.. list-table:: Smallest port slack per interface of run r14 at ss_100C_1v60, func (ns)
   :header-rows: 1
   :widths: 50 25 25

   * - interface
     - setup
     - hold
   * - west hits, inputs (with ``time_sync``)
     - -2.720
     - 0.579
   * - west hits, outputs
     - 4.051
     - 1.223
   * - east trigger, inputs
     - 4.515
     - 0.889
   * - east trigger, outputs
     - 4.465
     - 1.169
   * - east readout, inputs
     - 3.200
     - 0.630
   * - east readout, outputs
     - 6.558
     - 0.959
   * - north AHB-Lite, inputs
     - 18.365
     - 0.475
   * - north AHB-Lite, outputs
     - 11.818
     - 1.500
   * - resets, 10 ns bound
     - 5.542
     - none

The scan ports are timed in shift, against scan_clk, and meet their 12 ns budget there. ``scan_en`` and ``test_mode``
are held by case analysis in every sign-off mode and are timed with both pins free by the own test pin check of the
final layout. On run r37's layout they meet their budget at ss, tt and ff, with the least setup slack (+0.039 ns)
at the controllers' scan_clk latches at ss, and the fall of ``scan_en`` reaches every scan enable within 6.84 ns,
against a bound of 26.36 ns derived from the first clk_sys capture pulse.

Power
=====

On the sign-off workload (eight hits per cycle at 80 bins) the block draws 114.0 mW at the typical corner. Each ring
counts 2.2 mW, the specification's figure for it, so the total is an estimate. The static IR drop with the supplies fed at the 106 met5 strap ends on the west and east edges is 4.11 mV
(0.23%) on VDD and 3.78 mV (0.21%) on VSS, both at a ring, against the 3% that the specification allows.

Scan test
=========

All functional clocks keep running during test. ``test_mode`` must be low during the first reset after power-up,
because the controllers take their reset only in functional mode and their latches have no reset. The reset synchronizers are bypassed in test mode, so the three
reset pins drive the domain resets directly. They must be high during shift. A capture pattern may pulse a reset
pin only with scan_clk low and ``scan_en`` still high, after the last shift edge and before ``scan_en`` falls. No
reset pin may change from the fall of ``scan_en`` to the end of the capture step (the six functional periods and the
optional scan_clk pulse of the hclk domain), because the reset pins have no hold check in capture. The flops then
see a reset edge at least two functional periods before the first capture pulse.
The clock controllers ignore their reset pins while ``test_mode`` is high. ``scan_en`` and ``test_mode`` change only
while scan_clk is low, and ``scan_en`` only while the clock gates are closed. ``test_mode`` may rise with ``scan_en``
low or already high. Each controller hands its root to scan_clk only once its gate has closed, so scan_clk must stay
low until then.

.. list-table:: Test sequence
   :header-rows: 1
   :widths: 16 54 30

   * - step
     - action
     - timing
   * - enter
     - with scan_clk low, raise ``test_mode``, with ``scan_en`` low or high
     - at least five periods of each functional clock (80 ns on clk_ro) before the first scan_clk edge
   * - shift
     - with scan_clk low, raise ``scan_en``, then shift each chain at 25 MHz
     - first scan_clk edge at least 40 ns after ``scan_en`` rises
   * - capture
     - after the last shift edge, hold scan_clk low, pulse the reset pins that the pattern needs, and lower
       ``scan_en``. Each controller gives two pulses at its own period, the first at the fourth functional
       edge after ``scan_en`` falls, or at the fifth when the fall meets the first edge. One scan_clk pulse may then capture the hclk domain.
     - scan_clk low and ``scan_en`` low for at least six periods of each functional clock (96 ns on clk_ro) before
       any scan_clk pulse or ``scan_en`` change, and no reset pin change from the fall of ``scan_en`` to the end of
       the step
   * - unload
     - with scan_clk low, raise ``scan_en`` and shift the chains out while loading the next pattern
     - as in shift
   * - exit
     - with scan_clk low, lower ``test_mode`` either while ``scan_en`` is still high after a shift, or after the two
       capture pulses with ``scan_en`` low, then apply all three resets
     - at least three periods of each functional clock, then at least 160 ns of reset

Four functional periods let ``test_mode`` pass the controllers' two-flop synchronizers and close the gates, after
which the roots pass to scan_clk. The fifth keeps the first scan_clk edge clear of the controller latch, whose
input changes just after the fourth edge. The six periods of the capture step cover the synchronizer on ``scan_en``, the two
pulses and the closing of the gate, so the roots return to scan_clk as soon as ``scan_en`` rises. The controllers
rely on these times. A capture step shorter than six periods, or ``test_mode`` low for less than three periods
between an exit and the next entry, can open a gate while its root is on scan_clk. The root then falls back to the
gated clock after that pulse has begun, which cuts it short.

The hclk test mux is a plain mux on ``test_mode``. A ``test_mode`` change while hclk is high can cut an hclk pulse
short and leave the hclk domain in an undefined state. On entry the shift loads that state, and on exit the resets
clear it.

Scan chains
-----------

The block has 16 chains. Chain N runs from ``scan_in[N]`` to ``scan_out[N]`` inside one clock domain, and all its
flops shift on scan_clk through the domain's tree. The 16 flops of the two clock controllers are not on a chain. The
lengths below are those of the stitched layout of run r14, which the scan shift simulation flushes.

.. list-table:: Scan chains of run r14
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - domain
     - flops per chain
     - flops in all
   * - 0 to 9
     - clk_sys
     - 527 or 528
     - 5,278
   * - 10 to 13
     - clk_ro
     - 466 or 467
     - 1,865
   * - 14 and 15
     - hclk
     - 362 or 363
     - 725

A full load or unload takes 528 scan_clk periods, 21.1 us at 25 MHz.

Hand-off views
==============

``make views`` writes the hand-off views of the final layout (``FINAL``, by default the ECO stage's ``7_eco``) into
``build/ctu/handoff``. One OpenROAD session writes the abstract, the netlists and the
constraints, and one session for each corner writes its parasitics and timing model. Every view begins with a comment line that says it
is generated and from which database. The GDS, which has no comment record, is the final stage's,
``build/ctu/7_eco.gds`` by default.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - view
     - file
     - contents
   * - layout
     - ``7_eco.gds``
     - the final layout with the cell and ring layouts merged in
   * - abstract
     - ``ctu.lef``
     - every signal pin as one rectangle on its edge (met3 on the west and east edges, met2 on the north and south
       edges), VDD and VSS as the met5 strap ends on the west and east edges, and obstructions over the whole
       outline on every layer from li1 to met5
   * - netlist
     - ``ctu.v``
     - without supply pins, fill and tap cells left out
   * - netlist with supplies
     - ``ctu_power.v``
     - with the VDD and VSS ports and every cell's supply pins, fill cells left out
   * - parasitics
     - ``ctu_ss_100C_1v60.spef``, ``ctu_tt_025C_1v80.spef``, ``ctu_ff_n40C_1v95.spef``
     - extracted with the kit's maximum, nominal and minimum rules
   * - timing model
     - ``ctu_ss_100C_1v60.lib``, ``ctu_tt_025C_1v80.lib``, ``ctu_ff_n40C_1v95.lib``
     - functional mode, one corner per session, for the maximum analysis
   * - timing model, minimum
     - ``ctu_ss_100C_1v60_min.lib``, ``ctu_tt_025C_1v80_min.lib``, ``ctu_ff_n40C_1v95_min.lib``
     - the same model with the earliest clock-to-output arcs, for the minimum analysis
   * - constraints
     - ``ctu_func.sdc``, ``ctu_shift.sdc``, ``ctu_capture.sdc`` and the files that they source
     - copies of the sign-off mode constraints
   * - pin order
     - ``pin_order.txt``
     - the floorplan stage's list in placement order

The committed pin table is the document Pin order, which ``make pin-table`` writes from the final database. CI
compares it with the placed database (``make check-pin-order``), so a change of the pin placement fails there until
the table is written again.

The port budgets of the constraints count from the mean clock arrival at the block's registers, which the sign-off
SDC helper measures when the constraints are read. The interfaces file sources that helper from the sign-off
installation, so the copies can only be read where it is installed.

Timing model
------------

The model is written from the func constraints with propagated clocks and a source latency of zero, so its arcs hold
the block's own insertion delay. Each corner has two libraries with the same cell ``ctu``: ``ctu_<corner>.lib`` for
the maximum analysis and ``ctu_<corner>_min.lib`` for the minimum analysis, read in OpenSTA with ``read_liberty
-max`` and ``read_liberty -min``. They differ only in the clock-to-output arcs, which in the minimum model hold the
earliest arrival at each output. A single library would give hold at the outputs from the longest path (6.2 ns too
late on ``hrdata`` at ss in run r14).

The arcs contain the on-chip variation of the sign-off environment, 5% on cells and wires and 10% on the rings,
early on the minimum delays and late on the maximum delays, so the integrator must not derate the model again. The
input arcs are taken at the slew of the buf_2 driving cell of the constraints, and the driver's own delay is left
out, because the integrator's cells drive the pins. The scan ports and the test pins have no arcs, since the func
constraints hold ``scan_en`` and ``test_mode`` low.

The reset pins have setup arcs against an ideal clock, which hold the delay from the pin to the reset synchronizers
and their recovery time. They suit the 10 ns bound with the clock latency ignored that ``ctu_interfaces.sdc`` puts
on the pins. Timed against a propagated clock without that bound, they are pessimistic by the block's insertion
delay.

``make check-views`` reads the views back as an integrator does. It links a wrapper around the block whose inputs
have the buf_2 as driving cell, checks every port of the netlist against the abstract, the model and the document
Pin order, and times the wrapper at each corner with the func budgets. The port slacks are compared with a flat
analysis of the final netlist with its parasitics and must agree within 50 ps. Path ends without a clock are left
out on both sides. The reset bounds reach such ends at the test-mode leg of each reset synchronizer, which
``test_mode`` holds off, and at antenna diodes. On the final layout of run r14 the model agrees within 15 ps at
every corner (record of the model against flat timing, run r14).
