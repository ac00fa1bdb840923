# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![final layout of run r46 (RTL a8b12f3), not signed off: rings in grey, cell areas in green, long met3 and met4 wires in orange and blue](runs/r46_layout.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets, test procedure and the figures of the final layout, and the [design review](doc/design_review.rst)
each finding with the test or run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

No layout is signed off. A layout counts as signed off when `signoff run signoff/ctu.toml` ends SIGNOFF PASS on it
and every own script passes, which `make signoff` now requires of its exit status.

The present RTL (commit a8b12f3) was laid out last in run r46 ([record](runs/r44_r46_clock_layers.rst)), with the
flow of commit 2c58284 from a clean checkout into an empty build folder (the stages up to the GDS built at 236fd1b,
whose inputs to them are the same), then `make signoff THREADS=8`. Its route
lays the clock nets between tree cells on met3 and met4 (flow/clock_layers.tcl), and its ECO stage splits slow tree
nets between their driver and a copy of it. Sign-off ran with run r43's pending list and ends **SIGNOFF OPEN** with 29 checks passed: slack (setup -0.163 ns
at ss on 6 endpoints) and electrical (520 slew pins at ss, 3 at tt) are open under their rows, and LVS, DRC,
antenna, routing, clocks, record and every other check pass. SIGNOFF OPEN is not a sign-off. Of the own scripts, the clock tree check fails at ss on
clk_sys insertion (4.089 ns) and on tree slew at 10 clk_sys pins (0.504 to 0.505 ns, all on one net), and passes at
tt and ff; all others pass. The figures of the table below come from run r46 unless a row names another run.

Run r43 ([record](runs/r38_r43_eco_rounds.rst)), the ECO stage of ae6454e on run r37's routed layout, had tree
slew over 0.5 ns at 31 clk_sys pins (0.618 ns) and 26 clk_ro pins (0.818 ns) at ss and 2 at tt, where run r46 has
10 clk_sys pins at 0.505 ns at ss and none at tt; run r46 keeps what run r43 met (antenna, DRC, LVS, recovery,
removal, hold, capacitance, clk_ro insertion, skew) and ends no worse on setup (-0.163 ns), slew pins and clk_sys
insertion (4.175 to 4.089 ns). Run r37 ([record](runs/r37_readout_status.rst)), the first layout of a8b12f3,
missed recovery, antenna, DRC and capacitance besides.

Run r27 (commit d016530, RTL fe960be) ends SIGNOFF PASS with 30 checks ([record](runs/r26_r27_closure7.rst)), but its
own clock tree check fails (clk_sys insertion 5.099 ns, skew 1.454 ns at ss), so it is not signed off either. Its
RTL also has the readout's idle cycle after each column and the unsynchronized STATUS bits (design review, rows E1
and E2). Its chain of closure rounds is rebuilt from commit d016530.

| target | limit | measured, run r46 |
|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 |
| trigger latency, min and max | at most 19, constant | 18 and 18 |
| readout rate, ro_ready high | one word per clk_ro cycle | 41 words in 41 cycles (full event), 9 in 9 (empty event), bench case overrun |
| bench runs, RTL and gate level | all pass | 18 of 18 items, gate level 24 of 24 |
| mutants, all modules | 26 of 30 | 30 of 30 |
| mutants, control logic | 14 of 20 | 19 of 20 (the survivor cannot be told apart at the ports, review row M2) |
| coverage, lines and branches | 90% | 99.7% and 99.7% |
| clock controller pulses, every mode transition | two full pulses, none under 45% | 50% narrowest, 2 pulses per request, on the RTL, the controller netlist and the final netlist |
| cells | at most 74,000 | 42,895 synthesized; cell area 814,370 um2 |
| die area | at most 5,990,000 um2 | 5,985,053 um2 (core 2765.1 x 2127.0 um, 1.300, 45.98%) |
| global route | no overflow | 0 |
| detailed route, DRC, LVS | clean | clean: DRC and LVS pass and sign-off counts 0 router violations; the ECO stage moves the one cell of an npc.2 spacing (an and2_0 beside an a222oi_1) by a site |
| antenna | clean | clean (run r37: 1 net) |
| setup, hold, removal, recovery in every mode, ss to ff | met | setup -0.163 ns at ss in func and capture on 6 endpoints, 0.440 ns in all (`g_slot[0].upper[0]_reg` to `g_slot[1].overrun[0]_reg`); recovery, removal and hold met; met at tt and ff (run r43: setup -0.163 ns on 5 endpoints; run r37: setup -0.425 ns, recovery -1.275 ns) |
| electrical limits | none over | 520 slew pins at ss, 3 at tt, none at ff (worst 0.903 ns at `wire14990/A`); no capacitance pin (run r43: 575, 5 and 0 slew pins, no capacitance pin; run r37: 765, 51, 5 and 1) |
| clk_sys insertion and skew at ss | 3.5 ns, 0.6 ns | 3.560 to 4.089 ns, skew 0.528 ns; tt 0.344 ns, ff 0.234 ns; tree slew 0.505 ns at 10 pins at ss, met at tt and ff (run r43: 4.175 ns, skew 0.448 ns, 0.618 ns at 31 pins) |
| clk_ro insertion and skew at ss | 3.5 ns, 0.6 ns | 2.908 to 3.429 ns, skew 0.521 ns; tt 0.301 ns, ff 0.204 ns; tree slew met at every corner, 0.483 ns at ss (run r43: 3.475 ns, skew 0.357 ns, 0.818 ns at 26 pins at ss and 0.566 ns at 2 at tt) |
| sign-off `clocks` | pass | pass; scan_clk port skew in shift at ss 0.470 ns on run r43 (not read on run r46) |
| scan_en and test_mode (own check, pins free) | 12 ns in shift; scan_en fall before the first capture pulse | met at ss, tt and ff; run r43's figures: least setup 0.000 ns (scan_en to the controller latches at ss, with time borrowed), least hold +0.150 ns (scan_en at ff); scan_en reaches every scan enable within 6.77 ns of the 26.36 ns capture bound |
| power on the workload, static IR drop | reported; 3% | 122.0 mW; 0.23% |
| hand-off views read back | model within 50 ps of flat | pass at ss, tt and ff (855 port slacks) |
| scan shift, four-state reset, floorplan, pin table | pass | pass |

Closed: specification and review table, reference model, full-size RTL with the controller fix of row D13, the
time counter of fe960be, the trigger transport register of 20ca866 and the readout and STATUS repairs of a8b12f3,
self-checking testbench with twelve runs, mutants, coverage and the pulse simulation over every mode transition,
constraints for func, shift and capture under the locked limits, the fixed outline, the floorplan with the
read-data registers beside the rings, a global route without overflow, clock skew within 0.6 ns on both domains at
every corner, clk_ro insertion within 3.5 ns, the ECO stage with its repair rounds on their own extraction,
antenna rounds and npc joints (clean antenna, recovery and capacitance on runs r43 and r46), clock nets between
tree cells on met3 and met4 and the ECO stage's split tree nets (tree slew met on clk_ro at every corner and on
clk_sys at tt and ff on run r46), the hand-off views with their
readback check, the committed pin table (checked in CI), the test pin check, the area account, the latency tables
and release 1.0.

Open, each with its figure and cause in the [run r46 record](runs/r44_r46_clock_layers.rst) and a row in
[signoff/pending](signoff/pending): `ctu:slack` and `ctu:electrical` for sign-off, `clock_insertion` and
`clock_tree_slew` for the own clock tree check.

- Sign-off slack (setup -0.163 ns at ss on 6 endpoints of the stall queue) and electrical (520 slew pins at ss, 3 at tt) on run
  r46. The ECO stage's repairs time each new net without wire until the next round's extraction, and its three
  rounds leave these.
- Clock trees (own check): clk_sys insertion 4.089 ns at ss (floor 3.54 ns in the specification); tree slew over
  0.5 ns at ss at 10 clk_sys pins, 0.504 to 0.505 ns, the loads and driver of `clk_sys_tree_gated_root_net17869`,
  which the ECO stage's first two rounds left below nets split in the same round and whose third round refused a
  split and a repeater on their guards (the sinks below lie too early for a split and too late for a repeater).
- No release of the present RTL: release 1.0 is run r14's layout of an earlier RTL.

## Release 1.0

Commit ab80731 was checked out clean and built with `make signoff THREADS=8` into an empty build folder. The ECO
stage's netlist failed equivalence for a naming clash, so its fix (commit 74541e3) was applied to the stage's
database as the stage's last edit, and the hand-off views, the own checks, the sign-off run with `--record` and
`signoff run signoff/ctu.toml --release` were run on it at 74541e3 (the release run at c05ca4b, which changes only
the pending list). The release run ends **SIGNOFF FAIL** with 28 checks passed, among them the comparison with the
recorded figures, and antenna, slack and electrical failed, since the release bars allow no open item. Release 1.0
is therefore a hand-off of a layout that is not signed off. Its figures are in its record and in the integration
notes; runs/signoff.csv now holds run r43's, and no layout of the present RTL has been released.

## RTL freeze

The present RTL is that of commit a8b12f3. The freeze of commit fe960be differs from the first freeze (16408fc) in
the clock controller (`rtl/ctu_clock_ctrl.v`), whose root select could cut a functional pulse when test_mode rose with scan_en
already high (design review, row D13; the reason is recorded in [run r11](runs/r11_closure.rst)), and in the time
counter (`rtl/ctu_time.v`), whose structure caused the two setup misses of run r14's sign-off (the reason and the
equivalence proof against the previous freeze, 09298e1, are recorded in [run r15](runs/r15_closure.rst)). Commit
20ca866 changes the trigger word's transport register (`rtl/ctu_trig_out.v`), which now loads every cycle with the
word zeroed between triggers, because its hold sent every word bit across the middle write channel twice and
overflowed the global route (design review, row T1; [record](runs/r32_r36_channel_rows.rst)). The ports see the
same words, and the bench, coverage and mutants pass on it. Commit a8b12f3 changes the readout sequencer
(`rtl/ctu_readout.v`), which left an idle clk_ro cycle after each column, and the register bank
(`rtl/ctu_ahb_bank.v`), whose STATUS[0] and STATUS[1] reached `hrdata` without a synchronizer (design review, rows
E1 and E2; [record](runs/r37_readout_status.rst)). A later RTL change needs a reason from a report, a review or a
failing test, recorded in runs/.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-test, regenerates the bench cases and
compares them with the committed ones, runs `signoff run signoff/ctu.toml --only lock,design,bench,coverage,mutants`,
the clock controller pulse simulation (every mode transition, on the RTL and on the controller synthesized
alone), the four-state reset simulation, the flow through placement with the floorplan check (and its
negative case), the committed pin table against the placed database (and its negative case), the scan shift
simulation of the placed database, and `signoff run --early` on it.

`make` rebuilds every result of the flow from the committed files into `build/` (synthesis, floorplan, placement,
clock tree, global and detailed route, fill, GDS, the ECO stage and the hand-off views), at a pinned thread count
(`THREADS`, default 8). `make signoff` does that, then runs the own checks of the final layout (scan shift,
four-state reset, controller pulses on the RTL, the controller netlist and the final netlist, floorplan targets, pin
table, clock insertion, skew and slew, the test pins, and the readback of the hand-off views against flat timing)
beside `signoff run signoff/ctu.toml`; it runs outside CI. Every own check runs whatever the others give, the own
checks' log is printed after sign-off's, and the target fails if sign-off or any own check fails.
`make check-test-pins` times `scan_en` and `test_mode` on the final layout at ss, tt and ff with the hand-off
parasitics and the flow constraints, which leave both pins free with their 12 ns shift budget against scan_clk,
since every sign-off mode holds them by case analysis and times no path from them. It gives the worst setup and
hold slack from each pin by endpoint kind, lists each endpoint that the pins reach without a timed path with its
reason, and holds the delay from the fall of `scan_en` to every scan enable within the time to the first capture
pulse, derived from the test sequence with the clock arrivals of the same layout. Each session also judges the
input delay raised to 39 ns and the bounds cut to a hundredth, which must be rejected. `make
check-test-pins-estimate` runs it on the tree stage's database with the placement estimate. `signoff run signoff/ctu.toml -D final=6_final`
judges the routed layout before the ECO stage (`FINAL=6_final` for the views and own checks). The ECO stage (`flow/eco.tcl`) repairs in up to three rounds, each timed on the extraction of the round before, repairs tree nets over 0.45 ns and balance pads ahead of late sinks on the routed wire, ends with clean antenna rounds, and moves a cell whose nitride poly cut would leave a notch beside its neighbour (`flow/npc_pairs.py`, from the kit's cell layouts). `make
check-clock-estimate STAGE=cts` (or `grt`) runs the own clock check at every corner and mode on the tree stage's
or the global route's own estimate. `scripts/clock_floor.py` derives the insertion floor of a clock from the
Liberty and from wire figures that `scripts/wire_figures.py` fits to a routed DEF and its extraction, with the
sinks that `scripts/clock_sinks.tcl` lists from a placed database. `scripts/kit_race_test.sh` starts two makes of
the kit at once in a scratch clone and checks the copies. `scripts/route_drc.tcl`
counts the router's own rule violations in a written database. The stages rerun when the content of their inputs changes (a hash
stamp each). `STAMP_ONLY=1` stamps existing results after a change to how the hash is formed. `make place-image` and
`make congestion-image` draw the placement and the global route's overflow. `make layout-picture` draws the final layout at README size. `make compare-slack` sets the
final database's slack under the flow constraints and under each mode's beside a sign-off run's figures, and
`scripts/channel_demand.py` counts the nets that cross each channel of the ring field in a routed DEF.

The project needs these tools on the path: `signoff` (the project's sign-off command), OpenROAD and OpenSTA, Yosys,
Verilator, Icarus Verilog, KLayout, ImageMagick (for the layout pictures) and Python 3, with the sky130A PDK in
`$PDK_ROOT`.

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file, top `ctu` |
| tb/ | top-level testbench and the quiet SRAM simulation model |
| model/ | reference model and the generator of tests/cases |
| tests/ | generated bench cases and the project's own short checks |
| constraints/ | SDC for func, shift, capture and the flow |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | floorplan check and the CI sequence |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and records |
