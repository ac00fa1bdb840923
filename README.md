# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![placement of run r08](runs/r08_place.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets and test procedure, and the [design review](doc/design_review.rst) each finding with the test or
run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The block is **not signed off**. RTL, testbench and flow are at full size and every stage from synthesis to GDS is
scripted. Run r08 (see [its record](runs/r08_fenced_placement.rst)) places the east logic in the east strip by a
placement fence, routes without a router violation and passes DRC and LVS; the whole sign-off run of its routed
layout (`signoff run signoff/ctu.toml -D final=6_final --record`, flow at commit 97011f9, RTL 16408fc) ends
**SIGNOFF FAIL** with 22 checks passed, four open (antenna, slack, clocks, electrical) and five failed only because
their pending rows had nothing left to list (placement, routing, drc, lvs, record; the rows are removed). Figures
come from the runs and commits named in the table; the RTL at 16408fc is frozen (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | r08 sign-off, 16408fc |
| trigger latency, min and max | at most 19, constant | 18 and 18 | r08 sign-off, 16408fc |
| bench runs | all pass | 18 of 18 items | r08 sign-off, 16408fc |
| mutants, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants`, 16408fc |
| mutants, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants`, 16408fc |
| coverage, lines and branches | 90% | 99.7% and 99.6% | `signoff --only coverage`, 16408fc |
| cells | at most 74,000 | 42,598 | r08 sign-off, 16408fc |
| outline | 1.3:1 at 46% | 2765.1 x 2127.0 um core, 1.300, 45.97% | r08, 16408fc |
| clk_sys setup at ss, placed | within 5% of 13.333 ns (-0.67 ns) | -0.054 ns | r08, 0327330 |
| clk_ro setup at ss, placed | within 5% of 16 ns (-0.80 ns) | met | r08, 0327330 |
| setup after the clock tree, estimated wires | met | clk_sys +0.058 ns, clk_ro +1.554 ns | r08, 0327330 |
| hold after the clock tree, estimated wires | met | +0.092 ns at ff | r08, 0327330 |
| insertion delay, skew on clk_sys (ss, estimated wires) | 3.5 ns, 0.6 ns | 3.84 ns, 0.62 ns, missed | r08, 0327330 |
| insertion delay, skew on clk_ro (ss, estimated wires) | 3.5 ns, 0.6 ns | 2.71 ns, 0.55 ns | r08, 0327330 |
| global route | no overflow | 273, all in the two read channels east of the vertical channel | r08, 97011f9 |
| detailed route | no violation | 0 after 12 iterations; 1,246 antenna nets | r08, 97011f9 |
| routing check, DRC, LVS | clean | pass | r08 sign-off, 97011f9 |
| setup, routed, three modes, ss and tt | met | -2.334 ns at ss (time_sync input), -0.516 ns at tt | r08 sign-off, 97011f9 |
| hold, removal and recovery, routed | met | hold -0.264 ns at ss, -0.145 ns at ff; recovery -2.222 ns in capture | r08 sign-off, 97011f9 |
| clock slew at tt, port register skew | 150 ps; 0.5 and 1.2 ns | 395 ps (969 pins); port skew met | r08 sign-off, 97011f9 |
| electrical limits | none over | 5,004 slew pins at ss, 73 capacitance pins | r08 sign-off, 97011f9 |
| antenna | none | 1,246 nets | r08 sign-off, 97011f9 |
| clk_sys, clk_ro insertion and skew, routed (own check, ss) | 3.5 ns, 0.6 ns | 5.48 / 1.67 ns and 3.29 / 0.83 ns, missed | r08, 97011f9 |
| gate-level simulation, equivalence, structure, crossings, sdc, constrained, exceptions | pass | pass | r08 sign-off, 97011f9 |
| power on the workload | reported | 115.2 mW | r08 sign-off, 97011f9 |
| static IR drop | 3% per rail | 0.24% (VDD, 4.3 mV), 0.22% (VSS) | r08 sign-off, 97011f9 |
| clock controller pulses | two full pulses, none under 45% | pass | tests/clock_pulses, 3a3c99b |
| four-state reset simulation | no unknown control output | pass | tests/reset_xcheck, 3a3c99b |
| scan shift through all 16 chains | every bit through | pass on the placed (CI) and the routed database | tests/scan_shift, r08 |
| floorplan targets | aspect, utilization, pins, orientation | pass on the routed database | scripts/check_floorplan.tcl, r08 |

Closed: specification and review table, reference model, full-size RTL of every unit, self-checking testbench with
twelve runs, mutants and coverage (both in CI), constraints for func, shift and capture, floorplan with the
vertical channel kept free, power grid, fenced routability-driven placement with the repeater-chain replacement,
scan stitching, the clock tree stage, global and detailed route, fill and GDS, a whole sign-off run in every mode
(recorded in runs/signoff.csv), hand-off views of the routed layout, and the own checks for the clock controller
pulses, the four-state reset, the scan shift and the floorplan.

Open: setup at ss on the time_sync input, behind a hold delay cell that the global-route stage put there; hold at
the east rings' write data inputs; removal and recovery of the reset synchronizers in shift and capture; slew and
capacitance limits (the rings' read data outputs drive long wires, and 5,004 pins are over the slew limit at ss);
clock slew at tt on the leaves of the ring write data registers; the clock insertion and skew limits of the own
check; 1,246 antenna nets; 273 global-route overflow in the read channels; the double-width trunk rule is left off.
The ECO round (`flow/eco.tcl`) repaired the routed layout of run r08 down to -0.108 ns of setup before its last
hold step, +0.051 ns of hold, no router violation and no antenna net, and then stopped at the placement check
after fill on one tie cell whose padding a new cell took; it wrote no final database, so its result has no
sign-off run yet. Every miss is listed with its figure
in [signoff/pending](signoff/pending), and run r08 says what was run and what was not. The locked 12 ns budget of
the scan ports, which applies in every mode, leaves the clk_sys chains at -0.084 ns in func and capture (design
review, row D14); it is listed and the limit is not edited.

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
Until the ECO round finishes (see Status), `make` and `make signoff` stop at it; `make check-clock-tree FINAL=6_final`
builds the hand-off views of the routed layout and runs the clock tree check on them.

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
