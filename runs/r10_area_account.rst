Area account of run r10
=======================

The synthesized cells of ``ctu`` take 427,547.6 um2 (``1_synth.v`` of run r10, macros and its two tie cells
aside). The floorplan report gives 427,555 um2 with the ties. In r10's final layout (``7_eco``) the logic takes
774,952.0 um2, which is 81.3% more, or 775,177 um2 with the 60 tie cells. This record splits the growth of
347,404 um2 by where the cells came from.

``scripts/area_account.tcl`` reads the synthesized netlist (``SYNTH_NETLIST``) and the layout (``FINAL_DB``) and
classifies every cell of the layout. A cell that is in the netlist under its own name is a synthesized cell. Its
growth is split into the scan replacement (the scan twin's area less the plain flop's) and resizing (the final
master's area less the synthesized or scan master's). Resizing of the controllers' gates and muxes, which
flow/cts.tcl swaps to stronger cells, goes to the clock tree. A new cell is classified by the name that its flow
step gives it (the patterns are listed in the script with the steps that make them), and taps, fill, decap and
tie cells by master. A new cell that matches two classes stops the script, a class that matches nothing is printed
as zero, and new cells that match no class are printed by name. In r10 there were none. The classes must add up to
the growth to within 0.01 um2, or the script fails.

The run took about 70 seconds on one thread::

    SYNTH_NETLIST=build/ctu/1_synth.v FINAL_DB=build/ctu/7_eco.odb \
      openroad -no_init -no_splash -exit scripts/area_account.tcl

Growth by class
---------------

.. list-table:: Logic area of r10, synthesized netlist against the final layout
   :header-rows: 1
   :widths: 50 12 16 10

   * - class
     - cells
     - um2
     - share of the growth
   * - synthesized logic
     - 42,596
     - 427,547.6
     -
   * - scan replacement of synthesized flops
     - 7,868
     - +49,239.7
     - 14.2%
   * - resizing of synthesized cells
     - 13,500
     - +73,546.8
     - 21.2%
   * - synthesized cells removed
     - 16
     - -120.1
     - 0.0%
   * - repair buffers of repair_design and repair_timing
     - 14,028
     - +151,711.8
     - 43.7%
   * - buf_8 repeaters of the flow (chain replacement, fanout split)
     - 1,236
     - +19,814.0
     - 5.7%
   * - clock tree, with the controller swap
     - 1,249
     - +29,548.3
     - 8.5%
   * - hold buffers and delay cells
     - 884
     - +8,808.4
     - 2.5%
   * - antenna diodes
     - 4,622
     - +11,566.1
     - 3.3%
   * - port buffers
     - 420
     - +3,289.4
     - 0.9%
   * - unclassified new cells
     - 0
     - 0.0
     - 0.0%
   * - final logic
     -
     - 774,952.0
     - +81.3% in all
   * - tap cells, not in the logic figure
     - 44,909
     - 56,190.1
     -
   * - fill cells, not in the logic figure
     - 350,087
     - 2,504,065.3
     -
   * - decap cells, not in the logic figure
     - 0
     - 0.0
     -
   * - tie cells, not in the logic figure
     - 60
     - 225.2
     -

The counts of the scan and resizing rows are the cells that changed master. The patterns ``max_length*``,
``eco_hold*`` and the decap masters matched no cell. The 875 dlygate4sd3_1 cells all carry ``hold`` names, and
the other nine ``hold`` cells are buffers.

Repair buffers and resizing
---------------------------

Repair buffers and resizing together are 65% of the growth, and they come mainly from the electrical repair at
placement. The constraints hold every net of the block to a slew of 0.5 ns (``set_max_transition`` in
ctu_environment.sdc, the limit of the macro view), which repair_design checks at ss_100C_1v60 with a 10% margin.
Synthesis mapped 39,789 of the 42,598 cells at drive strength 1 and 2,116 at strength 0. From ``logs/place.log`` of
r10::

    [INFO RSZ-0034] Found 12908 slew violations.
    [INFO RSZ-0036] Found 518 capacitance violations.
    [INFO RSZ-0039] Resized 11065 instances.
    [INFO RSZ-0038] Inserted 17832 buffers in 10601 nets.
        final |     +8.6% |   11065 |   17832 |         10601 |         0

The later repairs added less. The second repair_design at placement inserted 668 buffers, the global-route stage
245 buffers with 150 cells resized, and the ECO round 350 buffers with 3,556 cells resized. The largest resizing
steps are xnor2_1 to xnor2_2 (1,480 cells, +11,110.7 um2), xor2_1 to xor2_2 (535 cells, +4,016.4 um2) and the
synthesized clkbuf_1 buffers made buf_4 (1,068 cells, +4,008.8 um2).

Most repair buffers are in the west band, among the trigger logic, and drive short nets. The channel figures count
cells whose centre lies between two macro rows inside the width of the macro field.

.. list-table:: Repair buffers by place (cell centre), and the half perimeter of the nets they drive
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - place
     - cells
     - um2
     - net median
     - longest net
     - nets over 200 um
   * - west band
     - 10,262
     - 107,376.7
     - 110 um
     - 1,210 um
     - 3,509
   * - east strip
     - 1,983
     - 21,873.5
     - 159 um
     - 874 um
     - 832
   * - write channel below row 0
     - 245
     - 3,513.4
     - 506 um
     - 1,069 um
     - 236
   * - read channel, rows 0 and 1
     - 448
     - 4,968.5
     - 370 um
     - 1,213 um
     - 269
   * - write channel, rows 1 and 2
     - 390
     - 5,221.3
     - 512 um
     - 1,282 um
     - 316
   * - read channel, rows 2 and 3
     - 499
     - 5,811.8
     - 444 um
     - 1,169 um
     - 325
   * - write channel above row 3
     - 201
     - 2,946.6
     - 586 um
     - 1,077 um
     - 199

No net of a repair buffer spans the macro field from the west band to the east strip. The nets of 1,234 repair
buffers have pins both inside and outside the field's width. Of the repair buffers, 684 (5,311.3 um2) lie on
chains that start at a ring output, 280 (6,553.8 um2) on chains from an input port, and the rest behind
synthesized logic. The most frequent master is the delay cell dlymetal6s2s_1 (3,004 cells, 37,586.0 um2, 12.5 um2
each), followed by clkbuf_2 (2,240 cells) and buf_6 (1,694 cells). With clkdlybuf4s18_1 (609 cells, 6,095.8 um2),
delay cells make up 29% of the class. Excluding them from repair_design, as buf_1 and clkbuf_1 already are in
flow/place.tcl and flow/eco.tcl, has not been tried.

Repeaters of the flow
---------------------

The class holds 1,007 ``repeater`` cells of flow/repeaters.tcl and 229 ``split`` cells of the fanout split in
flow/place.tcl (place.log: scan_en into 78 tiles, rst_sys_sync_n into 62, eight nets and 248 tiles in all). The
place log reports 995 repeaters and 248 split buffers, and the global-route log 12 more repeaters. Of these, 1,007
repeaters and 229 split buffers remain in the layout, as buf_8 (1,080), clkbuf_16 (95) and buf_12 (61). Buffers of
repair_timing's load split (SplitLoadMove in the logs' move sequence) would carry a name of the same kind, and the
database cannot tell them apart, but the counts need none of them. Of
the 1,236 cells, 454 stand in the five channels, on nets with a median half perimeter of 262 to 692 um per
channel, and 559 (8,488.1 um2) lie on chains that start at a ring output.

Clock tree, scan and the rest
-----------------------------

The clock tree's 29,548.3 um2 are mostly its 1,106 clkbuf_16 cells (27,676.5 um2), because flow/cts.tcl builds
every domain tree, feed and leaf level of clk_sys and clk_ro from clkbuf_16. The controller swap adds five cells.
The scan replacement (7,868 flops, 6.3 um2 each on average) follows from the scan plan and cannot be recovered.
Antenna diodes (4,622) come from the ECO round's three antenna rounds. Hold cells stand almost all in the west band
(846 of 884), on nets of 8 um median, and 296 of them follow an input port.

Ring outputs and the next floorplan
-----------------------------------

The ``dout1`` outputs of the eight rings reach 256 synthesized cells through new buffers, the read-data
registers, and all 256 stand in the east strip. Their median distance from the macro pin is 1,005 um, and the
longest is 1,741 um. One load is driven directly, and the others through 1 to 12 new buffers (54 through two,
36 through five, 29 through nine).

The next floorplan (specification, section Macro field) places each ring's 32 read-data capture registers in a band
of four rows beside the macro edge that faces its read channel, and makes the read channels taller. That removes
the buffer chains from the ring outputs, which hold 684 repair buffers (5,311.3 um2) and 559 flow repeaters
(8,488.1 um2), about 13,800 um2 or 4.0% of the growth. Of the 2,237 repair buffers and repeaters that stand in the
channels (29,373 um2), 975 lie on those chains, among them 505 of the 947 repair buffers and 276 of the 285
repeaters in the two read channels. Another 218 chain cells stand in the west band and 50 in the east strip. The
other channel cells drive nets that the account does not name. The larger shares, the west band's repair buffers
(107,376.7 um2) and the resizing, are not tied to the macro field, so the new floorplan is not expected to recover
them.

Negative cases
--------------

The script stops on an input that is not the netlist of the layout. The controller netlist synthesized alone by
tests/clock_pulses/synth_ctrl.tcl, given as ``SYNTH_NETLIST``::

    AREA ACCOUNT FAIL: netlist module ctu_clock_ctrl, database block ctu

A copy of r10's ``1_synth.v`` with every ``_N_`` cell renamed ``renamed_N``::

    AREA ACCOUNT FAIL: only 7905 of 42606 synthesized cells are in the database, so the netlist is not the one it was built from

Both exited with status 1.

Limits of the account
---------------------

Net lengths are half perimeters of the pins, not routed lengths. A buffer is placed by its cell centre, so
buffers at the west and east mouths of a channel count in the west band or the east strip. The database does not
record which stage made a cell, so the repair buffers of placement, global route and the ECO round are one class.
