=========================
Matadi-CTU design review
=========================

The architecture plan was reviewed against the requirements before design work started. Rows O1 to O5, L1 to L5 and
B1 to B5 restate the findings of "Design review of the architecture plan", which covered ordinary operation, limits
and mode changes, and budgets. Rows S1 to S5 restate "Cases from a second review of the plan". Rows D1 to D10 are
faults found while the specification was written, and D11 and D12 faults found while the RTL was written and
tested. Rows M1 and M2 are the mutants that survived run r10. Rows R1 to R15 are the findings of a review of the
changed floorplan, constraints and clock controller, read against the requirements before run r11, rows R16
to R23 those of a review of the rewritten section Clock tree after the tree stage of run r11, and rows R24 to R34
those of a review of the rib tree and its insertion floor, read against the requirements after the first trials of
run r28 and before runs r29 and r30 reached the tree stage. Rows T1 and T2 are the causes of run r31's global-route
overflow, found by tracing its congested tiles to their nets. Rows E1 to E4 are faults in the RTL, the constraints
and the build found by reading them against the specification and the limits after run r36. Bench runs are named by their ``+test`` argument.

All twelve bench runs (workload, clusters, skew, wrap, config, stale, reset_sys, reset_ro, reset_ahb, resets_min,
overrun and collision) pass on the RTL at commit ab05161 under
``signoff run signoff/ctu.toml --only lock,design,bench``. The clock-controller pulse simulation
(tests/clock_pulses/run.sh) passes on the RTL and fails, as it must, on its copy with a third capture period. The
first synthesis (run r01), the clock tree trial (run r03) and a first global route (run r04) are recorded in runs/.
The power and IR run is not yet run.

.. list-table:: Bench result at ab05161
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - result
     - limit
   * - bench items
     - 18 of 18 pass
     -
   * - ``bench_hits_per_cycle``
     - 8
     - at least 8
   * - ``bench_trigger_latency_min``
     - 17
     - equal to the maximum
   * - ``bench_trigger_latency_max``
     - 17
     - at most 19

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 16 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - O1
     - A leading time can lie one or two slices after the slice that decided it (W = 2 with a pair at bin 8s, or
       W = 16 with a pair at bin 8s+5), and the latency from the reported slice then varies from 10 to 12 cycles.
     - serious
     - Each word is held by its offset, 0 to 2 cycles, and leaves at K+10 after its own slice. Crossings that meet in
       one slice send the earliest leading time and count the others.
     - clusters
     - passes
   * - O2
     - With the window sums held on the ring, 64 bins give K = 6. With column c delayed c cycles, columns 6 and 7
       are late and a cluster of one photon per column at threshold 8 is missed.
     - serious
     - Depth 80 bins (K = 8). D takes up the digitizers' delivery delay.
     - skew
     - passes
   * - O3
     - A slot taken from the timestamp modulo the depth breaks at the 2^17 wrap for any depth but 64. At 80 bins
       coarse times 131070 and 0 share a slot while both are open.
     - serious
     - The slot comes from a counter that steps with the coarse time, as the current slot minus the hit's age.
     - wrap
     - passes
   * - O4
     - Back-to-back AHB writes 40 ns apart meet a transfer of up to 50 ns. The clk_sys copy can then catch the next
       write mid-change (threshold 0x10 then 0x0F seen as 0x00).
     - moderate
     - Four-phase handshake with the data held, and later writes held with wait states until it is done.
     - config
     - passes
   * - O5
     - A quiet column keeps a hit of coarse time 1000 for 2^17 cycles, and a later accept whose window covers 1000
       of the next turn returns it.
     - moderate
     - Write pointers are marked every 2^16 cycles and only entries after the mark taken at or before a - L - K are
       read (L + K < 2^16).
     - stale
     - passes
   * - L1
     - A synchronizing glitch-free mux on ``scan_en`` needs scan_clk edges to let go, but scan_clk is held low in
       capture. It then gives zero or one pulse and swallows two scan_clk pulses on the return to shift.
     - serious
     - Plain mux on ``scan_en``, changed only with scan_clk low and the gate closed. Only ``test_mode`` changes go
       through a synchronizer, into the gate enable. Pulses are counted after the select has settled.
     - clock controller pulse simulation (tests/clock_pulses)
     - passes, and fails on the broken copy
   * - L2
     - rst_ro_n alone after six events resets the queue's read pointer and replays events 4, 5, 2 and 3. rst_sys_n
       alone makes a two-bit Gray jump, and the ring pointers jump the same way.
     - serious
     - Both sides of the accept queue and the clk_ro side of each pointer crossing take the joint reset. Accepts
       meanwhile are lost, counted and flagged.
     - reset_ro
     - passes
   * - L3
     - After a reset of one domain alone, the active configuration depends on whether an even or odd number of
       transfers came before. Defaults can then be active while written values read back, or the reverse.
     - serious
     - Handshake transfer, a reload after rst_sys_n and the defaults after hresetn. The active configuration then
       equals the readback after each transfer.
     - reset_sys, reset_ahb
     - passes
   * - L4
     - At full rate a ring holds 512 cycles of hits. Four back-to-back accepts at N = 16, or ``ro_ready`` low for
       10 us, let hits of the window be overwritten and the event goes out short with no flag.
     - serious
     - Overrun is checked by the search and, while an event waits or streams, on every queued record in turn. It is
       shown in the column header and the trailer's lost mask.
     - overrun, four back-to-back accepts at N = 16 and a 10 us stall of ``ro_ready``
     - passes after the fix of D11
   * - L5
     - rst_sys_n alone at coarse time 80,000 restarts the count at 0 while the digitizers go on counting, and every
       hit is early or late from then on. A difference of one edge in reset release shifts admission by a cycle.
     - serious
     - ``time_sync`` loads the count on the system epoch mark, and no slice is decided until the first ``time_sync``
       after rst_sys_n.
     - reset_sys
     - passes
   * - B1
     - Counted from the real last hit, a slice with no skew gives K+11 (21 at 96 bins) and a late slice 12. The
       latency is then neither constant nor sure to stay within 19 cycles.
     - serious
     - Latency is counted from the reported slice's zero-skew edge and is constant at K+10 with the transport
       stage across the macro field, 18 at 80 bins, which caps the depth at 88 (96 without the stage).
     - skew, and the latency figures of workload
     - passes, latency 18 to 18
   * - B2
     - clk_sys insertion at ss from a south-edge root is 3.7 to 4.1 ns (controller 1.4 ns, 2.9 mm of tree at 0.63 to
       0.78 ns/mm, leaf level) against 3.5 ns.
     - serious
     - Budget of 1.0 + 1.7 + 0.5 = 3.2 ns at ss, one gate and one mux, controller at the centroid of the sinks,
       trunk on met3 and met4 at double width and spacing, measured at every corner.
     - clock tree trial record in runs/
     - fails in run r07: clk_sys insertion 3.14 to 3.81 ns and skew 0.67 ns at ss on estimated wires (the pin
       feed and controller take 1.62 ns of their 1.0 ns); clk_ro 2.77 to 3.19 ns, skew 0.43 ns. The double-width
       trunk rule is left off in that run, since global routing dropped it net by net. Run r08 (fenced
       placement): clk_sys 3.22 to 3.84 ns, skew 0.62 ns on estimated wires, the pin feed and controller
       1.68 ns; clk_ro 2.16 to 2.71 ns, skew 0.55 ns. Run r10, final layout with extracted wires: clk_sys 3.49
       to 5.00 ns, skew 1.51 ns at ss; clk_ro 2.40 to 3.21 ns, skew 0.81 ns
   * - B3
     - A 60 um middle write channel meets about 205 nets at its west mouth against about 211 usable tracks, and
       ``addr1[8:7]`` of each macro also lie on the write side.
     - moderate
     - Middle write channel 160 um and the others 80 um, with ``addr1[8:7]`` routed in the write channels.
     - global-route record in runs/, overflow of the middle channel on met1 and met3
     - run r07: the middle channel overflows in 10 tiles on the vertical layers and in none on met1 and met3;
       the route as a whole leaves 3,194 overflow, most of it over the rings. Run r08 (fenced placement): no
       overflow in the middle channel; the route as a whole leaves 273, all in the two read channels east of
       the vertical channel, and the detailed route ends without a violation
   * - B4
     - A cell ceiling of 74,000 lets a netlist of 111,000 cells pass the size check, three times the estimate.
     - moderate
     - None. The 37,000 cells are an estimate and synthesis settings alone move the count by half, so the ceiling
       stays at twice the estimate. The specification gives the planned size from the first synthesis.
     - first synthesis record in runs/, cells at 80 and 64 bins
     - run r01: 42,105 cells at 80 bins and 38,038 at 64, so the depth stays at 80
   * - B5
     - Sign-off adds macro power on top of the SRAM's own Liberty power (13.8 pJ per edge, 3.8 mW at full rate), so
       adding 6 mW would count each ring at 9.8 mW.
     - moderate
     - 2.2 mW is added per ring for 6 mW in all, and the workload runs every clock at its period.
     - power and IR sign-off run, macro power about 48 mW
     - not yet run
   * - S1
     - W = 2, threshold 4, six hits at bin 2 of slice t and six at bin 0 of slice t+1 give two crossings decided in
       slice t, with leading times in t and t+1. Sending only the earliest crossing of each decided slice loses the
       second cluster.
     - serious
     - One word per leading-time slice u, the earliest among the crossings decided in slices u-2 to u. A crossing is
       dropped only when another one has its leading time in the same slice, and is then counted.
     - collision
     - passes
   * - S2
     - A column with one hit per 1,000 cycles has its oldest live entry about 500,000 cycles back, several turns of
       the 17-bit coarse time. Comparing that entry's coarse time with the window start flags overrun by chance, and
       a search that stops at the mark without an older entry looks like an overrun too.
     - moderate
     - Overrun is decided on pointers. It is set only when the search reaches the oldest live entry, not the mark,
       without an older entry, or when a queued upper limit falls behind the oldest live entry.
     - overrun, column 7 with one hit per 1,000 cycles
     - passes
   * - S3
     - Holding both sides of each write-pointer crossing in reset on rst_ro_n alone restarts the clk_sys write
       pointers at 0 while the rings keep their data. Marks and limits then no longer match the ring and old entries
       can be read as new.
     - serious
     - The write pointers are reset by rst_sys_n only, the clk_ro side of their crossing takes the joint reset, and
       the readout waits 4 clk_ro cycles after that reset so the synchronizers hold the live pointer.
     - reset_ro
     - passes
   * - S4
     - A queued event behind a stall long enough for the ring to turn past its 17-bit pointer range sees its limits
       as live again and sends hits of a later turn.
     - serious
     - The queued records are checked in turn, one per clk_ro cycle on 11-bit distances, against the oldest live
       entry, and the overrun mark is kept. The distance is thus judged before it can wrap.
     - overrun, queued event behind a stall of 2^17 + 400 clk_sys cycles with about one hit per two cycles, so hits
       of the later turn fall in its window: overrun on every filled column and no hit sent
     - passes
   * - S5
     - An AHB write that waits for the acknowledge of a configuration transfer never completes while clk_sys is held
       in reset, and the bus hangs.
     - serious
     - While ``sys_reset_hclk`` is high the bank cancels the request and completes read-write writes with no wait
       and no transfer. The reload after the reset delivers them.
     - config, writes while rst_sys_n is low
     - passes
   * - D1
     - The clk_sys budget puts 1.0 ns on the input buffer and controller, but the pin on the south edge is about
       1.1 mm below the controller at the sink centroid. The gate and mux alone take 0.72 ns at ss, and the feed at
       the 0.63 ns/mm of 1 mm repeater spacing would add about 0.7 ns.
     - moderate
     - The feed is counted in the 1.7 ns trunk, which then spans 3.2 mm and needs repeaters about 1.5 mm apart
       (0.53 ns/mm). If the trial misses, the clk_sys pin moves to the west edge at the controller's height, which
       shortens the feed to about 0.5 mm.
     - clock tree trial record in runs/
     - fails in run r07: clk_sys insertion 3.14 to 3.81 ns and skew 0.67 ns at ss on estimated wires (the pin
       feed and controller take 1.62 ns of their 1.0 ns); clk_ro 2.77 to 3.19 ns, skew 0.43 ns. The double-width
       trunk rule is left off in that run, since global routing dropped it net by net
   * - D2
     - An hresetn pulse shorter than about 80 ns can release the bank while clk_sys still holds ``ack`` from an
       interrupted transfer. The defaults transfer then ends at once without being copied.
     - moderate
     - Each reset is held for at least 160 ns, twice the 80 ns that clk_sys needs to drop ``ack``.
     - resets_min
     - passes
   * - D3
     - Address phases at the first two hclk edges after hresetn rises reach a bank that is still in reset. They are
       answered with OKAY. A write there is lost silently and a read returns 0.
     - moderate
     - None in hardware, because AHB-Lite requires ``hreadyout`` high in reset. The port must stay idle until the
       third hclk edge, as the integration notes require and the interface specification states.
     - reset_ahb, first access at the third edge
     - passes
   * - D4
     - ``trig_accept`` has no handshake, and an accept at the first two clk_sys edges after rst_sys_n rises is lost
       without being counted.
     - minor
     - None in hardware. The integration notes bar accepts in those cycles.
     - reset_sys
     - passes
   * - D5
     - If clk_sys stops while rst_sys_n is high, an AHB write held for a pending transfer waits indefinitely.
     - minor
     - None in hardware. The integration notes require rst_sys_n to be asserted while clk_sys is stopped.
     - no test, all bench runs keep clk_sys running
     - not covered
   * - D6
     - The clock controllers' own flops run on the functional clocks ahead of the mux and cannot shift on scan_clk.
     - minor
     - They are left out of the scan chains.
     - scan shift simulation through each chain (tests/scan_shift), which needs the placed and stitched database
     - not yet run
   * - D7
     - The hclk test mux switches on ``test_mode`` directly. A change while hclk is high cuts an hclk pulse short.
     - minor
     - None in hardware. The shift loads the hclk domain on entry and the resets clear it on exit, as the scan
       procedure in the integration notes states.
     - no test, the pulse simulation covers the clk_sys and clk_ro controllers only
     - not covered
   * - D8
     - A ``time_sync`` during traffic clears the histogram while crossings already refined are still in the
       pipeline, and the plan did not say whether they are sent.
     - minor
     - Words of slices decided before the realigning edge leave at their fixed edge with leading times of the old
       count. Decisions resume K+5 edges after it.
     - no run yet, reset_sys covers a realignment after a reset only
     - not covered
   * - D9
     - rst_ro_n alone discards up to four queued events, and neither counts nor flags them.
     - minor
     - None. Event numbers continue through a reset of clk_ro alone, so the receiver sees the gap.
     - reset_ro
     - passes
   * - D10
     - At full rate the backward search reads 62.5 M entries per second while the ring turns over 75 M. For L above
       about 200 cycles the window is then overwritten before the search reaches it, even with the link idle.
     - moderate
     - None in this version, because the ring depth and the full rate are fixed. Such events carry overrun flags,
       and the bound is given in the specification and the integration notes.
     - no test, no bench run combines the full rate with L above 200
     - not covered
   * - D11
     - A column header formed before a 10 us link stall waits in the output buffer while the stall lets every hit of
       its window be overwritten. It leaves with overrun 0, and only the trailer shows the loss. The overrun run
       failed on this.
     - moderate
     - A column header takes its column's overrun flag as it leaves the output buffer, unless the event's trailer is
       already queued.
     - overrun
     - passes
   * - D12
     - Capture patterns that pulse rst_sys_n or rst_ro_n would reset a clock controller in mid-capture and open its
       gate, which gives more than two pulses.
     - moderate
     - The controllers' reset is masked while ``test_mode`` is high. Their flops run on the raw functional clocks
       and are left out of the scan chains.
     - no test yet, the pulse simulation does not pulse the resets
     - not covered
   * - D13
     - Raising ``test_mode`` while ``scan_en`` is already high switches a domain root from its functional clock to
       ``scan_clk`` at once and can cut a functional pulse short, below 45% of the period.
     - moderate
     - The root select is ``test_mode & scan_en`` and a latch (``u_scan_ready``, transparent while scan_clk is low)
       of ``test_mode & scan_en & func_quiet``, where ``func_quiet`` registers that the gate has closed. The select
       still falls at once and rises only once the gate is closed and scan_clk is low. The hclk test mux keeps its
       plain select on ``test_mode``, because the 45% rule binds the clock controllers of clk_sys and clk_ro, and a
       cut hclk pulse only disturbs register bank state that the shift loads on entry and the resets clear on exit.
     - tests/clock_pulses, row "func to shift, test_mode rises" and the both-pins rows, 200 random phases each, on
       the RTL and on the controller synthesized alone; the controller of commit 16408fc is kept as a negative case
       and fails that row (narrowest high phase 0% of the period on clk_sys). The same rows on the final netlist of
       run r14, 150 random phases each, at both root muxes of the flat block
     - fixed in RTL, covered
   * - D14
     - The locked 12 ns budget of the scan ports applies in every mode. In func and capture a clk_sys chain then has
       13.333 - 0.40 - 12.0 = 0.93 ns between its port and its head or tail flop, less than a scan flop's clock to
       output and one buffer at ss.
     - moderate
     - The limit came from the locked limits, not from the design. They now give the scan ports their 12 ns in
       shift only, against scan_clk. In func and capture the scan ports are static test pins: ``scan_en`` and
       ``test_mode`` are held by case analysis, and a false path from ``scan_in`` and to ``scan_out`` carries the
       reason (section Timing constraints of the specification). No gate on the chain ends is added.
     - the sign-off timing run in every mode (run r11)
     - constraint changed; run r10 had missed by -1.964 ns (scan_in) and -0.487 ns (scan_out) in func and capture
   * - M1
     - The mutant that inverts the read clock at the ``clk1`` pin of one ring macro (ring 4 in the draw) passed
       every bench run. The bench model of the macro held ``dout1`` from one read to the next, so data read on the
       wrong edge were still in place at the rising edge where ``read_data`` takes them.
     - moderate
     - The bench model now follows the kit's model and its Liberty view, in which ``dout1`` changes on the falling
       edge of ``clk1``. The output goes unknown 1 ns after every rising edge of ``clk1`` and a read drives it 3 ns
       after the falling edge, so it is valid only across the next rising edge. On the inverted clock the ring
       returns unknown data, and the column no longer matches the reference model.
     - mutants, collision
     - passes, the mutant is caught in collision (event 1 column 4: count 0, expected 2)
   * - M2
     - The mutant that removes the reset of ``stage2_open`` in the accept unit passes every bench run.
     - minor
     - None, because no port can show the change in any simulation. ``stage2_open`` is read only through
       ``push_valid`` and ``lost``, and both are masked by ``stage2_valid``. ``stage2_valid`` is cleared by the same
       reset and is set only at an edge where ``stage1_valid`` is high, and that edge also loads ``stage2_open``
       from ``stage1_open``. The reset value is therefore never read, with two-state or four-state values and for a
       reset pulse of any length or phase.
     - no test can reach it
     - survives, listed. The control draw stays above its bar at 19 of 20
   * - R1
     - With only the false paths on the scan ports in func and capture, ``check_setup`` reports the 16 ``scan_in``
       bits without an input delay, the 16 ``scan_out`` bits without an output delay and 32 unconstrained endpoints
       (the ``scan_out`` ports and the chain-head ``SCD`` pins), which the sign-off check ``constrained`` rejects.
     - high
     - The scan ports keep a nominal delay of 0 ns against clk_sys in func and capture, and the false paths remove
       them from timing.
     - sign-off ``constrained`` and ``exceptions`` on run r11
     - changed
   * - R2
     - The controller latch ``u_scan_ready`` is a kit cell instanced in ``ctu_clock_ctrl``, and the sign-off check
       ``structure`` rejects a latch that is not listed.
     - high
     - Both latches are listed under ``[[allow]]`` with their reason. The latch is not put behind a wrapper of its
       own: the requirements name SRAMs, clock gates and synchronizers, and the latch is one cell of the controller.
     - sign-off ``structure`` and ``equiv`` on run r11
     - changed
   * - R3
     - The latch adds timing that no constraint treated: in func scan_clk was not defined, so its gate pin had no
       clock, and in shift ``func_quiet`` reaches the latch input across clocks with no common period.
     - high
     - scan_clk is defined in func, where it clocks only the two latches. In shift the ``func_quiet`` to latch path
       is bounded at 10 ns without a hold check, and sign-off lists it as a static crossing with its reason.
     - sign-off ``constrained``, ``crossings`` and ``slack`` on run r11
     - changed
   * - R4
     - Four functional periods from ``test_mode`` rising to the first scan_clk edge leave no margin: ``func_quiet``
       can change about 1 ns after the fourth edge, as the first scan_clk edge closes the latch.
     - moderate
     - The test procedure asks for five periods of each functional clock (80 ns on clk_ro).
     - integration notes, section Scan test; the pulse simulation starts scan_clk after four periods
     - changed
   * - R5
     - The D13 order was not simulated, and the procedure's limits on the capture step (six periods) and on the time
       between an exit and the next entry (three periods) hold the 45% rule only by procedure.
     - moderate
     - The pulse simulation now covers the D13 order and every other transition. The two limits are stated in the
       integration notes. No negative case just under each limit is simulated yet.
     - tests/clock_pulses
     - D13 covered; the limits are not simulated below their values
   * - R6
     - The latch has no reset and the controller reset is masked while ``test_mode`` is high, so a reset with
       ``test_mode`` high leaves the root select unknown.
     - low
     - The integration notes ask for ``test_mode`` low during the first reset after power-up. The four-state reset
       simulation does not yet watch the root select.
     - tests/reset_xcheck
     - procedure stated, simulation not extended
   * - R7
     - A 12 ns late input delay on the reset pins in the flow constraints, beside their 10 ns bound, fails every
       reset path by about 9 ns.
     - moderate
     - The late delay is 0 ns with its reason. The removal checks of shift stay in the flow.
     - flow slack against sign-off (``make compare-slack``) on run r11
     - changed
   * - R8
     - In capture the reset pins' hold exception covers scan_clk too, and the integration notes give no timing for
       reset edges in capture.
     - low
     - The test sequence allows a reset edge in capture only with scan_clk low and ``scan_en`` high, before
       ``scan_en`` falls, and none from that fall to the end of the capture step (integration notes, Scan test),
       which is the reason that the constraints and the capture crossing entry give.
     - reading of the integration notes and the constraints; no pattern is simulated against the rule
     - changed
   * - R9
     - The move of clk_sys to the west edge was not carried into the integration notes, the interface
       specification, the section Clock tree or the generated pin table.
     - moderate
     - The integration notes and the interface specification give the west edge. The section Clock tree and the
       pin table are written again from run r11.
     - own clock tree check and ``make check-pin-order`` on run r11
     - documents changed, pin table with run r11
   * - R10
     - Scan port text in the interface specification, the section Scan and the table Sizes and margins still gave
       the 12 ns budget in every mode.
     - low
     - Written again from the shift-only budget.
     - documents read
     - changed
   * - R11
     - The table Sizes and margins and the section Power grid kept the planned 2,801 by 2,155 um core and the
       43% channel share, and the east strip was 375 um in the specification against 350 um in the floorplan.
     - low
     - Taken from the frozen outline, the new channel table and the floorplan script.
     - documents read
     - changed
   * - R12
     - The channel heights come from run r10, where the read-data registers stood in the east strip. The registers
       now beside the rings bring clock, scan and enable nets into the read channels, and the middle write channel
       gives 128.6 um where r10 used 141 met3 tracks, 75% of the new height.
     - moderate
     - The heights were derived again from four global routes of run r11 on the new floorplan: the middle write
       channel kept 128.6 um, the upper read channel got 107.9 um and the outer write channels gave up height.
     - global route of run r11, four tries: 10,624, 6,244, 7,308 and 61 overflow
     - 61 overflow left along two macro edges
   * - R13
     - A fence of 10.88 um from the halo edge holds three whole rows, not four, and the edges facing the vertical
       channel get no band.
     - low
     - The fences were replaced: each capture register is placed under its own ``dout1`` pin in the first whole
       row outside the halo and held there through global placement. The vertical channel has no rows, and the
       specification now speaks of the horizontal channels only.
     - placement of run r11
     - changed
   * - R14
     - The hit columns move 8 um from mid-height to make room for clk_sys, so the lowest and highest hit pins lie in
       the die margin outside the core's height.
     - low
     - Accepted: the pins stand on the die edge, which the margin of 10.88 um leaves inside the die.
     - floorplan check and detailed route of run r11
     - accepted
   * - R15
     - The rewrite of the section Clock tree was not read in this review.
     - low
     - Read after the tree stage of run r11 (rows R16 to R23).
     - review of the section
     - reviewed, findings in R16 to R23
   * - R16
     - The section says that the latest clk_sys sink meets the 3.5 ns limit on the placement estimate with no
       margin (budget table total 3.50 ns) and that about 0.57 ns of skew remains. The stage's own report
       (cts_clocks.txt, row ``clk_sys all``) gives 3.147 to 3.751 ns and a skew of 0.604 ns, so both limits
       are missed before routing. The latest sinks are the window-sum registers (row ``gated``, up to 3.751 ns),
       although each of the 10 gates has a 0.56 or 0.95 ns delay cell ahead of it in 4_cts.odb, so the padded
       branches overshoot their target. The balance cannot take this back because its later rounds only add
       cells.
     - high
     - Partly done. Run r11's routed figures (clk_sys 3.553 to 4.702 ns, skew 1.149 ns) are in the record of run
       r12 and on signoff/pending. The section Clock tree now states only the plan and its derived figures, and it
       states that the planned levels take 4.52 ns where the insertion budget leaves 2.98 ns, and that routing and
       one balanced level already take 0.70 ns of the 0.6 ns skew limit (R17, R18). Not yet done: a tree that
       meets both budgets (R18, R20).
     - cts_clocks.txt of the next run, then scripts/check_clock_tree.tcl at ss in func and capture on its routed
       database
     - open
   * - R17
     - The insertion budget is not derived and has no margin. Its total equals the 3.5 ns limit, with nothing
       held back for the balance overshoot, legalization or the growth from placement estimates to extracted
       wires, although the limit is judged after routing. The first row budgets 1.0 ns where the plan gives
       1.08 ns and the report puts the mux output at 1.126 ns, before any root buffer. The bank buffer (0.3 ns
       by the Levels text) and the root pad cells have no row. The table Sizes and margins gives a different
       figure (3.2 ns budget, 0.3 ns of 3.5).
     - high
     - The section Clock tree, subsection Insertion budget, derives the budget from the 3.5 ns limit downward:
       0.37 ns for routing (latest clk_sys sink of run r11's tree 4.200 ns on the estimate and 4.702 ns extracted,
       a ratio of 1.12), 0.15 ns for the balance window (0.05 ns at each of three levels) and 2.98 ns for the
       levels. It has rows for the bank buffer (0.39 ns, on the nearer starts only) and the pad cells (none on the
       latest path). The table Sizes and margins gives the one figure of 3.13 ns on the tree-stage estimate. The
       section states that the levels at their bounds sum to 4.52 ns, so the plan cannot meet the limit (R16).
     - one run that writes cts_clocks.txt and runs the clock tree check at ss on the same tree after routing
     - changed
   * - R18
     - The section Balance says that an earlier child is padded until it is within 0.11 ns. flow/cts.tcl line 206
       inserts a cell only when its delay is at most the difference plus 0.05 ns, and the smallest cell is the
       ``clkbuf_16`` at 0.22 ns. A child 0.11 to 0.17 ns early therefore gets nothing and a padded child can end
       0.05 ns late, which gives a window of 0.22 ns. Added to the 0.57 ns spread within one child that the
       section gives for clk_sys, the skew can reach 0.79 ns against the 0.6 ns limit, and no skew budget is
       written.
     - high
     - Partly done. The subsection Balance states the tolerance that flow/cts.tcl applies: a child at least
       0.11 ns early takes cells of 0.95, 0.56, 0.44 and 0.22 ns while each is at most the difference plus
       0.05 ns, so it ends between 0.17 ns early and 0.05 ns late, a window of 0.22 ns. It also states that the
       children below a padded root start are compared with a target that the start's pad has already passed,
       since all targets are taken before the first cell. The subsection Skew budget gives 0.48 ns for routing
       (run r11's tree, 0.672 ns on the estimate and 1.149 ns extracted), 0.22 ns per balanced level, under
       0.01 ns within a leaf and 0.14 ns below a window-sum gate, and states that routing and one level already
       take 0.70 ns. Not yet done, in flow/cts.tcl: a finer pad cell, targets taken again below each padded
       level, and a tree whose budget closes.
     - cts_clocks.txt rows ``west``, ``east``, ``ring`` and ``gated``, and the routed clock tree check at ss
     - open
   * - R19
     - The Levels text says that the bank buffers are added when a domain has more than 8 trunks and that they drive
       groups of 6. The script (lines 274 and 279) counts the window-sum gates with the trunks, so clk_sys has 30
       roots (20 trunks and 10 gates in cts.log), and the median split of ``clusters`` (lines 130 to 133) makes
       groups of 6, 6, 6, 3 and 4. In 4_cts.odb the root mux drives 10 ``clkbuf_16`` inputs (5 bank, 1 root and
       4 pad buffers), where the controller row allows up to 9 root buffers and about 80 fF.
     - moderate
     - The subsection Levels gives the rule as the script applies it. The root starts are the trunks and the
       window-sum gates, the 5 farthest stay on the mux once there are more than 8, and the others are halved in
       order of distance into groups of at most 6 (6, 6, 6, 3 and 4 for the 30 starts of clk_sys in run r12).
       The clk_sys mux drives 10 inputs, a padded start presenting its outermost pad in place of its repeater,
       about 95 fF with 100 um of wire, and the table Levels gives its delay (0.48 ns) and the bank buffer's
       (0.39 ns, 65 fF).
     - cts.log counts and the fanout of ``u_clkctl_sys/u_mux/u_cell`` in 4_cts.odb
     - changed
   * - R20
     - The balance times the tree at the positions given to ``insert_buffer`` (line 294). Then
       ``detailed_placement`` (line 379) moves cells by up to 181.3 um (cts.log), and the setup and hold repair and
       a second legalization (lines 394 to 397) follow before cts_clocks.txt is written. The root, bank and pad
       buffers of a domain are all given the mux position (lines 208, 277 and 280), so they are certain to
       move. The section Balance does not say any of this, and its figures describe the tree before legalization.
     - moderate
     - Partly done. The tree is legalized before the balance (run r12). The subsection Balance states that each
       pad is placed at its child's position and legalized after the balance, and that the repair and a second
       legalization follow before the report, so the balance does not see the final positions. Not yet done: the
       clk_sys rows before and after legalization and repair.
     - one run that writes the clk_sys rows before and after legalization
     - open
   * - R21
     - The 150 ps limit on clock pin slew at the typical corner is stated but not derived, and no level gives a slew.
       The only figure at tt (about 0.1 ns for leaves of 20 sinks within 160 um) is a comment at cts.tcl line 227.
       The gated leaves (24 registers within 300 um, line 259) and the single macro pin leaves have no figure at
       all. flow/corners.tcl reads only the ss and ff libraries, so the stage cannot see tt, and cts_clocks.txt
       has no slew. The last routed check at tt, on the earlier tree, gave 0.625 ns at
       ``u_store/g_ring[5].u_ring/u_sram/clk0``.
     - moderate
     - Partly done. The 150 ps is the bar of the sign-off check ``clocks``. The table Levels gives the slew at ss
       and at tt of every level, derived from the Liberty tables at the planned loads and the measured wire
       figures and marked as not measured. At their bounds a leaf gives 0.10 ns at tt, a gated leaf 0.14 ns and a
       ring leaf 0.04 ns, and a root hop or trunk 0.53 ns at ss, over the 0.5 ns limit (hops up to about
       1,500 um and trunks up to about 1,300 um meet it). Not yet done: the stage's own report of the worst clock
       pin slew per level at tt (flow/corners.tcl reads no tt view) and a routed check at tt of the present tree.
     - sign-off ``clocks`` at tt, and the clock tree check at tt in func and capture
     - open
   * - R22
     - The section counts insertion and skew from the clock pin with the controller included, but it does not
       say which pins count. The stage report and the clock tree check count the register and ring clock pins
       behind the root mux. They leave out the gate ``CLK`` pins and the 7 controller registers on the raw
       clock (0.507 ns at ss in the last routed check, against about 3.5 ns for the tree). The section gives no
       reason for either exclusion, and it does not say how paths between the controller registers and the
       domain are timed across that difference.
     - moderate
     - The subsection Sinks defines the sink set once (register and ring clock pins behind the root mux) and gives
       the reason for leaving out the gate ``CLK`` pins and the controller registers, which are eight per
       controller, not seven. It states from rtl/ctu_clock_ctrl.v and its instantiation in ``u_clocks`` that no
       path runs between the controller registers and the domain registers, and names the paths that the
       controller registers do have.
     - clock tree check log, and the sign-off setup and hold of each controller gate's enable at ss and ff
     - changed
   * - R23
     - The section does not read as a reference manual. The subsection Routing rule is a history of runs r07 and
       r10 with a condition for the future, and the paragraph on hclk and scan_clk sits under it. The paragraph
       after the budget table ("carry more wire than planned", "with no margin") and the estimate columns report
       one run and are already stale against cts_clocks.txt. The text also says every level is a ``clkbuf_16``,
       although the controller level is ``sdlclkp_4`` and ``mux2_8`` and the pads are delay cells.
     - low
     - The section keeps the plan and its derived figures. The per-level estimates of run r11 and the history of
       the routing rule are in the record of run r12, hclk and scan_clk are in the subsection Pins and
       controllers, and the subsection Levels names the cells of each level (port driver, ``sdlclkp_4`` and
       ``mux2_8``, ``clkbuf_16``, delay cells).
     - reading of the section
     - changed
   * - R24
     - The tree is balanced on wire figures that do not credit the spacing rule, while only the long nets would
       get faster under it. The far east path models at 3.64 ns on the estimate and 3.21 ns with empty tracks,
       and the near subtrees, padded to the estimate, gain nothing, so the rule's gain would turn into about
       0.4 ns of skew.
     - high
     - The rule was taken out after run r29 (row R27), so the estimate and the routed wire agree again. A rule that
       is kept must have its own figure in the tree stage's estimate, measured on a routed extraction.
     - run r30, tree stage and own clock check on the estimate
     - changed
   * - R25
     - A rib has a bound on its count but none on its length. In the first trial a clk_ro rib buffer at y = 486 um
       drove 8 leaves at y = 1,699 to 1,884 um and read 0.638 ns of slew at ss.
     - high
     - The row now lies halfway between the domain's southernmost and northernmost leaves, which halves the
       longest rib (clk_ro: y = 1,080 um instead of the mux at 473 um). A length bound was not added.
     - own clock check on the tree stage's estimate of run r30: no rib over the limit
     - changed
   * - R26
     - A hub net with a 1,200 um hop and 8 ribs over 400 um reads 0.60 ns of slew at the routed default figures.
     - high
     - The hop and the region together take at most 1,100 um of wire.
     - own clock check on the tree stage's estimate of run r30
     - changed
   * - R27
     - The spacing rule is not shown to survive the global route. Three spine nets run the whole middle write
       channel, which overflowed in run r27's global route, and the router dropped a clock rule under congestion
       in run r07. The stage checks neither that the rule survived nor its cost.
     - high
     - Run r29 confirmed it: the router dropped the rule from one more net in each round of extra iterations
       (GRT-0273, ten nets in 45 minutes) and did not converge. The rule was taken out, and the floor with the
       wire as routed stands (3.54 ns at the present pins).
     - run r29's global route log
     - open, clk_sys insertion on signoff/pending
   * - R28
     - The clk_ro row lay in ring row 0 at the mux's y, so its ribs had to cross the rings of rows 1 and 2, which
       block met1 to met4, on detours that the estimate does not see.
     - medium
     - The row now lies at the middle of the domain's leaves (y about 1,080 um), in the middle write channel. That
       does not cure it: clk_ro's registers in the macro field stand in the read channels, across ring rows 1 and
       2 from that row, and in run r31's global route a rib to the upper read channel took 4,015 um of guides
       around ring 4 (0.769 ns of slew, clk_ro skew 0.777 ns on the estimate). Each channel and edge strip of
       the macro field now has a row of its own for the leaves that stand in it, and the leaves west and east of
       the field have one each.
     - run r35, routed: clk_ro 2.997 to 3.453 ns, skew 0.456 ns at ss on the flow's extraction (run r31: 2.949
       to 4.172 ns, 1.223 ns)
     - changed
   * - R29
     - The floor's spacing is not the tree's. The gain of 0.5 ns uses repeats every 2,170 and 2,410 um, where the
       code repeats every 1,400 um, which gives 0.427 ns per mm on empty met3.
     - medium
     - The section Insertion floor now states that whole stages move the floor by up to 0.2 ns, and the section
       Insertion and skew compares the tree stage's figure with the floor at the wire as routed.
     - reading of the section
     - changed
   * - R30
     - Three balanced levels can leave 0.597 ns of skew before routing (one child 0.17 ns early at each level and
       0.04 ns within a leaf), and the gated leaves are not balanced.
     - high
     - A last pass pads every leaf, gated leaves included, against the domain's latest sink, which bounds the leaf
       inputs to one window of 0.22 ns.
     - tree stage of run r30: clk_sys skew 0.255 ns, clk_ro 0.217 ns on the estimate
     - changed
   * - R31
     - "The latest sink of the domain is never padded" is false: the trial's latest sink had three pads and lay
       0.06 to 0.08 ns after the farthest unpadded sink.
     - medium
     - The sentence was replaced by the overshoot of up to 0.05 ns per level.
     - reading of the section
     - changed
   * - R32
     - flow/closure.tcl stops on the new tree, which has no ``hclk_tree_root`` buffer, and flow/closure6.tcl and
       flow/closure7.tcl name the old tree's cells.
     - medium
     - The closure rounds are no longer part of the flow, which ends at the ECO stage. The tree stage pads the
       scan clock input of the hclk mux until the latest hclk sink is level with the latest clk_sys sink in
       shift (section Pins and controllers).
     - sign-off ``clocks`` on run r35: 27 of 27, scan_clk port skew in shift 0.378 ns
     - changed
   * - R33
     - The section's introduction and flow/cts.tcl still spoke of the default rule, of run r11's wire figures and
       of no trunk rule, and with exactly three starts the code hangs all of them on the mux while the text said
       two.
     - low
     - The introduction gives the present figures, and the text says that the mux takes two starts and a root
       buffer only when there are more than three.
     - reading of the section
     - changed
   * - R34
     - The floor text said that no pin or placement change gains more than 0.2 ns, but the best north pin with the
       east strip reduced gains 0.25 ns.
     - low
     - The text gives that case and its cost.
     - reading of the section
     - changed
   * - T1
     - The trigger word crossed the west half of the middle write channel twice. Synthesis merged the transport
       register's hold into the last gate of the word logic in the west band, so each bit's Q ran back west and
       its D east again, 31 nets that took the channel to 2.38 nets per um of height against about 2.2 tracks
       per um in the tile columns of the met4 straps.
     - high
     - The transport register loads every cycle, zero between triggers, since ``trig_word`` takes it only behind
       ``transport_valid``.
     - global route of run r35: 0 overflow (run r31: 97); design, bench, coverage and mutants on the RTL
     - changed
   * - T2
     - Each macro top edge stood 0.8 um above a multiple of the 6.9 um global-route tile, so the first tile row of
       the channel above held a sliver of the macro and had almost no vertical capacity. All 52 vertical overflow
       of run r31 stood in those rows.
     - medium
     - The top edges stand on a multiple of 6.9 um (section Macro field), and scripts/check_floorplan.tcl holds
       them there.
     - global route of run r35: 0 overflow; detailed route of run r35: 0 violations
     - changed
   * - E1
     - With ``ro_ready`` high the readout left one idle clk_ro cycle after each column's hits and before the
       trailer, since the sequencer only changed state in the cycle in which it saw the column's last hit issued.
       A full event of 41 words took 49 cycles and an empty one 17 cycles for 9 words.
     - moderate
     - The next column header, or after column 7 the trailer, is issued in that cycle with its column number in
       the word pipeline (section Readout sequencer).
     - overrun (armed rate check: 41 words in 41 cycles, 9 in 9; fails on the previous RTL)
     - changed
   * - E2
     - STATUS[0] and STATUS[1] reached ``hrdata`` from reset flags that the pins clear asynchronously, so a read
       whose data phase held a reset pin's fall could see the bit change inside the master's setup window.
     - moderate
     - Both bits are read through two-flop hclk synchronizers (interface specification, Register map).
     - reset_sys and reset_ro (hrdata monitor, reset pin falling 25 ns into a STATUS data phase; fails on the
       previous RTL), resets_min and reset_ahb (edge counts)
     - changed
   * - E3
     - ``make signoff`` discarded the own checks' status, so a layout whose own clock tree check failed passed
       the target on SIGNOFF PASS alone (run r27).
     - moderate
     - The own checks run beside sign-off and the target fails if either fails.
     - ``make signoff`` of run r37, and once more with a stub sign-off that exits 0: exit 2 on the failed own check
     - changed
   * - E4
     - Every sign-off mode holds ``scan_en`` and ``test_mode`` by case analysis at the ports, so no path from
       either pin is timed and their 12 ns budget constrains nothing. The fall of ``scan_en`` must also reach every
       scan enable before the first capture pulse.
     - moderate
     - The flow constraints leave both pins free with their budget, and an own check times them on the final
       layout at ss, tt and ff, with a capture bound on ``scan_en``. The sign-off modes are unchanged.
     - scripts/check_test_pins.tcl on run r37
     - changed
