==================================
Matadi-CTU interface specification
==================================

Ports
=====

Hits enter on the west edge with clk_sys at mid-height among them, trigger and readout leave on the east edge, the
AHB-Lite slave sits on the north edge, and the reset, time and test pins are on the south edge. Port budgets are
external delays counted from the mean clock arrival at the port registers. Each input is driven by
``sky130_fd_sc_hd__buf_2`` and each output drives 20 fF. In shift mode every port is timed at 12 ns against
scan_clk. In func and capture the scan ports are static test pins and are not timed (specification, section
Timing constraints).
The edge, layer and position of every pin are listed in the generated document Pin order.

.. list-table:: Ports by edge
   :header-rows: 1
   :widths: 10 22 8 8 16 36

   * - edge
     - port
     - dir
     - width
     - clock
     - budget (func, capture)
   * - west
     - ``hit_data``
     - in
     - 256
     - clk_sys
     - input 5.3 ns
   * - west
     - ``hit_valid``
     - in
     - 8
     - clk_sys
     - input 5.3 ns
   * - west
     - ``hit_ready``
     - out
     - 8
     - clk_sys
     - output 6.0 ns
   * - east
     - ``trig_word``
     - out
     - 32
     - clk_sys
     - output 6.7 ns
   * - east
     - ``trig_valid``
     - out
     - 1
     - clk_sys
     - output 6.7 ns
   * - east
     - ``trig_accept``
     - in
     - 1
     - clk_sys
     - input 6.0 ns
   * - east
     - ``clk_ro``
     - in
     - 1
     - clock
     - 16.0 ns period
   * - east
     - ``rst_ro_n``
     - in
     - 1
     - asynchronous
     - minimum low time 160 ns
   * - east
     - ``ro_data``
     - out
     - 32
     - clk_ro
     - output 7.2 ns
   * - east
     - ``ro_valid``, ``ro_last``
     - out
     - 1 each
     - clk_ro
     - output 7.2 ns
   * - east
     - ``ro_ready``
     - in
     - 1
     - clk_ro
     - input 7.2 ns
   * - north
     - ``hclk``
     - in
     - 1
     - clock
     - 40.0 ns period
   * - north
     - ``hresetn``
     - in
     - 1
     - asynchronous
     - minimum low time 160 ns
   * - north
     - ``hsel``, ``haddr``, ``hwrite``, ``htrans``, ``hsize``, ``hready``, ``hwdata``
     - in
     - 1, 12, 1, 2, 3, 1, 32
     - hclk
     - input 16 ns
   * - north
     - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - hclk
     - output 18 ns
   * - west
     - ``clk_sys``
     - in
     - 1
     - clock
     - 13.333 ns period
   * - south
     - ``rst_sys_n``
     - in
     - 1
     - asynchronous
     - minimum low time 160 ns
   * - south
     - ``time_sync``
     - in
     - 1
     - clk_sys
     - input 5.3 ns
   * - south
     - ``scan_clk``
     - in
     - 1
     - clock
     - 40.0 ns period, shift and capture only
   * - south
     - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan_clk in shift, held by case analysis in every sign-off mode and timed on the layout with the pins free
     - input 12 ns in shift
   * - south
     - ``scan_in``
     - in
     - 16
     - scan_clk in shift, static in func and capture
     - input 12 ns in shift
   * - south
     - ``scan_out``
     - out
     - 16
     - scan_clk in shift, static in func and capture
     - output 12 ns in shift, tied low until the chains are stitched

Test modes at the ports
=======================

With ``test_mode`` high the clk_sys and clk_ro roots follow their clock controllers and the hclk flops run on
``scan_clk``. With ``scan_en`` low (capture) the gates of clk_sys and clk_ro stay closed, except for exactly two
functional-clock pulses after each falling edge of ``scan_en``, so with no capture request both domains are frozen.
A readout word waiting on ``ro_data`` then stays there with ``ro_valid`` high even when ``ro_ready`` rises, and a
capture request moves the stream by one word for each pulse that finds ``ro_ready`` high. ``scan_en`` and
``test_mode`` change only while ``scan_clk`` is low. ``test_mode`` may rise with ``scan_en`` low or already high, at
least five periods of each functional clock before the first ``scan_clk`` edge.

Reset release
=============

Each reset pin is asserted asynchronously and released through a two-flop synchronizer in its own domain. Edges
below are counted from the release of the pin, with the release placed away from a clock edge.

.. list-table:: First activity after a reset
   :header-rows: 1
   :widths: 30 70

   * - reset released
     - first activity
   * - rst_sys_n
     - ``hit_ready`` rises after the third clk_sys edge, and the first hit transfers at the fourth. ``time_sync``
       and ``trig_accept`` are first registered at the third edge and are ignored before it.
   * - hresetn
     - the first address phase is taken at the third hclk edge. Earlier address phases are ignored and answered with
       OKAY and no wait state.
   * - rst_ro_n or rst_sys_n
     - the joint reset leaves its synchronizer at the second clk_ro edge after the later of the two pins rises, and
       the readout starts no event in the four clk_ro cycles after that. In clk_sys, accepts registered from the
       third edge after the later pin rises are pushed, and earlier ones are lost.

Hit ports
=========

Column c uses ``hit_data[32c+31:32c]``, ``hit_valid[c]`` and ``hit_ready[c]``. A hit transfers at a clk_sys edge
where ``hit_valid[c]`` and ``hit_ready[c]`` are both high. ``hit_ready`` is registered, high whenever clk_sys is out
of reset, and falls at once when rst_sys_n is asserted. The block takes one hit per column in each cycle and applies
no other backpressure. The hit word is given in the specification, section Data formats. Hits of one column must
arrive in timestamp order.

As an example, pixel 17 of column 0 with timestamp 7491 (coarse time 936, fine bin 3) and charge 40 is the port word
0x440750E8.

``time_sync`` is registered at the same edge as the hits and loads 0 into the coarse time. It is a one-cycle pulse.
A longer pulse loads 0 at each edge and the last one counts.

Trigger port
============

``trig_valid`` is high for exactly one clk_sys cycle per word. ``trig_word`` is 0 after rst_sys_n and otherwise
holds its last value while ``trig_valid`` is low, and the receiver takes it only with ``trig_valid``. The word
format is given in the specification, section Data formats. With the coarse time u of the leading time in
``trig_word[31:15]``, the word is registered at time ``u + D + K + 10``, which is ``u + D + 18`` at 80 bins, for all
words. At most one word is sent per coarse time. Words of consecutive coarse times can come on consecutive cycles,
but no two words share a cycle.

As an example, with D = 0, a crossing decided in slice 936 with its leading time at fine bin 3 of that slice and a
window sum of 9 gives ``trig_word = 0x01D43090`` (offset 0, no flags), registered at time 954.

``trig_accept`` is sampled at every clk_sys edge, and each edge at which it is high is one accept registered at time
a. There is no handshake. The event number counts every accept registered while clk_sys is out of reset, pushed
or lost, modulo 4096, starting at 0 after rst_sys_n. Hits registered at the west ports at the same edge as the accept, or earlier, may be read
out for it, and later hits are not read.

Readout port
============

A word moves at a clk_ro edge where ``ro_valid`` and ``ro_ready`` are both high. While ``ro_valid`` is high and
``ro_ready`` is low, ``ro_data`` and ``ro_last`` hold. ``ro_valid`` does not depend on ``ro_ready`` and stays high
until its word has moved, except at a reset. ``ro_last`` is high only with the trailer. While ``ro_valid`` is low, ``ro_data``
and ``ro_last`` are 0 after a reset of either domain and otherwise keep the value of the last word that moved.

Each event is sent in accept order as an event header, then for each column 0 to 7 a column header followed by that
column's hits in the order they were written, then a trailer. Events never overlap. An empty column sends its header
with count 0. The readout window is the N coarse times from ``s = (a - L) mod 2^17``. The event header can leave as
soon as the event is taken from the queue. The first column header follows once all eight columns have been
searched, which starts when every column's write pointer, as seen in clk_ro, has reached the event's upper limit.

.. list-table:: Readout words
   :header-rows: 1
   :widths: 18 14 20 48

   * - word
     - bits
     - field
     - meaning
   * - event header
     - [31:30]
     - 2'b10
     -
   * -
     - [29]
     - lost
     - an accept was lost since the previous pushed event
   * -
     - [28:17]
     - event number
     - 12 bits, counts each accept registered while clk_sys is out of reset
   * -
     - [16:0]
     - window start
     - s
   * - column header
     - [31:30]
     - 2'b11
     -
   * -
     - [29:27]
     - column
     - 0 to 7
   * -
     - [26]
     - overrun
     - the search reached the oldest live entry, or the column's upper limit fell behind the live range before the
       header left the output buffer
   * -
     - [25:10]
     - zero
     -
   * -
     - [9:0]
     - count
     - in-window entries found by the search
   * - hit
     - [31:30]
     - 2'b00
     -
   * -
     - [29:24]
     - pixel
     -
   * -
     - [23:6]
     - timestamp
     - timestamp bits [17:0], coarse time [14:0] and fine bin
   * -
     - [5:0]
     - charge
     -
   * - trailer
     - [31:30]
     - 2'b01
     -
   * -
     - [29:22]
     - lost mask
     - bit c set when column c had a skipped hit or an overrun up to the trailer
   * -
     - [21:10]
     - hits sent
     - hit words in the event
   * -
     - [9:0]
     - event number
     - bits [9:0]

The receiver restores the upper coarse-time bits of a hit from the window start, since all hits lie within N of s. A
column's count can exceed the hits it sends when a hit is overwritten before it is read, and the lost mask then
shows it.

Example event
-------------

Event 5 is accepted at a = 1000 with the default L = 64 and N = 4. The window covers coarse times 936 to 939. Column 0
holds two hits in the window (pixel 17 at 936.3 with charge 40, pixel 42 at 938.6 with charge 12), column 3 holds
one (pixel 5 at 939.0 with charge 63), and the other columns hold none.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - word
     - ``ro_data``
     - content
   * - event header
     - 0x800A03A8
     - lost 0, event 5, window start 936
   * - column 0 header
     - 0xC0000002
     - count 2
   * - hit
     - 0x110750E8
     - pixel 17, timestamp 7491, charge 40
   * - hit
     - 0x2A07558C
     - pixel 42, timestamp 7510, charge 12
   * - column 1 header
     - 0xC8000000
     - count 0
   * - column 2 header
     - 0xD0000000
     - count 0
   * - column 3 header
     - 0xD8000001
     - count 1
   * - hit
     - 0x0507563F
     - pixel 5, timestamp 7512, charge 63
   * - column 4 to 7 headers
     - 0xE0000000, 0xE8000000, 0xF0000000, 0xF8000000
     - count 0
   * - trailer, ``ro_last`` high
     - 0x40000C05
     - lost mask 0, 3 hits sent, event 5

A reset of either clk_sys or clk_ro ends an event at once, without trailer, and ``ro_valid`` stays low during the
reset. The receiver drops a partial event when the next event header arrives.

Registers
=========

Protocol
--------

The bank is an AHB-Lite slave with 32-bit word registers. An address phase is taken at an hclk edge where ``hsel``,
``hready`` and ``htrans[1]`` (NONSEQ or SEQ) are high and the bank's own ``hreadyout`` is high. ``haddr[11:2]``
selects the register. An address with ``haddr[1:0]`` not zero is unmapped. Write data are taken at the end of the
data phase. ``hrdata`` is combinational in the data phase of a read, with no wait state, and is 0 outside a read data
phase. A read in the cycle after a write to the same register returns the new value.

.. list-table:: Responses
   :header-rows: 1
   :widths: 45 55

   * - transfer
     - response
   * - IDLE or BUSY
     - OKAY, no wait state
   * - NONSEQ or SEQ with ``hsize`` other than 3'b010
     - ERROR in two cycles (``hreadyout`` low and ``hresp`` high, then both high), no effect
   * - read of any address
     - OKAY, no wait state, unmapped addresses (``haddr[1:0]`` not zero included) and unused bits read 0
   * - write to a read-only or unmapped address
     - OKAY, no wait state, ignored
   * - write to a read-write register, no transfer pending
     - OKAY, no wait state, starts a configuration transfer
   * - write to a read-write register while a transfer is pending
     - ``hreadyout`` low until the transfer is done, then OKAY, and a new transfer starts
   * - write to a read-write register while clk_sys is in reset
     - OKAY, no wait state, no transfer

A transfer takes two synchronizer round trips between hclk and clk_sys. With all clocks at their periods a write
that meets a transfer in progress sees 4 or 5 wait states, and back-to-back writes to read-write registers complete
at about one per 240 ns. The fabric must allow up to 16 wait states, the bound that the testbench checks.

Register map
------------

Written values are taken from the field's bits of ``hwdata``, and other bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 10 34 18

   * - address
     - name
     - access
     - bits
     - field and write rule
     - reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0]
     - identifier
     - 0x43545501
   * - 0x004
     - ``THRESHOLD``
     - RW
     - [7:0]
     - window threshold, a write with [7:0] zero is stored as 1
     - 8
   * - 0x008
     - ``WIDTH``
     - RW
     - [4:0]
     - window width W, the written [4:0] is clamped to 2 to 16 and stored clamped, upper bits ignored
     - 4
   * - 0x00C
     - ``ADMIT_OFFSET``
     - RW
     - [7:0]
     - admission offset D in clk_sys cycles
     - 0
   * - 0x010
     - ``LATENCY``
     - RW
     - [11:0]
     - readout latency L in clk_sys cycles
     - 64
   * - 0x014
     - ``RO_LENGTH``
     - RW
     - [3:0]
     - readout window length N minus 1
     - 3
   * - 0x018
     - ``STATUS``
     - RO
     - [3:0]
     - [0] clk_sys in reset, [1] readout side in reset (rst_ro_n or rst_sys_n), [2] time synced, [3] configuration
       transfer pending
     -
   * - 0x020
     - ``FLOOR_LO``
     - RW
     - [29:0]
     - charge floors of columns 0 to 3 in [5:0], [13:8], [21:16], [29:24]
     - 0
   * - 0x024
     - ``FLOOR_HI``
     - RW
     - [29:0]
     - charge floors of columns 4 to 7, same layout
     - 0
   * - 0x040 + 4k
     - ``MASK_k``, k = 0 to 15
     - RW
     - [31:0]
     - bit j is mask bit 32k + j, and pixel p of column c is bit p mod 32 of ``MASK_(2c + p/32)``
     - 0
   * - 0x080
     - ``COUNT_DROPPED``
     - RO
     - [15:0]
     - hits dropped by mask or charge floor
     - 0
   * - 0x084
     - ``COUNT_EARLY``
     - RO
     - [15:0]
     - hits with age of 2^16 or more
     - 0
   * - 0x088
     - ``COUNT_LATE``
     - RO
     - [15:0]
     - hits with age from K to 2^16 - 1
     - 0
   * - 0x08C
     - ``COUNT_COLLIDED``
     - RO
     - [15:0]
     - crossings not sent because another in the same coarse time was
     - 0
   * - 0x090
     - ``COUNT_TRIGGERS``
     - RO
     - [15:0]
     - trigger words sent
     - 0
   * - 0x094
     - ``COUNT_ACCEPT_LOST``
     - RO
     - [15:0]
     - accepts lost to a full queue or a readout-side reset
     - 0

``STATUS[0]`` and ``STATUS[1]`` are each read through a two-flop hclk synchronizer of their reset flag. ``STATUS[0]``
reads 1 from the second rising hclk edge after rst_sys_n falls and 0 from the fourth rising hclk edge after it rises
(the flag's own two-flop release, then the bank's two flops). ``STATUS[1]`` does the same for the joint reset
(rst_sys_n or rst_ro_n low). hresetn sets both synchronizers, so both bits read 1 in a transfer whose data phase
ends at the fourth hclk edge after hresetn rises, the first that the bank takes, and follow their flags from the
next. ``hrdata`` changes only in step with hclk. ``STATUS[3]`` is high while a transfer is
due, while ``req`` is high, and while the bank still sees ``ack`` high. It stays high through a reset of clk_sys, and
the reload after it starts at the hclk edge after ``STATUS[0]`` falls, so ``STATUS[3]`` low shows that the active
configuration equals the readback. ``STATUS[2]`` and the counters come from the status snapshot.

Counters and snapshot
---------------------

The counters are 16 bits, saturate at 0xFFFF, and are cleared only by rst_sys_n. The cycle in which each one
counts is given in the specification, sections Port units and admission, Window sums and leading time, and Accept
unit and queue. The counters are read through the status snapshot, whose round trip is about 320 ns and which is at
most 2 us old. The hclk copies are cleared by hresetn, and by rst_sys_n from the third hclk edge after its
assertion, and are held clear while clk_sys is in reset. Counters and ``STATUS[2]`` therefore read 0 until the
first snapshot, about 300 ns after either reset ends, and a read whose data phase ends at one of the first three
hclk edges after rst_sys_n is asserted can return the old values. A count read at least 200 clk_sys cycles after
the last counting event and after the release of rst_sys_n is exact.

The active configuration resets to the same defaults as the registers under rst_sys_n. It follows the readback once
a transfer has completed after the last write or reset, which ``STATUS[3]`` low shows.

Meeting requests
================

The table gives the outcome wherever two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - AHB read during a configuration transfer
     - no wait, returns the last written value, while the active configuration may still hold the previous one
   * - AHB write to a read-write register during a transfer
     - held with wait states until the transfer is done, then a new transfer carries it. Each written value thus
       becomes active in the order written.
   * - AHB write to another register during a transfer
     - no wait, as without a transfer
   * - AHB write while rst_sys_n is asserted
     - completes with no wait and no transfer, and the reload after the reset delivers it. This holds from two hclk
       cycles after the assertion, when the bank's synchronizer passes the reset flag. A write held in wait states
       at the assertion completes then.
   * - AHB access while hresetn is asserted or before the third hclk edge after its release
     - ignored with OKAY, and the system must not address the block then
   * - two crossings with leading times in one coarse time
     - one word with the earliest leading time and the collision bit set, the others counted in ``COUNT_COLLIDED``
   * - accept while the queue holds four events at its push
     - lost, counted in ``COUNT_ACCEPT_LOST``, numbered, and flagged in the next event header
   * - accept registered while the queue's write side is in reset (rst_ro_n asserted, or its joint reset not yet
       released in clk_sys), or still in the two-cycle accept pipeline when that reset is asserted
     - lost, counted, numbered and flagged as with a full queue
   * - accept while clk_sys is in reset
     - ignored, not counted and not numbered
   * - accept and ``time_sync`` at the same edge
     - the accept is registered at time 0 of the new count
   * - readout stall (``ro_ready`` low)
     - the word holds, events wait in the queue, which holds four besides the event being sent, and later accepts
       are lost. The queued records are checked for overrun in turn, and a column whose hits are overwritten during
       the stall is marked overrun and sends no hit of a later turn. A column header that waits in the output buffer
       takes its column's overrun flag as it leaves, unless the event's trailer is already queued.
   * - ring overrun
     - the column header has overrun set when the column is marked before the header leaves the output buffer,
       only live hits are sent, and the trailer's lost mask marks the column
   * - ring read meeting a write
     - never on the same address, because reads skip the 16 oldest entries, which the writer reaches next. An
       entry overwritten before it is read is skipped and marked in the lost mask.
   * - rst_sys_n during traffic
     - ``hit_ready`` falls at once, the event on the link ends without trailer, queued events are lost, event
       numbers restart at 0, and no word is sent until a ``time_sync`` after the release
   * - rst_ro_n during traffic
     - the event on the link ends without trailer and queued events are lost, trigger words and ring writes go on,
       and event numbers continue, so the lost events show as a gap
   * - hresetn during a configuration transfer
     - the active configuration keeps whatever clk_sys last copied until the defaults transfer after the release
   * - rst_sys_n during a configuration transfer
     - the request is cancelled, the active configuration takes its defaults, and the reload after the release
       carries the bank's values
   * - ``time_sync`` during traffic
     - the coarse time realigns and the histogram is cleared. Words of slices decided before the realigning edge
       leave at their fixed edge with leading times of the old count, and so does the word of the slice decided at
       the realigning edge, from the histogram before the clear. Decisions resume K+5 edges after the
       realigning edge from slice ``(0 - D) mod 2^17``, and later accepts read only hits registered at the
       realigning edge or after it.
   * - configuration write during traffic
     - the threshold applies from the clk_sys edge that loads the active configuration, W one cycle later, and D
       from hits registered at the next edge. Words decided across the change are not defined. An accept uses the
       L and N active at its edge, and each hit the mask and floors active at its mask stage.
