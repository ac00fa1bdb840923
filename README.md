# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![signed-off layout of runs r26 and r27: rings in grey, cell areas in green, long met3 and met4 wires in orange and blue](runs/r26_layout.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets, test procedure and the figures of the final layout, and the [design review](doc/design_review.rst)
each finding with the test or run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The signed-off layout is run r27's: `signoff run signoff/ctu.toml --record` on it ends **SIGNOFF PASS** with 30
checks passed ([record](runs/r26_r27_closure7.rst)), among them slack in every mode and corner, electrical,
clocks, DRC, LVS, antenna, equivalence, gate-level simulation, crossings, placement, routing, power and IR drop.
It was built by the flow of commit d016530 (RTL fe960be): run r16's stages up to the ECO round from a clean
checkout ([record](runs/r16_time_counter.rst)), then three closure rounds, two slew rounds, a clock ECO and a
seventh closure round, each on a copy of the previous build folder (records of runs
[r18](runs/r18_closure_rounds.rst), [r20](runs/r20_sizing_round.rst), [r23](runs/r23_slew_rounds.rst),
[r25](runs/r24_r25_clock_eco.rst) and [r27](runs/r26_r27_closure7.rst)). That chain is rebuilt from commit
d016530. runs/signoff.csv holds run r27's figures, and the table below gives them.

The flow of this commit is being reworked for release 1.1 and has not been signed off. Its tree stage gives each
channel of the macro field its own row and balances the trees on a global route; the global route stage repairs on
its own parasitics and repairs hold once. Run r35 (commit 20ca866, from a clean checkout with `make signoff`) routed
with 0 global-route overflow and 0 router violations, met the skew limit on both domains at ss, tt and ff (0.455 and
0.466 ns at ss) and clk_ro's insertion limit (3.468 ns), and passed sign-off's clocks, DRC, LVS and antenna, but
ended **SIGNOFF FAIL** on slack (setup -2.311 ns) and electrical, since its repairs before routing saw only the
placement estimate. The global route repairs of commit e0c5fd0 took a layout of that tree into the ECO stage at
-0.150 ns instead of -2.142 ns (trial r36, not signed off). Records: [r32 to r36](runs/r32_r36_channel_rows.rst).
The figures of this README's table come from run r27 unless a row names another run.

| target | limit | measured, run r27 |
|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 |
| trigger latency, min and max | at most 19, constant | 18 and 18 (per bench run: run r14's [table](runs/r14_release.rst)) |
| bench runs, RTL and gate level | all pass | 18 of 18 items, gate level 24 of 24 |
| mutants, all modules | 26 of 30 | 30 of 30 |
| mutants, control logic | 14 of 20 | 19 of 20 (the survivor cannot be told apart at the ports, review row M2) |
| coverage, lines and branches | 90% | 99.7% and 99.7% |
| clock controller pulses, every mode transition | two full pulses, none under 45% | 50% narrowest, 2 pulses per request, on the RTL, the controller netlist and the final netlist |
| cells | at most 74,000 | 42,823 synthesized; 66,285 placed, cell area 785,774 um2 |
| die area | at most 5,990,000 um2 | 5,985,053 um2 (core 2765.1 x 2127.0 um, 1.300, 45.96%) |
| global route | no overflow | 104 (run r16's global route stage) |
| detailed route, DRC, LVS | clean | DRC and LVS pass, sign-off counts 0 router violations, and each later round's route ended at 0; `scripts/route_drc.tcl` in a fresh session reads 68 (34 metal spacing, 34 non-sufficient metal overlap), all on li1 between a cell pin and the router's own via pad on the same net, where the pin's rectangles meet; the foundry deck checks the merged shapes and finds none |
| antenna | clean | pass (0 nets) |
| setup, hold, removal, recovery in every mode, ss to ff | met | met in every mode and corner: setup +0.075 ns at ss (func and capture), hold +0.049 ns at ff, removal and recovery met |
| electrical limits | none over | 0 slew pins at ss, tt and ff; capacitance 0 (run r25: 24, 3 and 2 slew pins; run r20: 255, 5 and 0) |
| clk_sys insertion and skew at ss | 3.5 ns, 0.6 ns | 3.645 to 5.099 ns, skew 1.454 ns; clock tree slew at most 0.482 ns. Run r35 (this flow, not signed off): 3.608 to 4.062 ns, skew 0.455 ns; tt 0.292 ns, ff 0.181 ns |
| clk_ro insertion and skew at ss | 3.5 ns, 0.6 ns | 3.404 to 3.834 ns, skew 0.430 ns. Run r35: 3.001 to 3.468 ns, skew 0.466 ns; tt 0.265 ns, ff 0.187 ns |
| sign-off `clocks` | pass | pass; scan_clk port skew in shift at ss 0.784 ns (run r25: 1.012 ns; run r23: 1.2136 ns) |
| power on the workload, static IR drop | reported; 3% | 114.5 mW; 0.23% |
| hand-off views read back | model within 50 ps of flat | LEF and Liberty link; model within 27 ps of flat at ss, 14 ps at tt, 5 ps at ff (run r26's views, the same database) |
| scan shift, four-state reset, floorplan, pin table | pass | pass |

Closed: specification and review table, reference model, full-size RTL with the controller fix of row D13 and the
time counter of fe960be, self-checking testbench with twelve runs, mutants, coverage and the pulse simulation over
every mode transition, constraints for func, shift and capture under the locked limits, the fixed outline, the
floorplan with the read-data registers beside the rings, the ECO round with its antenna rounds, the hand-off views
with their readback check, the committed pin table (checked in CI), the area account, the latency tables,
release 1.0, and run r27's signed-off layout.

Open, each with its figure and cause in [signoff/pending](signoff/pending) where it applies:

- Clock trees (own check): on run r27's layout, insertion over 3.5 ns on both domains (clk_sys 5.099 ns, clk_ro
  3.834 ns at ss) and clk_sys skew over 0.6 ns (1.454 ns). Run r35's layout meets skew on both domains at every
  corner and clk_ro insertion, but clk_sys insertion is 4.062 ns at ss (floor 3.54 ns in the specification) and
  48 tree pins are over the 0.5 ns slew limit (up to 0.611 ns, not yet traced).
- Global route overflow: 0 in runs r35 and r36 (row T1 and T2 of the design review); 104 on run r27's chain.
- Run r35 fails sign-off on slack and electrical. The repairs on the global route (e0c5fd0) have not yet been
  through the ECO stage and sign-off, and no `make signoff` from a clean checkout has yet ended SIGNOFF PASS within
  five hours (run r35: about 6.3 hours with other runs on the machine). No release 1.1.

## Release 1.0

Commit ab80731 was checked out clean and built with `make signoff THREADS=8` into an empty build folder. The ECO
stage's netlist failed equivalence for a naming clash, so its fix (commit 74541e3) was applied to the stage's
database as the stage's last edit, and the hand-off views, the own checks, the sign-off run with `--record` and
`signoff run signoff/ctu.toml --release` were run on it at 74541e3 (the release run at c05ca4b, which changes only
the pending list). The release run ends **SIGNOFF FAIL** with 28 checks passed, among them the comparison with the
recorded figures, and antenna, slack and electrical failed, since the release bars allow no open item. Release 1.0
is therefore a hand-off of a layout that is not signed off. Its figures are in its record and in the integration
notes; runs/signoff.csv now holds run r27's, and no layout of the present RTL has been released.

## RTL freeze

The RTL is frozen at commit fe960be. It differs from the first freeze (16408fc) in the clock controller
(`rtl/ctu_clock_ctrl.v`), whose root select could cut a functional pulse when test_mode rose with scan_en
already high (design review, row D13; the reason is recorded in [run r11](runs/r11_closure.rst)), and in the time
counter (`rtl/ctu_time.v`), whose structure caused the two setup misses of run r14's sign-off (the reason and the
equivalence proof against the previous freeze, 09298e1, are recorded in [run r15](runs/r15_closure.rst)). Commit
20ca866 changes the trigger word's transport register (`rtl/ctu_trig_out.v`), which now loads every cycle with the
word zeroed between triggers, because its hold sent every word bit across the middle write channel twice and
overflowed the global route (design review, row T1; [record](runs/r32_r36_channel_rows.rst)). The ports see the
same words, and the bench, coverage and mutants pass on it. A later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-test, regenerates the bench cases and
compares them with the committed ones, runs `signoff run signoff/ctu.toml --only lock,design,bench,coverage,mutants`,
the clock controller pulse simulation (every mode transition, on the RTL and on the controller synthesized
alone), the four-state reset simulation, the flow through placement with the floorplan check (and its
negative case), the committed pin table against the placed database (and its negative case), the scan shift
simulation of the placed database, and `signoff run --early` on it.

`make` rebuilds every result of the flow from the committed files into `build/` (synthesis, floorplan, placement,
clock tree, global and detailed route, fill, GDS, ECO round and the hand-off views), at a pinned thread count
(`THREADS`, default 8). `make signoff` does that, runs the own checks of the final layout (scan shift, four-state
reset, controller pulses on the RTL, the controller netlist and the final netlist, floorplan targets, pin table, clock insertion, skew and slew, and the readback of the
hand-off views against flat timing) and then `signoff run signoff/ctu.toml`; it runs outside CI. Every own check
runs whatever the others give, and sign-off runs when one of them fails. `signoff run signoff/ctu.toml -D final=6_final`
judges the routed layout before the ECO round (`FINAL=6_final` for the views and own checks). `make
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
