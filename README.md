# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![design after the clock tree](runs/r07_cts.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets and test procedure, and the [design review](doc/design_review.rst) each finding with the test or
run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The block is **not signed off**. RTL, testbench and flow are at full size and every stage from synthesis to GDS is
scripted. The function checks of sign-off pass, placed timing is within 5% of each period, and the first pass
through routing to GDS is run r07 (see [its record](runs/r07_first_full_pass.rst)). Figures come from the commits named
in the table; the RTL at 16408fc is frozen (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | bench workload, 16408fc |
| trigger latency, min and max | at most 19, constant | 18 and 18 | bench workload, 16408fc |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, 16408fc |
| mutants, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants`, 16408fc |
| mutants, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants`, 16408fc |
| coverage, lines and branches | 90% | 99.7% and 99.6% | `signoff --only coverage`, 16408fc |
| cells | at most 74,000 | 42,606 (with 8 macros) | r07, 16408fc |
| outline | 1.3:1 at 46% | 2765.1 x 2127.0 um core, 1.300, 45.97% | r07, 16408fc |
| clk_sys setup at ss, placed | within 5% of 13.333 ns (-0.67 ns) | met (0.000 ns) | r07, 16408fc |
| clk_ro setup at ss, placed | within 5% of 16 ns (-0.80 ns) | -0.390 ns | r07, 16408fc |
| setup after the clock tree, estimated wires | met | clk_sys +0.084 ns, clk_ro -0.911 ns | r07, 16408fc |
| hold after the clock tree, estimated wires | met | +0.095 ns at ff, +0.361 ns at ss | r07, 16408fc |
| insertion delay, skew on clk_sys (ss, estimated wires) | 3.5 ns, 0.6 ns | 3.81 ns, 0.67 ns, missed | r07, 16408fc |
| insertion delay, skew on clk_ro (ss, estimated wires) | 3.5 ns, 0.6 ns | 3.19 ns, 0.43 ns | r07, 16408fc |
| global route | no overflow | 3,194, most of it over the rings, 10 in the middle write channel | r07, 16408fc |
| setup and hold on global-route parasitics | met | setup clk_ro -2.927 ns, clk_sys -0.030 ns; hold -0.212 ns at ff | r07, 16408fc |
| detailed route | no violation | 2,520 router violations after 8 iterations, 1,139 antenna nets | r07, 16408fc |
| setup and hold, routed, three modes, ss and ff | met | setup -7.770 ns at ss (func), hold -0.592 ns at ss and -0.285 ns at ff | r07 sign-off groups, 16408fc |
| clk_sys, clk_ro insertion and skew, routed (own check, ss) | 3.5 ns, 0.6 ns | 4.90 / 1.52 ns and 4.99 / 1.84 ns, missed | r07, 16408fc |
| gate-level simulation, equivalence, structure, crossings, sdc, constrained, exceptions | pass | pass | r07 sign-off groups, 16408fc |
| power on the workload | reported | 114.4 mW (rings 48.2 mW) | r07 sign-off groups, 16408fc |
| static IR drop | 3% per rail | 0.23% | r07 sign-off groups, 16408fc |
| routing check | clean | fails: 157 shorts between nets, about 2,600 rule markers | r07 sign-off groups, 16408fc |
| DRC, LVS | clean | not finished in run r07 | |
| clock controller pulses | two full pulses, none under 45% | pass | tests/clock_pulses, 3a3c99b |
| four-state reset simulation | no unknown control output | pass | tests/reset_xcheck, 3a3c99b |
| scan shift through all 16 chains | every bit through | pass on the placed (CI) and the routed database | tests/scan_shift, r07 |

Closed: specification and review table, reference model, full-size RTL of every unit, self-checking testbench with
twelve runs, mutants and coverage (both in CI), constraints for func, shift and capture, floorplan, power grid,
routability-driven placement with the repeater-chain replacement, scan stitching, the clock tree stage, and the own
checks for the clock controller pulses, the four-state reset and the scan shift.

Open: the global route leaves overflow, most of it where east-west nets cross the rings, so the detailed route
of the first pass starts dirty and stops after eight repair iterations; antenna repair is not in that pass; clk_ro
misses setup by 7.8 ns on the routed layout (readout paths of the east strip that route around the rings) and
hold by 0.29 ns at ff; the routed clock trees miss insertion, skew and slew limits; 1,139 nets break antenna rules
and 5,545 pins the slew limit; the double-width trunk rule is left off; the ECO round and the hand-off views have no
recorded run; the sign-off of run r07 ran in groups and DRC and LVS
did not finish, so there is no whole sign-off run in every mode yet. Every miss is
listed with its figure in [signoff/pending](signoff/pending), and run r07 says what was run and what was not.
The locked 12 ns budget of the scan ports, which applies in every mode, leaves the clk_sys chains about -0.54 ns
in func and capture (design review, row D14); it is listed and the limit is not edited.

The design is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL is frozen at commit 16408fc. A later RTL change needs a reason from a report, a review or a failing test,
recorded in runs/.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-test, regenerates the bench cases and
compares them with the committed ones, runs `signoff run signoff/ctu.toml --only lock,design,bench,coverage,mutants`,
the clock controller and four-state reset simulations, the flow through placement with the floorplan check (and its
negative case), the scan shift simulation of the placed database, and `signoff run --early` on it.

`make` rebuilds every result of the flow from the committed files into `build/` (synthesis, floorplan, placement,
clock tree, global and detailed route, fill, GDS, ECO round and the hand-off views), at a pinned thread count
(`THREADS`, default 8). `make signoff` does that, runs the own checks of the final layout (scan shift, four-state
reset, controller pulses, clock insertion and skew, floorplan targets) and then `signoff run signoff/ctu.toml`; it
runs outside CI. `signoff run signoff/ctu.toml -D final=6_final` judges the routed layout before the ECO round.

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
