# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![placed design](runs/r02_place.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets and test procedure, and the [design review](doc/design_review.rst) each finding with the test or
run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The block is **not signed off**. The RTL, the testbench and the flow through placement exist at full size, and the
function checks of sign-off pass. Placed timing misses its mark, but after the clock tree and its repair setup and
hold meet on estimated wires. clk_sys misses its insertion and skew limits by about 30 ps, and global routing
overflows in the west band. Detailed routing, GDS and the full sign-off run in every mode
are not yet run. Figures come from the commits named in the table.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | bench workload, 2bece32 |
| trigger latency, min and max | at most 19, constant | 17 and 17 | bench workload, 2bece32 |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, 2bece32 |
| mutants, all modules | 26 of 30 | 29 of 30 | `signoff --only mutants`, 2bece32 |
| mutants, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants`, 2bece32 |
| coverage, lines and branches | 90% | 99.7% and 99.6% | `signoff --only coverage`, 2bece32 |
| cells | at most 74,000 | 42,105 (with 8 macros) | r01, cd69874 |
| outline | 1.3:1 at 46% | 2761.8 x 2124.3 um core, 1.300, 45.96% | r02, 1e860db |
| clk_sys setup at ss, placed | within 5% of 13.333 ns (-0.67 ns) | -1.48 ns, missed | r02, 1e860db |
| clk_ro setup at ss, placed | within 5% of 16 ns | -0.51 ns | r02, 1e860db |
| setup and hold in three modes, ss and ff | met | not run | |
| clk_sys setup and hold after the clock tree, estimated wires | met | setup +0.020 ns at ss, hold +0.382 ns at ss and +0.104 ns at ff | r05, 1e860db |
| insertion delay, skew on clk_sys | 3.5 ns, 0.6 ns | 3.53 ns, 0.63 ns, missed by 32 and 34 ps | r05, 1e860db |
| insertion delay, skew on clk_ro | 3.5 ns, 0.6 ns | 3.20 ns, 0.48 ns | r05, 1e860db |
| global route | no overflow | 64,052 after one pass, not converged | r05, 1e860db |
| static IR drop | 3% per rail | not run | |
| clock controller pulses | two full pulses, none under 45% | pass | tests/clock_pulses, 3a3c99b |
| four-state reset simulation | no unknown control output | pass | tests/reset_xcheck, 3a3c99b |
| scan shift through all 16 chains | every bit through | pass, 7,547 flops, chains of 363 to 496 | tests/scan_shift on the placed database, e3d10cc |

Closed: specification and review table, reference model, full-size RTL of every unit, self-checking testbench with
twelve runs, mutants and coverage, constraints for func, shift and capture, floorplan, power grid, placement and scan
stitching, and the own checks for the clock controller pulses, the four-state reset and the scan shift.

Open: placed timing (long-wire repeater chains from the electrical repair), the clk_sys tree against its budget, the
west-band congestion, routing, GDS, hand-off views and the whole sign-off run. Every miss is listed with its figure
in [signoff/pending](signoff/pending). The clock tree stage has a recorded run (r05). The scripts for the later stages (route, fill, GDS, ECO, views and
the clock tree check) are in flow/ and scripts/ but have not produced a recorded run. The design is one level, so
flat timing across a hierarchy does not apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-test, regenerates the bench cases and
compares them with the committed ones, runs `signoff run signoff/ctu.toml --only lock,design,bench,coverage,mutants`,
the clock controller and four-state reset simulations, the flow through placement with the floorplan check (and its
negative case), the scan shift simulation of the placed database, and `signoff run --early` on it.

`make` rebuilds every result of the flow from the committed files into `build/` (synthesis, floorplan, placement,
clock tree trial, global route), at a pinned thread count (`THREADS`, default 8).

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
