========================
Matadi-CTU specification
========================

Design
======

The coarse timing unit (CTU) is the trigger-timing block of the readout ASIC for one quartz-bar module of the barrel
particle-identification detector. Eight waveform-digitizer columns on the west edge each deliver up to one hit per
clk_sys cycle. The block drops masked and low-charge hits, keeps the last 512 hits of each column in an SRAM ring,
builds a histogram of hit times in eighth-cycle bins, finds the leading time of each photon cluster and sends a
trigger word east at a fixed latency. On a trigger accept from the east it reads the hits of a time window back out
of the rings and streams them on the link clock. An AHB-Lite slave on the north edge holds the configuration and the
event counters.

The block is implemented flat as one level with top module ``ctu`` in sky130hd, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. It sustains eight hits per clk_sys cycle (600 Mhit/s at 75 MHz). The
histogram depth is the parameter ``HIST_BINS`` (80).

.. list-table:: Units
   :header-rows: 1
   :widths: 18 14 14 54

   * - unit
     - instance
     - clock
     - function
   * - clocks and resets
     - ``u_clocks``
     - all
     - clock controllers of clk_sys and clk_ro, hclk test mux, reset synchronizers, joint resets
   * - register bank
     - ``u_regs``
     - hclk, clk_sys
     - AHB-Lite slave, configuration transfer, status snapshot, counters
   * - trigger datapath
     - ``u_trigger``
     - clk_sys
     - port units, time base, merge network, histogram, window adders, leading-time unit, trigger output
   * - store
     - ``u_store``
     - clk_sys, clk_ro
     - eight rings with write pointers and marks, accept unit, accept queue, readout sequencer

Data formats
============

A hit word is the same at the west port and in the ring. The timestamp counts eighth-cycle bins. Its upper 17 bits
are the coarse time in clk_sys cycles and its lower 3 bits the fine bin.

.. list-table:: Hit word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [31:26]
     - pixel
     - pixel of the column, 0 to 63
   * - [25:9]
     - coarse time
     - timestamp bits [19:3]
   * - [8:6]
     - fine bin
     - timestamp bits [2:0]
   * - [5:0]
     - charge
     - compared with the column's charge floor

Column c is carried on ``hit_data[32c+31:32c]``. The mask bit of a hit is bit ``64*c + pixel`` of the 512-bit mask,
and a set bit drops the hit.

.. list-table:: Trigger word
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - [31:12]
     - leading time
     - 20-bit timestamp of the leading time (coarse time u in [31:15], fine bin in [14:12])
   * - [11:4]
     - window sum
     - sum of the reported crossing's window
   * - [3]
     - reserved
     - reads 0
   * - [2]
     - collision
     - another crossing with a leading time in slice u was not sent
   * - [1:0]
     - offset
     - u minus the decided slice, 0, 1 or 2

A window spans at most three slices, and a slice takes at most 8K hits, so a window sum is at most 192 at 80 bins
(240 at 96 bins). The sum therefore fits its 8-bit field, and bit 3, which would flag a saturated sum, is reserved
and reads 0.

The readout words are given in the interface specification, section Readout port.

Time base
=========

The west inputs (``hit_data``, ``hit_valid``, ``time_sync``) and ``trig_accept`` are registered at the same clk_sys
edge by the port registers. The 17-bit coarse time counter ``now`` is updated at that edge too, to 0 when
``time_sync`` is registered high and to ``now + 1`` otherwise. A hit or accept is said to be registered at time n
when it is registered at the edge after which ``now`` equals n. rst_sys_n clears ``now``, which counts on from the
third clk_sys edge after the release, so an accept at the k-th edge after the release, before the first
``time_sync``, is registered at time ``a = k - 2``.

``time_sync`` marks the system epoch that the digitizers' counters share. It realigns ``now`` after a reset of
clk_sys alone and after any difference of one edge in reset release. A realignment (the one-cycle internal pulse
``time_realign``) happens at the first ``time_sync`` after rst_sys_n, and at each later ``time_sync`` that loads 0
into a count that was not about to wrap to 0 by itself. ``time_realign`` is high in the cycle after the realigning
edge, the cycle in which ``now`` is 0. A ``time_sync`` at the edge where ``now`` would have become 0 anyway changes
nothing.

Until the first ``time_sync`` after rst_sys_n, hits are written to the rings but are neither admitted nor counted
early or late, and no slice is decided. At each realignment the histogram is cleared and the slot counter restarts.
Slices are then decided from slice ``t0 = (0 - D) mod 2^17`` on, which is the slice whose zero-skew edge is the
realigning edge. The predecessor window of the first decided slice counts as not over threshold, and slices before
``t0`` are not decided. Decisions resume K+5 edges after the realigning edge. Words of slices decided before it
still leave at their fixed edge and carry leading times of the old count, and so does the word of the slice decided
at the realigning edge, which uses the histogram before the clear.

Port units and admission
========================

Each column has a port register, a mask and floor stage and a ring write. ``hit_ready[c]`` is a registered output.
It is high whenever the clk_sys logic is out of reset, and the block applies no backpressure otherwise. A hit
transfers at a clk_sys edge where ``hit_valid[c]`` and ``hit_ready[c]`` are both high.

A hit is dropped if its mask bit is set or its charge is below the column's floor (``FLOOR`` field of the column).
Dropped hits are counted in ``COUNT_DROPPED`` from the moment the port leaves reset, before the first ``time_sync``
too. Each hit that is not dropped is written into its column's ring one cycle after the port register, whatever its
admission. The ring thus holds the column's last 512 hits that passed. The dropped, early and late increments are
valid two edges after the port register.

The age of a hit of coarse time t registered at time n is ``age = (n - D - t) mod 2^17``, where D is the
``ADMIT_OFFSET`` register and absorbs the digitizers' fixed delivery delay.

.. list-table:: Admission
   :header-rows: 1
   :widths: 30 70

   * - age
     - outcome
   * - 0 to K-1
     - admitted into the histogram, slice t, bin = fine bin, slot = (current slot - age) mod SLOTS
   * - K to 2^16-1
     - late, counted in ``COUNT_LATE``
   * - 2^16 and above
     - early, counted in ``COUNT_EARLY``

Late and early hits are still written to the ring. Slice t closes when ``now - D = t + K``.

Histogram
=========

Depth and skew allowance
------------------------

The histogram is a ring of ``SLOTS = HIST_BINS/8`` slots of eight bins, one slot for each coarse time. The window
sum of a bin that starts in slice t reaches up to 15 bins further, into slice t+2. Slice t can therefore only be
decided once slice t+2 has closed and its slot must hold until then. The ring therefore holds K open slices and two
closed ones, and the skew allowance is ``K = SLOTS - 2``. A column whose hits arrive d cycles after the zero-skew
edge is admitted for d from 0 to K-1.

The requirements plan 64 bins and accept 48 to 96. With the window sums held on the ring, 64 bins give K = 6, which
does not cover the eight cycles of column skew (delays 0 to 7) that the requirements call for. 80 bins give K = 8
and are the chosen depth (``HIST_BINS = 80``). The latency K+10 (with the transport stage below) must not exceed 19
cycles, which caps the depth at 88 with it and at 96 without it.

.. list-table:: Depth, skew allowance and latency
   :header-rows: 1
   :widths: 14 10 16 25 35

   * - HIST_BINS
     - K
     - latency (cycles)
     - trigger datapath cells
     - block cells at first synthesis
   * - 48
     - 4
     - 14
     - not synthesized
     - not synthesized
   * - 64
     - 6
     - 16
     - 17,972
     - not yet run (entered from the first synthesis record in runs/)
   * - 80
     - 8
     - 18
     - 21,918
     - not yet run (entered from the first synthesis record in runs/)
   * - 96
     - 10
     - 20
     - not synthesized
     - not synthesized

The trigger datapath figures come from synthesis of ``ctu_trigger`` alone at the ss corner. The first synthesis
counts the cells of the whole block at 80 and at 64 bins. The depth stays at 80 if the count at 80 bins lies within
half the estimate of 37,000 cells either way (18,500 to 55,500). Otherwise the depth is set to the multiple of 8
between 48 and 96 whose count, interpolated linearly from the two trials, lies nearest 37,000, and the skew
allowance that follows from it is stated in this section.

Slot counter and bin update
---------------------------

The slot of a hit is taken from a slot counter that steps with ``now``, as the current slot minus the hit's age
modulo SLOTS. The coarse time itself is not used as the index, because 2^17 is not a multiple of SLOTS for any depth
but 64, and the slots of coarse times 131070 and 0 would meet at the wrap.

The histogram is stored as running counts. For each fine bin a slot keeps the number of hits of its slice at or
below that bin, so bin b of a slice is the difference of two neighbouring counts. A hit at fine bin f adds to the
counts f to 7 of its slot. The update still takes one cycle (the eight index matches, a popcount per count and an
add), is a one-cycle loop, and is not pipelined. A count takes 0 to 64 in 7 bits and does not saturate, since a
slice takes at most 8K hits. A slot is cleared into the first counts of its new slice in the cycle it becomes
current. The counts of slice t-SLOTS are still read for the decision of slice t-SLOTS at that edge. The behaviour
is that of plain bins.

Window sums and leading time
============================

The window sum of bin b is the sum of bins b to b+W-1, counted along time across slot boundaries, where W is the
``WIDTH`` register (2 to 16). Window b is over threshold when its sum is at least ``THRESHOLD``. Window b is a
rising crossing when it is over threshold and window b-1 is not.

Because a window spans at most three slices, each window sum is a four-operand add of running counts. The sums are 8
bits wide. The eight window sums of a slice are registered through one clock gate per slot, which loads them in the
cycle their slice is decided. In the same cycle 23 non-empty flags are registered, those of the bins of slices t,
t+1 and t+2 except the last bin of t+2, which no window of slice t reaches. The leading-time unit compares the sums
of slice t with the threshold, finds the rising crossings and refines each crossing b to its leading time h, the
earliest non-empty bin in b to b+W-1. Such a bin always exists, and h increases strictly from one crossing to the
next, and two leading times cannot tie. An isolated dark count more than W bins ahead of a cluster brings no window
over threshold and does not set the leading time.

The leading time of a crossing decided in slice t can lie in slice t, t+1 or t+2. At most one word is sent for each
leading-time slice u. It reports the crossing with the earliest leading time in u among all crossings from the
decided slices u-2, u-1 and u. Because h increases strictly, that is the first such crossing in decision order. Any
other crossing whose leading time lies in u is not sent. It sets the collision bit of the word of slice u and is
counted in ``COUNT_COLLIDED`` at the edge that registers that word, in the same cycle as ``trig_valid``, more than
one per cycle if needed. Each word sent is counted in ``COUNT_TRIGGERS``.

The active configuration is loaded at one clk_sys edge, and its fields take effect as follows:

* the threshold applies from that edge on,
* a new W reaches the window sums one cycle later, because its decode is registered,
* D applies to hits registered from the next edge on.

Words whose slices are decided across a change may follow either setting and are not defined.

Pipeline and latency
====================

Latency is counted from the zero-skew edge of slice t, the edge that registers inputs at time t + D. This edge
registers the last hit of a slice whose hits all arrive on time. A slice whose last hit arrives d cycles late sees d
cycles less from that hit.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 20 80

   * - edge
     - stage
   * - K-1
     - port register holds the last admissible hit of slice t (age K-1)
   * - K
     - mask and floor register, ring write data
   * - K+1
     - merge network, slot, bin index and admission
   * - K+2
     - bin update, slice t complete
   * - K+4
     - slice t+2 complete
   * - K+5
     - window sums of slice t (through its slot's clock gate) and the 23 non-empty flags of slices t to t+2
   * - K+6
     - threshold compare, rising crossings of slice t
   * - K+7
     - refinement of each crossing to its leading time
   * - K+8
     - earliest crossing per leading-time slice u in t, t+1, t+2, word formed and held 0, 1 or 2 cycles by u - t
   * - K+9
     - transport register in the middle write channel, halfway across the macro field
   * - K+10
     - east output register ``trig_word`` and ``trig_valid`` for words whose leading time is in slice t

Each word therefore leaves at edge K+10 counted from the zero-skew edge of its own leading-time slice u. With the
word registered at time ``n_out``, the latency is ``(n_out - u - D) mod 2^17``, which is 18 at 80 bins for all
words. ``trig_valid`` is high for exactly one cycle per word, and words of consecutive slices can leave on
consecutive cycles. ``trig_word`` is 0 after rst_sys_n and otherwise holds its last value while ``trig_valid`` is
low. Of the datapath registers, those that carry hit words, ages, window sums and word fields have no reset. At 80
bins two of the 19 allowed cycles were spare. Placement showed that the path from the output stage to the east
register cannot cross the macro field in one cycle (run r06: -5.4 ns at the slow corner on placement estimates), so
one spare cycle holds the transport register, and one cycle is still spare.

Rings and write pointers
========================

Each column's ring is one ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind a wrapper (``g_ring[c].u_ring``, macro
``u_sram``). Port 0 writes on clk_sys with all four byte enables set, and port 1 reads on clk_ro. The macro is the
data crossing between the two clocks. Read data change after the falling edge of ``clk1`` and are captured at the
next rising edge of clk_ro, which is a half-cycle path of 8 ns and is timed as such. The macro has a typical view
only. Its timing and power figures are therefore estimates, and its timing is derated by 10% in sign-off.

Each column has a 17-bit write pointer in clk_sys (address in [8:0], lap count in [16:9]). It is reset only by
rst_sys_n. It crosses to clk_ro in Gray code through a two-flop synchronizer whose clk_ro side takes the joint reset
(section Resets). After the joint reset ends, the sequencer starts no event for 4 clk_ro cycles, until the
synchronizers hold the live pointer again.

The sequencer treats an entry as live when it lies within the last ``512 - GUARD`` entries before its copy of the
write pointer, with ``GUARD = 16``. The copy is the synchronized pointer plus one binary register and lags the true
pointer by at most 48 ns, four writes at 75 MHz. With the read and its overwrite check on top, about 8 entries of
the guard remain as margin, and a read cannot meet a write to the same address.

Marks
-----

A mark of time m is taken one cycle after ``now`` reaches a value m with ``m[15:0] = 0``, which happens every 2^16
cycles, and one cycle after each realignment (m = 0). Exactly the hits registered at time m or later then lie after
the mark. At a wrap the new mark becomes the current mark and the old current mark the previous one, and at a
realignment both marks are taken anew. For each column and mark the accept unit keeps the number of writes since the
mark, saturated at 511, rather than a pointer value. rst_sys_n clears the marks.

Entries written before the mark that an event uses are not read. A quiet column therefore cannot return a hit from
an earlier turn of the 17-bit coarse time. This needs ``L + K < 2^16``, which holds for any value of the 12-bit
``LATENCY`` register.

Accept unit and queue
=====================

``trig_accept`` is registered at time a, at the same edge as the west ports. The readout window is the N coarse
times from ``s = (a - L) mod 2^17``, where L is the ``LATENCY`` register and ``N = RO_LENGTH + 1``. Each accept
registered while clk_sys is out of reset gets the next 12-bit event number, whether it is pushed or lost, and the
first accept after rst_sys_n gets 0.

For each column the accept unit records two limits. The upper limit is the write pointer two cycles after the
accept register. It includes the hits registered at time a and excludes those of time a+1 and later, which are
never read. The lower limit is given by the write count of the current mark if that mark's time is at or before
``a - L - K``, and by that of the previous mark otherwise. The choice is made one cycle early. If a mark is taken in
between, the record uses the mark that it displaced, which is then the previous one. The record of window start,
event number, lost flag and the eight pairs of limits is pushed in the cycle of the upper limit into a four-entry
asynchronous accept queue with Gray-coded pointers. The latency setting must follow the rule in the integration
notes, section Configuration, for all hits of the window to be in the ring when the accept is registered.

An accept is lost when the queue's write side (rst_joint_sys_n) was in reset at the edge that registered it, or
when the queue is full at its push, because the trigger system takes no backpressure. An accept still in the
two-cycle pipeline when the joint reset is asserted is lost too. A lost accept is counted in ``COUNT_ACCEPT_LOST``
one cycle after its push cycle and sets the lost flag, which is carried in the header of the next pushed record and
then cleared. The lost flag is reset by rst_sys_n only, and accepts lost during a reset of clk_ro alone are
flagged in the first event after it.

Readout sequencer
=================

The sequencer handles events in queue order, one at a time. It sends the event header when it pops the record, then
for each column 0 to 7 a column header followed by the column's hits, and then a trailer with ``ro_last`` high. The
next column header, or after column 7 the trailer, is issued in the cycle in which the sequencer sees the column's
last word issued. With ``ro_ready`` high the words from the first column header to the trailer therefore take exactly
as many clk_ro cycles as there are words, for full and empty events alike. A hit skipped at its second read adds an
empty cycle. Words pass through an 8-word output buffer, and a word enters the read pipeline only when a place in the
buffer is reserved for it. Word formats and an example are given in the interface specification, section Readout
port.

Search
------

The search starts once every column's synchronized pointer has reached its upper limit. The eight columns are then
searched in parallel, one ring read per column per clk_ro cycle, from entry ``upper - 1`` back toward a bound that is
the later of the lower limit and the oldest live entry. All eight searches finish before the first column header is
sent. The entry's coarse time c is classed by ``(c - s) mod 2^17``.

.. list-table:: Search
   :header-rows: 1
   :widths: 30 70

   * - ``(c - s) mod 2^17``
     - class and action
   * - below N
     - in the window, counted
   * - N to 2^16-1
     - newer than the window, skipped
   * - 2^16 and above
     - older than the window, the search stops and the column's run starts at the next entry

The column is then sent from the entry after the one where the search stopped up to the newest in-window entry,
oldest first. Each entry is read again and checked once more for the window and for liveness. The search assumes
that each column delivers its hits in timestamp order. A column that does not can lose hits of the window, and the
stream stays well formed. The count in the column header is the number of in-window entries the search found.

Overrun and lost hits
---------------------

A column is marked overrun when its search reaches the oldest live entry, and not the lower limit, without having
found an older entry. While an event waits in the queue or streams, the sequencer also marks a column overrun when
its upper limit falls behind the live range. The queued records are checked in turn, one queue slot per clk_ro
cycle, on 11-bit distances, which is equivalent to checking every slot every cycle. The mark is sticky for the
record, which keeps a long stall from letting the 17-bit pointers alias.

The overrun bit of a column header is set when the column was marked overrun before the header leaves the output
buffer. A header that waits in the buffer during a stall takes the column's flag as it enters the output register,
unless the event's trailer is already queued. A column with overrun sends only those of its hits that are still
live when read.

An entry found overwritten when it is read again is skipped and not sent. The trailer's lost mask has bit c set when
column c had a hit skipped or was marked overrun at any time up to the trailer. An overrun marked after the column
header has left shows only in the trailer.

Rates
-----

At full hit rate a ring takes 75 M writes per second and keeps ``512 - GUARD = 496`` live entries, 6.6 us of hits.
The window of an event then starts about L entries behind the upper limit. The search reads back 62.5 M entries per
second, one per clk_ro cycle or 1.2 clk_sys cycles, while the ring goes on filling. The window's oldest entry is
thus about 2.2 L entries old when the search reaches it. Streaming reads the hits a second time. With one hit per
column per coarse time, an event of window N carries at most 8N hits and 10 framing words, one word per clk_ro cycle
(672 ns at N = 4, 2.2 us at N = 16). A column can also give several hits of one coarse time, one per cycle within
its skew allowance or late, and the search sends every in-window entry, up to 496 per column, so an event can carry
up to 8 x 496 hits. With an idle link and about 10 cycles through the accept unit and queue, a full-rate event at
N = 4 is read without overrun for L up to about 200 cycles. Larger L, a stalled link, or accepts closer together
than the link can carry their events, give overrun flags rather than silent loss. At lower hit rates the ring covers
proportionally more time.

Registers
=========

The register bank is an AHB-Lite slave on hclk with 32-bit word registers at byte addresses ``haddr[11:0]``. The
full map with fields, defaults, access, clamping, responses and wait states is given in the interface specification,
section Registers.

.. list-table:: Register map summary
   :header-rows: 1
   :widths: 25 75

   * - address
     - registers
   * - 0x000
     - ``ID`` (read only)
   * - 0x004 to 0x014
     - ``THRESHOLD``, ``WIDTH``, ``ADMIT_OFFSET``, ``LATENCY``, ``RO_LENGTH``
   * - 0x018
     - ``STATUS`` (read only)
   * - 0x020, 0x024
     - ``FLOOR_LO``, ``FLOOR_HI``
   * - 0x040 to 0x07C
     - ``MASK_0`` to ``MASK_15``
   * - 0x080 to 0x094
     - event counters (read only, from the status snapshot)

Configuration transfer and status snapshot
==========================================

The read-write registers live in hclk, and the active configuration that the datapath uses is a copy in clk_sys. A
completed write to any read-write register starts a transfer of the whole configuration by a four-phase handshake.
The bank raises ``req``, clk_sys sees it through a synchronizer, copies all fields into the active registers and
raises ``ack``, the bank sees ``ack`` and drops ``req``, clk_sys drops ``ack``, and the transfer is done when the
bank sees ``ack`` low. The bank holds all read-write values stable from raising ``req`` until it sees ``ack`` high.

A write to a read-write register that arrives while a transfer is pending is held with ``hreadyout`` low until the
transfer is done, and then completes and starts a new transfer. Reads, and writes to other registers, never wait.
The bank starts a transfer of its defaults after hresetn ends, and a transfer of its current values after rst_sys_n
ends. The active configuration therefore equals the readback once a transfer has completed after any reset. The bank
sees ``sys_reset_hclk`` through its own two-flop synchronizer. From the second hclk edge after the flag rises it
completes read-write writes with no wait state and no transfer, and at the third it cancels a pending request
without waiting for ``ack``. The reload after the reset delivers them and starts at the hclk edge after the
synchronizer passes the fall of the flag. ``STATUS[0]`` reads the flag through that synchronizer and ``STATUS[1]``
the other flag through one of its own. hresetn sets both synchronizers, so both bits read 1 in the first transfer
after hresetn rises and follow their flags from the next (interface specification, section Register map).

The counters are 16 bits, saturate at 0xFFFF and are kept in clk_sys, where only rst_sys_n clears them. Each
increment is registered once before the add, so a count lags its event by one cycle. The bank requests a status
snapshot continuously with a second four-phase handshake. clk_sys captures the six counters and the time-synced flag
when it sees the request and holds them until the request drops. One round trip takes about 320 ns. The copies in
hclk are cleared by hresetn. Because the bank sees rst_sys_n through its own two-flop synchronizer, they are
cleared from the third hclk edge after rst_sys_n is asserted and then held clear while clk_sys is in reset. They
read 0 until the first snapshot, about 300 ns after either reset ends.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 26 22 24

   * - clock
     - period
     - source
     - uncertainty setup / hold
     - domain
   * - clk_sys
     - 13.333 ns
     - west edge at mid-height, board clock pin
     - 0.40 / 0.05 ns
     - ports, trigger datapath, ring writes, accept unit
   * - clk_ro
     - 16.0 ns
     - east edge, link block
     - 0.48 / 0.05 ns
     - ring reads, readout
   * - hclk
     - 40.0 ns
     - north edge, fabric
     - 1.20 / 0.05 ns
     - register bank
   * - scan_clk
     - 40.0 ns
     - south edge, test pin
     - 1.20 / 0.05 ns
     - shift, and hclk capture

The three functional clocks are asynchronous to each other. clk_sys and clk_ro are also defined in shift, with the
same period and uncertainty, because the clock controllers' flops run on the raw functional clocks there.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 12 12 22 22 18

   * - mode
     - test_mode
     - scan_en
     - clk_sys root
     - clk_ro root
     - hclk root
   * - func
     - 0
     - 0
     - clk_sys, gate open
     - clk_ro, gate open
     - hclk
   * - shift
     - 1
     - 1
     - scan_clk
     - scan_clk
     - scan_clk
   * - capture
     - 1
     - 0
     - two clk_sys pulses per request
     - two clk_ro pulses per request
     - scan_clk

Clock controllers
-----------------

A controller sits at the root of clk_sys (``u_clkctl_sys``) and of clk_ro (``u_clkctl_ro``). Each is a latch-based
clock gate (``u_gate``) on the functional clock followed by a mux (``u_mux``) whose other input is scan_clk. The
functional clock passes exactly one gate and one mux. In func the gate is always open. In capture the gate opens for
exactly two functional periods after ``scan_en`` falls, as seen through a synchronizer in the functional clock, which
gives two full-period pulses (launch and capture) per request. The first capture pulse comes at the fourth
functional edge after ``scan_en`` falls, or at the fifth when the fall meets the first edge. ``test_mode`` reaches the gate enable through a synchronizer in the
functional clock and changes the gate without glitches. The gate's test-enable input is tied to 0.

.. list-table:: Controller state
   :header-rows: 1
   :widths: 24 22 54

   * - register
     - clock
     - function
   * - ``u_test_mode_sync``, ``u_scan_en_sync``
     - functional
     - two-flop synchronizers of the test pins
   * - ``scan_en_last``
     - functional
     - synchronized ``scan_en`` one period later, for its falling edge
   * - ``pulses_left``
     - functional
     - capture periods still to pass the gate
   * - ``func_quiet``
     - functional
     - registered inverse of the gate enable. High once the gate latch has held the gate closed through a whole
       low phase, so the gated clock stays low while the enable stays low.
   * - ``u_scan_ready``
     - scan_clk, transparent low
     - ``test_mode & scan_en & func_quiet``, a ``sky130_fd_sc_hd__dlxtn_1`` latch

The mux selects scan_clk when ``test_mode``, ``scan_en`` and ``u_scan_ready`` are all high. The select falls at once
with either test pin, and the gate is then still closed, because it opens only two synchronizer stages after
``test_mode`` falls or through the capture count after ``scan_en`` falls. The select rises only through the latch,
once the gate has closed and while scan_clk is low. A functional pulse is therefore never cut, in whatever order the
test pins rise (``test_mode`` may rise while ``scan_en`` is already high), and no scan_clk pulse is lost on the
return from capture to shift, because ``func_quiet`` is high again once the capture pulses are done. In shift the
select is the latch output, so the shift constraints hold ``u_scan_ready/Q`` at 1 by case analysis. In func and
capture one of the test pins holds the select at 0. ``func_quiet`` crosses into the latch only at a mode change, with
scan_clk held low, and holds still through shift.

The controller's flops run on the raw functional clock, ahead of the mux, and are reset by their domain's pin
(rst_sys_n or rst_ro_n). The reset is masked while ``test_mode`` is high, so that scan patterns that pulse the reset
pins cannot open the gate during capture. The reset state is functional mode with the gate open, so the clock runs
through the root during a reset. The latch has no reset. Either test pin low clears it while scan_clk is low, so the
root select is known from the first low phase of scan_clk with the pins tied as the power-up order gives.

The mux is a plain mux. A synchronizing glitch-free mux would need scan_clk edges to let go while scan_clk is held
low in capture, and would give zero or one pulse. The latch needs none, since scan_clk is low whenever the select
changes. The test pins may therefore change only while scan_clk is low, and ``scan_en`` in test mode only while the
gate is closed, and the test procedure in the integration notes, section Scan test, keeps that quiet time. No pulse at
a root may be narrower than 45% of its period on any mode change.

The hclk test mux (``u_hclk_mux``) selects scan_clk whenever ``test_mode`` is high and has no gate or latch. It is not
a clock controller, and a cut hclk pulse on a ``test_mode`` change only leaves the register bank in a state that the
first shift loads on entry and the resets clear on exit. The window-sum clock gates in the trigger datapath take
``scan_en`` as their test enable.

Resets
======

Each domain has its own asynchronous active-low reset pin, asserted at once and released through a two-flop
synchronizer in that domain. In test mode the synchronizers are bypassed and the pins drive the resets directly.

.. list-table:: Internal resets
   :header-rows: 1
   :widths: 24 24 52

   * - reset
     - from
     - resets
   * - ``rst_sys_sync_n``
     - rst_sys_n in clk_sys
     - port units, trigger datapath, time base, counters, active configuration, write pointers, marks, accept unit
   * - ``rst_joint_sys_n``
     - rst_sys_n and rst_ro_n in clk_sys
     - clk_sys side of the accept queue
   * - ``rst_joint_ro_n``
     - rst_sys_n and rst_ro_n in clk_ro
     - readout sequencer, clk_ro side of the accept queue and of the write-pointer crossings
   * - ``hrst_sync_n``
     - hresetn in hclk
     - register bank and status snapshot
   * - ``sys_reset_hclk``
     - rst_sys_n, flag in hclk
     - status bit, cancels the configuration transfer
   * - ``ro_reset_hclk``
     - rst_ro_n or rst_sys_n, flag in hclk
     - status bit
   * - clock controller resets
     - rst_sys_n or rst_ro_n directly, masked in test mode
     - flops of ``u_clkctl_sys`` or ``u_clkctl_ro``

The two hclk flags are raised at once with their pin and dropped through two hclk flops.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - while asserted
     - after release
   * - rst_sys_n
     - ``hit_ready`` low, no trigger words, counters and event number at 0, active configuration at its defaults,
       the event on the link ends without trailer and queued events are lost, counter reads return 0 from the third
       hclk edge after the assertion, AHB writes complete with no transfer from two hclk cycles after the assertion
     - the hit ports open again, the bank reloads the configuration, no slice is decided until the first
       ``time_sync``, the readout waits 4 clk_ro cycles after its joint reset ends
   * - rst_ro_n
     - ``ro_valid`` low, the event on the link ends without trailer and queued events are lost, accepts are lost and
       counted, hits are still written and trigger words still sent, write pointers keep counting
     - the first pushed record carries the lost flag if an accept was lost during the reset, event numbers
       continue, so the queued events that the reset flushed show as a gap, the readout waits 4 clk_ro cycles
   * - hresetn
     - AHB registers at their defaults and counter copies at 0, the active configuration keeps its last values
     - the bank sends its defaults to clk_sys, so the active configuration equals the readback again

When several resets are asserted together, each domain behaves as in its own row, and the order in which they are
released is free. After hresetn and rst_sys_n together, both transfers carry the defaults, and one started while
``sys_reset_hclk`` is still high is cancelled and replaced by the reload.

Minimum length
--------------

Every reset pin must be held low for at least 160 ns, four hclk periods, with all clocks running. Because assertion
is asynchronous everywhere, the length is set by the handshakes that a reset must clear on the far side before its
own synchronizer releases.

.. list-table:: Reset length
   :header-rows: 1
   :widths: 14 56 30

   * - reset
     - what must settle while it is asserted
     - time needed
   * - hresetn
     - ``req`` drops at once, clk_sys sees it through its synchronizer and drops ``ack``, including an ``ack`` that
       rises from a request caught just before the reset (6 clk_sys periods)
     - 80 ns
   * - rst_sys_n
     - the bank sees ``sys_reset_hclk`` through its two-flop synchronizer and drops ``req`` at the next hclk edge,
       the third after the assertion, before the clk_sys request synchronizer leaves reset
     - 120 ns
   * - rst_ro_n
     - both sides of the queue and of the pointer crossings are reset asynchronously, nothing to settle
     - none

The longest need is 120 ns, and 160 ns leaves one hclk period (40 ns) of margin. The testbench applies each reset at
exactly 160 ns.

Clock-domain crossings
======================

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 20 50

   * - crossing
     - direction
     - method
   * - configuration transfer
     - hclk to clk_sys
     - four-phase handshake, data held stable while ``req`` is high
   * - status snapshot
     - clk_sys to hclk
     - four-phase handshake, data held stable until ``req`` drops
   * - accept queue
     - clk_sys to clk_ro
     - four entries, Gray pointers both ways, records read only behind the synchronized pointer
   * - write pointers
     - clk_sys to clk_ro
     - 17-bit Gray code per column
   * - ring data
     - clk_sys to clk_ro
     - through the SRAM, addresses kept apart by the guard
   * - resets
     - each reset pin into the domains it resets
     - two-flop release synchronizers, joint resets, hclk flags
   * - clock controller requests
     - pins into clk_sys and clk_ro
     - ``scan_en`` and ``test_mode`` synchronizers

Each crossing is constrained by ``set_max_delay -ignore_clock_latency`` of 10 ns with ``set_false_path -hold``.
Because 10 ns is less than the shortest receiving period (13.333 ns), a Gray pointer or a held bus has settled
within one period of the receiver and at most one bit is in flight. No clock groups are set between the functional
clocks.

Timing constraints
==================

The constraints are written per mode (func, shift, capture) and for the flow. The flow constraints leave
``test_mode`` and ``scan_en`` free, so that scan_clk reaches every flop beside its functional clock and shift paths
are repaired for hold too. There scan_clk and the functional clocks are logically exclusive groups, because they
share the domain roots behind the test muxes and never clock a flop together. The scan ports, ``scan_en`` and
``test_mode`` are timed against scan_clk at 12 ns, as in shift. The reset pins are bounded at 10 ns and also carry
their shift budget against scan_clk, so that the flow sees the removal checks of shift, where the resets act on the
flops directly. Every check of the three sign-off modes is thereby timed and repaired in the flow.

The whole block takes a transition limit of 0.5 ns. The macro view limits ``addr0``, ``addr1`` and ``wmask0`` to
0.04 ns, which no cell can meet, so these pins are held to 0.5 ns, the limit that the view gives the other macro
inputs.

The scan ports have their 12 ns budget in shift only, against scan_clk. In func and capture they are static test
pins. ``scan_en`` and ``test_mode`` are held by case analysis in all three sign-off modes, so sign-off times no path
from them. The flow constraints leave both free with their budget, and an own check times them on the final layout
at every corner (scripts/check_test_pins.tcl), with a bound on the fall of ``scan_en`` before the first capture
pulse. In func and capture a false path from ``scan_in`` and to
``scan_out`` removes the chain ends from timing: with ``scan_en`` low every scan flop takes its functional input, so
``scan_in`` reaches no flop, and ``scan_out`` carries a chain tail that is sampled only in shift. scan_clk is defined
in func as well, where it clocks only the two controller latches ``u_scan_ready`` (section Clock controllers). In
shift the path from each controller's ``func_quiet`` flop into its latch is bounded at 10 ns without a hold check,
because ``func_quiet`` changes only at a mode change, made while scan_clk is low.

Floorplan
=========

Outline
-------

The outline is a rectangle of aspect 1.3:1, wider east-west, at 46% starting utilization. Utilization is the
synthesized cell area plus the macro area over the core area. One macro measures 683.1 by 416.54 um (0.2845 mm2),
and the eight take 2.276 mm2. The outline was fixed at RTL freeze (commit 16408fc) from that netlist's synthesized
cell area of 0.4276 mm2: the core is (0.4276 + 2.2763) / 0.46 = 5.881 mm2, 2,765.1 by 2,127.0 um, and with margins
of 10.12 um east and west and 10.88 um north and south the die is 2,785.3 by 2,148.8 um, 5.985 mm2, under the limit
of 5.99 mm2. The floorplan stage takes the frozen cell area as a constant, so that a later change of synthesis cannot
move the outline.

Macro field
-----------

The macros stand in two columns of four, east of centre. Rows 0 and 2 are R0 and rows 1 and 3 are MX. Column c's
ring is in row ``c/2``, in the west macro column for even c. In R0 a macro has the port 0 data, ``wmask0``,
``addr0[1:0]`` and ``addr1[8:7]`` on its south edge, the port 1 data, ``addr1[1:0]`` and ``clk1`` on its north edge,
``clk0``, ``csb0``, ``web0`` and ``addr0[8:2]`` on its west edge, and ``csb1`` and ``addr1[6:2]`` on its east edge.
The flips make the horizontal channels alternate. Write channels lie below row 0, between rows 1 and 2 and above row
3, and open west to the port units. Read channels lie between rows 0 and 1 and between rows 2 and 3, and open east
to the readout.

The four macros stack to 1,666.2 um, which leaves 460.9 um of the core height for the five channels. With the
read-data registers beside the rings, the read channels carry those registers' outputs east and the middle write
channel carries the write data of four rings and the trigger word from the west. The height is shared in the ratio
of the heights at which each channel was seen to route without overflow in the global routes of run r11 (table
below). Each macro's top edge is then raised to a multiple of 6.9 um, the global route's tile, which moves a
channel by less than 7 um. With the edges 0.8 um above a multiple, as up to run r31, the first tile row of each
channel held a sliver of the macro below it and had almost no vertical capacity, and 52 of that run's 97 global
route overflow stood in those rows. A vertical channel of 60 um separates the macro columns, the spacing that SRAMs in
sky130 need to route. The west
macros' ``csb1`` and ``addr1[6:2]`` and the east macros' port 0 control pins face each other across it. The two
macro columns and this channel take 1,426 um of the width.

The clk_sys trigger logic fills the west band of about 1,000 um. The port units sit along the west edge in column
order, the merge network, histogram, window adders and leading-time unit at mid-height in the centre of the band,
and the register bank under the north pins. The east strip of about 350 um holds the trigger output register, the
accept unit and the readout sequencer. The trigger word crosses the macro field in the middle write channel. Soft
placement blockages keep cells out of the channels and their mouths, except for a band of four rows beside every
macro edge that faces a horizontal channel. That band holds each ring's 32 read-data capture registers, within a few microns
of the ``dout1`` pins whose drive allows only about 28 fF, and it leaves free rows next to the pins for repair and ECO
buffers.

.. list-table:: Channel heights (global routes of run r11, placement and tree alike)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - channel
     - first try (weights 150, 186, 268, 191, 141)
     - second try (150, 250, 250, 250, 150)
     - planned (150, 200, 275, 240, 135)
     - placed
   * - write, below row 0
     - 77.1 um, clean
     - 70.2 um, clean
     - 69.1 um
     - 70.2 um
   * - read, rows 0 and 1
     - 94.1 um, clean
     - 107.9 um, clean
     - 92.2 um
     - 94.1 um
   * - write, rows 1 and 2
     - 128.6 um, 46 overflow
     - 107.9 um, overflow over rings 2 and 4 from the west mouth
     - 126.7 um
     - 128.6 um
   * - read, rows 2 and 3
     - 94.1 um, overflow over rings 5 and 7 from the east half
     - 114.8 um, clean
     - 110.6 um
     - 107.9 um
   * - write, above row 3
     - 67.1 um, clean
     - 60.2 um, clean
     - 62.2 um
     - 60.2 um
   * - vertical, between columns
     - 60 um
     - 60 um
     - 60 um
     - 60 um

The first weights were the nets crossing the busiest cut of each channel in the routed layout of run r10
(scripts/channel_demand.py), before the read-data registers moved beside the rings. In the upper read channel 234
nets then crossed its east half in global route, against 191 at the same place in run r10.

A write channel carries 36 nets per macro edge (``din0``, ``addr0[1:0]`` and ``addr1[8:7]``) and the ten port 0
control nets of each east macro on their way to the vertical channel. A read channel carries 35 nets per macro edge
(``dout1``, ``addr1[1:0]`` and ``clk1``) and the six port 1 control nets of each west macro. Note that
``addr1[8:7]`` are clk_ro nets that enter each write channel from the east.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 40 12 36

   * - edge
     - groups
     - pins
     - placement
   * - west
     - hit columns, clk_sys
     - 273
     - hit pins ordered by column, column 0 at the south, met3, 7.8 um pitch, with clk_sys at mid-height
       between columns 3 and 4, level with its controller
   * - east
     - trigger (34), readout with clk_ro and rst_ro_n (37)
     - 71
     - trigger at mid-height where the middle write channel opens, readout beside a read channel
   * - north
     - AHB-Lite with hclk and hresetn
     - 88
     - above the register bank
   * - south
     - rst_sys_n, time_sync, scan and test
     - 37
     - centred below the clk_sys controller

Signals route on met1 to met4. met5 carries power only.

Power grid
----------

The grid has met1 rails, met4 straps that stop at the macros, and met5 straps over the whole block joined to each
macro's met4 ``vccd1`` and ``vssd1`` pins. For static IR drop the supplies are fed only at the ends of the met5
straps on the west and east core edges, where the chip grid joins them. The feed point coordinates are written by
the floorplan script for the sign-off configuration.

The limit is 3% of the supply per rail, 54 mV at the 1.8 V of the typical corner where the power run is made. Each
ring is taken at 6 mW, of which 3.8 mW comes from its typical Liberty with both clocks at full rate (13.8 pJ per
clock edge) and 2.2 mW is added. The eight rings draw 48 mW, 26.7 mA. met5 has 0.0285 ohm per square, so a strap of
width w across the 2,765 um core, fed at both ends and loaded evenly with a current I, drops
``I * 0.0285 * 2801 / (8 w)`` at its centre. To keep met5 to half the limit, each net needs about 3.7 um of met5
strap width, summed over its straps, per 10 mA of supply current, and more for the macros, which draw near the
middle. The total current is taken from the power run on the workload.

Clock tree
==========

The trees of clk_sys and clk_ro must give at most 3.5 ns of insertion delay and at most 0.6 ns of skew at
ss_100C_1v60, counted from the clock pin with the controller included, in func and capture. Both are judged after
routing on extracted parasitics by scripts/check_clock_tree.tcl at every corner and mode, which also holds every pin
of a tree to the 0.5 ns slew limit of the constraints. The same check runs on the tree stage's and the global
route's own estimates (``make check-clock-estimate STAGE=cts`` or ``grt``). The sign-off check ``clocks`` holds the
slew at every register and ring clock pin to 150 ps at the typical corner.

Each domain has its own tree from the root mux of its controller, built by flow/cts.tcl. Delays in this section are
at ss_100C_1v60 with the 5% late derate of the constraints and include the wire of the net that a level drives.
The tree stage builds the tree on placement estimates, with clock wires at 0.354 ohm and 0.201 fF per um
(flow/corners.tcl), the figures of the routed root nets of run r27 on met3 and met4 with their vias. It then
routes the block globally and balances the tree on that route, with the layer figures that scripts/wire_figures.py
fitted to the clock nets of run r27 as routed and extracted at max RC.

.. list-table:: Layer figures of the global-route estimate
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - ohm per um
     - fF per um
     - rules' plain table, fF per um
   * - met1
     - 1.680
     - 0.175
     - 0.133
   * - met2
     - 1.663
     - 0.165
     - 0.118
   * - met3
     - 0.2325
     - 0.209
     - 0.144
   * - met4
     - 0.2325
     - 0.175
     - 0.129

On the placement estimate run r31's tree read 3.465 to 3.709 ns on clk_sys and was routed at 3.441 to 4.243 ns,
because the routed leaf nets carried 1.56 times the estimated capacitance and the hub and start nets 1.28 and 1.35
times, and a hop that the router took round the congested write channel, through the lower read channel and the
vertical channel, added 1,000 um. The signal wire figure of placement and repair stays at met2 of the rules' plain table.

Sinks
-----

Insertion delay and skew are taken over the clock pins of the registers and of the rings (``clk0`` on clk_sys,
``clk1`` on clk_ro) that the domain clock reaches through its root mux, with the window-sum registers behind their
gates. The tree stage's report and the clock tree check count the same set. Two kinds of clock pin are left out.

.. list-table:: Clock pins outside the sink set
   :header-rows: 1
   :widths: 36 64

   * - pins
     - reason
   * - ``CLK`` of every clock gate (the controller's ``u_gate`` and the window-sum gates
       ``u_trigger/u_window/g_slot[*].u_gate``)
     - A gate samples no data of the domain, and its enable is timed by the gate's own setup and hold checks
       against that pin. A window-sum gate is also started one level up so that its registers end level with the
       domain leaves, which puts its ``CLK`` about 1.2 ns ahead of them.
   * - the eight registers of each controller on the raw clock (``u_test_mode_sync``, ``u_scan_en_sync``,
       ``scan_en_last``, ``pulses_left``, ``func_quiet``)
     - They exchange no data with the domain registers, so their arrival against the domain sets no setup or hold
       margin.

A controller (rtl/ctu_clock_ctrl.v, instantiated twice in ``u_clocks``) takes only ``test_mode``, ``scan_en``, its
domain's reset pin and the clocks, and its only output is the root clock. Its registers drive only the enable of
their own gate and, from ``func_quiet``, the latch ``u_scan_ready`` on scan_clk. No path therefore runs between the
controller registers and the domain registers in either direction. The controller registers have only these paths:
the test and reset pins into them, the gate enable against the gate's ``CLK`` on the pin net, and ``func_quiet``
into the latch, which is bounded in shift (section Timing constraints).

Pins and controllers
--------------------

The gate and mux of each controller are placed just inside the core beside their clock pin, and the gate's ``CLK``
is on the pin net itself, a wire of about 20 um. The wrappers' ``sdlclkp_2`` and ``mux2_2`` are swapped for
``sdlclkp_4`` and ``mux2_8`` at the tree stage, because the x2 cells are too weak for a domain root at ss. A
``clkbuf_16`` at the pin feeds the controller's own registers. They are driven in groups within 150 um, and a group
more than 300 um from the pin gets its own repeated wire.

hclk takes the same levels from ``u_hclk_mux``, which is swapped to ``mux2_8`` as well and stays where placement put
it, fed from its pin over a repeated wire when it is more than 300 um away. scan_clk is fed from a ``clkbuf_16`` at
its pin to the three root muxes and the two ``u_scan_ready`` latches, each on its own repeated wire when it is more
than 300 um away, and reaches the flops in shift through the domain trees. The insertion delay of hclk and scan_clk
is not a target. In shift, though, sign-off holds every register on a port path within 1.2 ns of scan_clk's mean
arrival at ss, and the hclk flops are the earliest of them, since the hclk tree is about 1.2 ns shorter than
clk_sys's. The tree stage therefore pads the scan clock input of ``u_hclk_mux``, which only the test modes use, until
the latest hclk sink in shift is level with the latest clk_sys sink (two delay cells in run r35). Release 1.0's
layout and run r27 met the limit with a ``clkdlybuf4s25_2`` on the hclk mux output, added by a closure round after
routing.

.. list-table:: Clock pins and roots
   :header-rows: 1
   :widths: 14 30 30 26

   * - clock
     - pin
     - root
     - farthest sinks from the pin
   * - clk_sys
     - west edge, y about 1,074 um
     - ``u_clkctl_sys`` beside the pin
     - trigger output, queue and accept registers in the east strip, up to 3.6 mm
   * - clk_ro
     - east edge, y about 480 um
     - ``u_clkctl_ro`` beside the pin
     - read data registers at the ``dout1`` edges of the west rings, up to 2.8 mm
   * - hclk
     - north edge
     - ``u_hclk_mux`` where placement puts it
     - register bank under the north pins
   * - scan_clk
     - south edge
     - the second inputs of the three root muxes
     - every flop, in shift


Insertion floor
---------------

Whatever its structure, a tree cannot deliver the clock to its farthest sink sooner than the controller, a
repeated wire over the Manhattan distance from the pin to that sink, and the two local levels that spread the
clock over the registers. scripts/clock_floor.py computes this floor from the ss Liberty with the 5% late derate,
with sink positions dumped from a placed database by scripts/clock_sinks.tcl. A repeated ``clkbuf_16`` wire is
fastest per mm at the longest spacing whose far-end slew stays at the 0.5 ns limit, because the buffer's own delay
at ss outweighs the wire's. The model agrees with OpenSTA within 4 ps per stage on eight routed root nets of run
r27.

.. list-table:: Repeated clkbuf_16 wire at ss, far-end slew 0.5 ns
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - wire
     - ohm per um
     - fF per um
     - spacing
     - ns per mm
   * - met3 as routed in run r27
     - 0.233
     - 0.209
     - 1,500 um
     - 0.535
   * - met4 as routed in run r27
     - 0.233
     - 0.175
     - 1,790 um
     - 0.451
   * - met3, neighbouring tracks empty
     - 0.233
     - 0.144
     - 2,170 um
     - 0.374
   * - met4, neighbouring tracks empty
     - 0.233
     - 0.129
     - 2,410 um
     - 0.338

The routed figures are least-squares fits over the clock nets of run r27's sign-off extraction
(scripts/wire_figures.py). The empty-track figures are taken from the extraction rules for a wire with its nearest
neighbours two tracks away, and are estimates.

The controller takes 0.73 ns (port driver 0.11 ns, ``sdlclkp_4`` 0.33 ns, ``mux2_8`` into one buffer 20 um away
0.30 ns), and a branch of 8 leaves on 520 um with a leaf of 20 registers on 320 um take 1.05 ns. The floor is then
as follows, with met3 running east-west and met4 north-south.

.. list-table:: Insertion floor at ss (sinks of run r27's placement)
   :header-rows: 1
   :widths: 12 34 12 14 14 14

   * - clock
     - pin
     - farthest sink
     - wire as routed
     - tracks empty
     - limit
   * - clk_sys
     - west edge, y = 1,075 um (present)
     - 3,399 um
     - 3.54 ns
     - 3.03 ns
     - 3.5 ns
   * - clk_sys
     - north edge, x = 1,126 um (best edge position)
     - 3,207 um
     - 3.34 ns
     - 2.91 ns
     - 3.5 ns
   * - clk_sys
     - west edge, east strip reduced to its port registers
     - 3,068 um
     - 3.40 ns
     - 2.92 ns
     - 3.5 ns
   * - clk_ro
     - east edge, y = 473 um (present)
     - 2,814 um
     - 3.19 ns
     - 2.79 ns
     - 3.5 ns
   * - clk_ro
     - east edge, y = 1,079 um (best)
     - 2,208 um
     - 2.91 ns
     - 2.59 ns
     - 3.5 ns

With the wire as routed, the present clk_sys pin puts the floor just over the limit. The best edge position
gains 0.2 ns, and that position with the east strip reduced to its port registers gains 0.25 ns (3.29 ns), which
would move 1,016 queue registers across the macro field from the readout that reads them. Keeping the tracks beside
the distance-carrying nets empty gains 0.5 ns at the present pins. The pins therefore stay where the integration
notes give them and the east strip keeps its registers, and the tree was tried with a routing rule that keeps the
neighbouring tracks of its long nets free (section Insertion and skew). The farthest clk_sys sinks are the accept queue's registers in the east strip (3.4 mm), and the
farthest clk_ro sinks the read-data registers of ring 6 (2.8 mm). The floor counts only the latest sink and
whole stages are not modelled, which moves it by up to 0.2 ns either way.

Levels
------

Behind the root mux every tree buffer is a ``clkbuf_16``. The pin is driven by the port driver of the constraints
(``buf_2``), the controller level is ``sdlclkp_4`` and ``mux2_8``, the window-sum gates are ``sdlclkp_4``, and the
balance pads are delay cells (section Balance). A tree carries the clock along rows through its registers and then
straight north or south to them, so that no sink pays for its distance twice.

Registers are gathered into leaves of at most 20 within 160 um (width plus height of the cluster), by halving at the
median across the longer side until both bounds hold, and each leaf buffer stands at its centroid. Every ring clock
pin has a leaf of its own beside the pin, outside the macro. The leaves fall into groups, each with its own row:
the leaves west of the macro field, with a row halfway between their southernmost and northernmost leaf, the leaves
east of it likewise, and inside the field the leaves of each channel or edge strip, with the row along its middle.
A leaf inside the field but level with a macro row, such as the leaf of a ring pin in the vertical channel, joins
the nearest channel. In run r31 a single row through the middle write channel served clk_ro's registers in the
read channels, and a rib of 530 um from it was routed 4,015 um round ring 4. The leaves of a group are cut into
columns of at most 150 um in x, each column is split into a north and a south half at the group's row, and each
half is taken outward from the row in ribs of at most 8 leaves. A rib's buffer stands on the row at its column, so
that the rib runs straight away from it. In run r35 clk_sys had five rows, clk_ro three and hclk one.

Rib buffers are gathered along each row, in order of distance from the mux, into regions of at most 8 within
400 um. A region's hub stands on the line from the mux to the region's nearest rib, so far short of it that the
hop and the region take at most 1,100 um of wire together, which holds the hub's slew under 0.5 ns at the wire
figures above. The hub's net carries both that last hop and the ribs. Each hub gets a repeated wire from a
start buffer beside the mux, with repeaters evenly spaced and at most 1,400 um apart. The window-sum gates, whose
gate, gate buffer and gated leaf take about 0.8 ns more than a leaf, are gathered into hubs of their own, at most 8
within 1,400 um. With more than three starts, the mux drives the two whose regions reach farthest and one root buffer
beside it, which drives the others.

The global route is given met3 and met4 for clock nets from its first run, at the default rule (section Insertion
and skew). In run r27 the nets above the leaves lay 95% or more on met3 and met4, and the leaf nets 98% on met1 and
met2. Where met3 and met4 are full after the global-route stage's placement repairs, the router lays part of a
clock net on met1 or met2. Before each detailed route (flow/route.tcl and the ECO stage's incremental routes),
flow/clock_layers.tcl therefore moves the guides of every clock net between tree cells up, met1 to met3 and met2 to
met4, tile for tile, with a stack from li1 to met4 at each pin tile; in run r46 the route stage moved 51 nets with
6,790 um of met1 and met2 guides outside their pin tiles.

Balance
-------

After the trees of all three domains are built, they are legalized, the block is routed globally with the clock
layers and adjustments of the global route stage, and the trees are timed in func on that route with the layer
figures above. The nets that each round of pads changes are routed again incrementally before the next round.
The balance works on groups of siblings, from the bottom up: the leaves of each rib, then the ribs of each hub and the gates of
each gate hub, then all starts of the domain, and last every leaf of the domain, gated leaves included, against the
domain's latest sink. Each level is timed again after the level below has been padded, and the target of a group is
the latest sink below its latest child at that time.

A child whose latest sink is at least 0.11 ns before its target can get delay cells at its input. The cells are tried
in the order of the table below, and each is added again as long as the remaining difference is at least 0.11 ns and
the cell's delay is at most that difference plus 0.05 ns. Up to three rounds per level time the tree again and pad
against the same targets, which makes up for a pad that gives less than its counted delay.

.. list-table:: Pad cells, in the order tried
   :header-rows: 1
   :widths: 40 60

   * - cell
     - delay counted, at ss into one tree buffer input
   * - ``clkdlybuf4s50_2``
     - 0.95 ns
   * - ``clkdlybuf4s25_2``
     - 0.56 ns
   * - ``clkdlybuf4s15_2``
     - 0.44 ns
   * - ``clkbuf_16``
     - 0.22 ns

A child therefore ends between 0.17 ns before and 0.05 ns after its target. The last pass bounds the spread of
the leaf inputs to that window, whatever the levels above left, and the sinks within a leaf add a few tens of
picoseconds. A padded child that passes its target can itself become the latest sink, by up to 0.05 ns per level.
In run r30 the last pass added 275 cells on clk_sys and 63 on clk_ro.

Insertion and skew
------------------

.. list-table:: Tree stage estimates at ss in func (cts_clocks.txt)
   :header-rows: 1
   :widths: 34 22 22 22

   * - run
     - clk_sys insertion, skew
     - clk_ro insertion, skew
     - note
   * - r27, trunk tree (release 1.0 structure)
     - 3.629 to 4.169 ns, 0.540 ns
     - 3.391 to 3.632 ns, 0.241 ns
     - routed and extracted: 5.099 ns and 1.454 ns on clk_sys
   * - r28, rib tree on r27's placement, first and last trial
     - 3.153 to 3.798 ns, 0.644 ns; 3.198 to 3.628 ns, 0.429 ns
     - 2.629 to 3.083 ns; 2.778 to 3.134 ns
     - old wire figures
   * - r30, rib tree with the leaf pass, on a placement with calibrated signal wires
     - 3.518 to 3.773 ns, 0.255 ns
     - 2.951 to 3.168 ns, 0.217 ns
     - global route estimate 4.605 ns and 1.007 ns, on a route with 2,074 overflow
   * - r31, rib tree of this flow on r27's placement
     - 3.465 to 3.709 ns, 0.244 ns
     - 2.945 to 3.160 ns, 0.215 ns
     - global route estimate 3.194 to 3.612 ns (0.418 ns) and 2.695 to 3.472 ns (0.777 ns); routed and
       extracted 3.441 to 4.243 ns (0.802 ns) and 2.949 to 4.172 ns (1.223 ns)
   * - r37, a row for each group of leaves, balanced on a global route (this flow)
     - 3.761 to 4.074 ns, 0.313 ns
     - 2.997 to 3.715 ns, 0.718 ns
     - routed and extracted 3.728 to 4.174 ns (0.446 ns) and 3.053 to 3.530 ns (0.477 ns)
   * - r43, run r37's tree after the ECO stage's repair on the routed wire (this flow)
     - as r37
     - as r37
     - routed and extracted 3.726 to 4.175 ns (0.448 ns) and 3.118 to 3.475 ns (0.357 ns)
   * - r46, run r37's tree with its nets between tree cells routed on met3 and met4, after the ECO stage's
       splits and repeaters (this flow)
     - as r37
     - as r37
     - routed and extracted 3.560 to 4.089 ns (0.528 ns) and 2.908 to 3.429 ns (0.521 ns)

Run r37's estimate comes from the tree stage's global route. Routed and extracted, its trees meet the skew limit on
both domains at ss, tt and ff, and miss the insertion limit at ss, clk_sys by 0.674 ns and clk_ro by 0.030 ns. Run
r46 routes the same tree with its nets between tree cells on met3 and met4 and repairs it on the routed wire
(section Repair on the routed layout): it meets the clk_ro limit and the skew limit on both domains, and clk_sys
misses insertion by 0.589 ns. Tree slew is met at tt and ff and on clk_ro at ss; 10 clk_sys pins end at 0.504 to
0.505 ns at ss, on one net that the ECO stage left (section Repair on the routed layout). In run r31
the ribs ran from a single row in the middle write channel to the read-data registers of the read channels, past
the rings of rows 1 and 2, and the routed trees missed both limits on both domains, which is why each group of
leaves has its own row. The spacing rule that would have brought the floor to about 3.0 ns (section
Insertion floor) was tried in run r29 on 150 start, hub, root and rib nets. The global router could not remove
the overflow of the channels with those nets at double pitch, and in each round of extra iterations it dropped the
rule from one more net (GRT-0273, ten nets in 45 minutes) and started again, so the run was stopped and the rule
taken out. The tree therefore routes at the default rule, and clk_sys insertion is expected to stay over the
limit until the channels have room for the rule.

Repair on the routed layout
---------------------------

The ECO stage (flow/eco.tcl) takes the trees up again on the extraction of the routed layout, in each of its
repair rounds. A tree net is slow where its slowest input reads more than 0.45 ns at ss; the 0.05 ns under the
limit is kept for the new routes. The nets are taken from the root down, and a slow net takes the first of these
that it may:

- A split, where the driver is a clock buffer with three or more loads: a copy of the driver beside it, on the
  same input, takes the half of the loads on one side of the longer spread, with the diodes nearer to that half.
  A copy adds no level, so the branch gets earlier. The split is made only where the earliest sink below, counted
  0.2 ns earlier, stays within 0.55 ns of the domain's latest sink (0.05 ns under the skew limit), and not below a
  net or a copy split in the same round.
- A ``clkbuf_16`` repeater: half way along its wire on the line to its nearest load where its loads stand closer
  together than to the driver, or one at the centroid of each half of its loads where they are spread wider. A
  repeater adds about 0.25 ns, so a net whose sinks lie within 0.3 ns of its domain's latest sink gets one only
  when every load is a delay cell that can take a faster step of at least that delay, or when the nearest delay
  cell above it can take a faster step of at least 0.2 ns with the net's latest sink plus 0.3 ns then no later
  than the domain's latest; that cell or those loads take the step. The sinks that then get earlier must stay
  within 0.55 ns of the domain's latest sink, counting at least 0.1 ns for the repeater.

From the second round, the delay cell nearest to each sink later than 3.45 ns takes the next faster cell
(``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s15_2``, ``clkbuf_4``), as long as its earliest sink stays no
earlier than its domain's earliest sink on the round's extraction, taken before the round's edits, so that skew does
not grow.

With the tree nets on met3 and met4 (section Clock tree), the slow nets are limited by their ``clkbuf_16`` drivers
rather than by their wire layers, and most of their sinks lie within 0.3 ns of the latest sink, since the balance
pads every branch up to the latest; a repeater on each of them moved the latest clk_sys sink by 0.24 ns and clk_sys
skew over its limit (trial r40). In run r46 the ECO stage split 20 nets, put in 2 repeaters, and made one delay cell
above a repeater faster. Four nets over 0.45 ns were left after its last round. One of them,
``clk_sys_tree_gated_root_net17869`` (nine loads), holds the 10 clk_sys tree pins that end over the limit, at 0.504 to
0.505 ns at ss: its first two rounds left it below nets split in the same round, and its third round refused both a
split and a repeater on the guards above.

Scan
====

Every flop except those of the two clock controllers is scan-replaced (section Clock controllers). There are 16
chains, each inside one clock domain (clk_sys, clk_ro or hclk), and none needs a lockup latch. Chains are shared
among the domains in proportion to their flop counts, with at least one each, and are stitched by location after
global placement. No chain ends on the first stage of a synchronizer. The clock controllers' flops are left out
because they run on the raw functional clocks ahead of the mux and cannot shift on scan_clk. The SRAMs are not
scanned. Chain heads and tails sit near their ports on the south edge, and the scan ports are timed in shift only
(section Timing constraints).
``scan_in[15:0]`` and ``scan_out[15:0]`` are declared in the RTL with the outputs tied low until stitching.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - value
     - margin or limit
   * - core, fixed at RTL freeze
     - 2,765.1 by 2,127.0 um
     - 46% utilization, die 5.985 mm2 of 5.99
   * - macro area
     - 2.276 mm2
     -
   * - pins west, east, north, south
     - 273, 71, 88, 37
     -
   * - busiest channel in run r10, met3 at the placed heights
     - 75% (middle write channel)
     - read channels 70% and 67%
   * - trigger latency at 80 bins
     - 18 cycles, with the transport stage
     - 1 of 19 spare
   * - clock insertion at ss, tree-stage estimate
     - 3.13 ns budget
     - 0.37 ns of the 3.5 ns limit held for routing
   * - clock skew at ss, tree-stage estimate
     - 0.12 ns budget
     - 0.48 ns of the 0.6 ns limit held for routing
   * - ring power
     - 6 mW each, 48 mW in all
     -
   * - ring guard
     - 16 entries
     - about 8 entries beyond the pointer lag and the read
   * - live ring depth at full rate
     - 496 entries, 6.6 us
     -
   * - readout latency L at full rate
     - up to about 200 cycles
     - search at 62.5 M reads/s against 75 M writes/s
   * - window sum
     - at most 192 at 80 bins
     - 8-bit field
   * - scan ports
     - 12 ns budget in shift against scan_clk
     - 28 ns of the 40 ns period inside the block
   * - crossing delay
     - 10 ns
     - 3.3 ns below the clk_sys period
   * - reset length
     - 160 ns
     - 40 ns over the 120 ns needed
