# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![final layout of run r10: rings in grey, cell areas in green, long met3 and met4 wires in orange and blue](runs/r10_layout.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets and test procedure, and the [design review](doc/design_review.rst) each finding with the test or
run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The block is **not signed off**. RTL, testbench and flow are at full size, and every stage from synthesis through
GDS, the ECO round, the hand-off views and sign-off is scripted.

The last routed layout and whole sign-off run are those of run r10 ([record](runs/r10_clean_checkout.rst)): `make
signoff` in a fresh clone, RTL 16408fc, flow at 5835b3d, ending **SIGNOFF OPEN** with 25 checks passed and four open
(antenna, slack, clocks, electrical). Since then the locked limits changed (scan port budgets in shift only, a die
area goal), the clock controller was fixed for design review row D13 (RTL 09298e1), and the floorplan, placement
and clock tree were reworked for the misses of r10. Run r11 ([record](runs/r11_closure.rst), fourth try at commit
aafde75) took them through global route, which reached 61 overflow (r10: 273), and detailed route, which ended without a
violation. The ECO round and sign-off of that layout are not run yet. The figures
below name their run and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | r10 sign-off, 16408fc; bench also passes on 09298e1 |
| trigger latency, min and max | at most 19, constant | 18 and 18 | r10 sign-off, 16408fc ([table](runs/r10_latency.rst)) |
| bench runs | all pass | 18 of 18 items | 09298e1 (CI) |
| mutants, all modules | 26 of 30 | 30 of 30 | 09298e1 (CI) |
| mutants, control logic | 14 of 20 | 19 of 20 (the survivor cannot be told apart at the ports, review row M2) | 09298e1 (CI) |
| coverage, lines and branches | 90% | 99.7% and 99.6% | 09298e1 (CI) |
| clock controller pulses, every mode transition | two full pulses, none under 45% | 50% narrowest, 2 pulses per request | tests/clock_pulses, 09298e1 |
| cells | at most 74,000 | 42,701 synthesized | r11, 09298e1 |
| die area | at most 5,990,000 um2 | 5,985,053 um2 (core 2765.1 x 2127.0 um, 1.300, 45.98%) | r11, fixed at RTL freeze |
| ring output first load at placement | about 20 um | 17 to 21 um mean, 25.6 um worst (r10: up to 291 um) | r11, aafde75 |
| setup at placement, ss | met | met in every clock group | r11, aafde75 |
| clk_sys, clk_ro insertion and skew at ss | 3.5 ns, 0.6 ns | tree stage estimates 3.751 / 0.604 ns and 3.201 / 0.259 ns; routed r10: 4.996 / 1.506 and 3.207 / 0.808 | r11 fourth try, aafde75; r10 own check |
| clock pin slew at tt | 150 ps | 0 pins over on tree estimates (r11 second try, timed at tt outside the flow); 1,024 pins, up to 354 ps, routed r10 | r11; r10 sign-off |
| global route | no overflow | 61 (r11, fourth try); 273 (r10) | r11, aafde75; r10 |
| setup at global route, ss | met | -0.272 ns on clk_sys (time_sync); -0.784 ns on the 10 ns reset bound | r11, aafde75 |
| detailed route | no violation | 0 (r11, 52 min, 5.97 m of wire against r10's 6.32 m); 1,130 antenna nets before the ECO round | r11, aafde75 |
| DRC, LVS, antenna | clean | r10: DRC and LVS pass, 2 antenna nets after the ECO round | r10 sign-off, 5835b3d |
| setup, hold, removal, recovery in every mode, ss and tt | met | r10: setup -1.964 ns from the scan budget of every mode (since moved to shift only); removal in shift -0.633 ns; recovery in capture -0.223 ns; hold met | r10 sign-off, 5835b3d |
| electrical limits | none over | r10: 1,361 slew and 195 capacitance pins at ss | r10 sign-off, 5835b3d |
| gate-level simulation, equivalence, crossings, placement, DRC, LVS | pass | pass on r10's layout | r10 sign-off, 5835b3d |
| power on the workload, static IR drop | reported; 3% | 115.3 mW; 0.23% and 0.22% | r10 sign-off, 5835b3d |
| hand-off views read back | model within 50 ps of flat | LEF and Liberty link; model up to 0.474 ns optimistic | r10 views ([record](runs/r10_views_readback.rst)) |
| four-state reset, scan shift, floorplan | pass | pass | own checks on r10's layout; floorplan check on r11's placement |

Closed: specification and review table, reference model, full-size RTL with the controller fix of row D13,
self-checking testbench with twelve runs, mutants, coverage and the pulse simulation over every mode transition
(all in CI), constraints for func, shift and capture under the current locked limits, the fixed outline, the
floorplan with the read-data registers beside the rings, the rebuilt clock tree stage, the ECO round, hand-off views
with a readback check, the committed pin table (checked in CI), the area account and the latency tables.

Open, each with its figure in [signoff/pending](signoff/pending):

- Global route overflow on the new floorplan: 61 in run r11's fourth try, along two macro edges. The five channels
  compete for the 460.9 um that the frozen outline leaves beside the rings, and the first three tries moved the
  overflow to whichever channel had lost height.
- Setup at global route: the 10 ns bound of the reset pins (-0.784 ns, rst_sys_n into the clk_ro side of ring 0)
  and the time_sync input (-0.272 ns), both left to the ECO round.
- Everything after detailed route for the current RTL and floorplan: fill, GDS, the ECO round (1,130 antenna nets
  to repair), equivalence, gate-level simulation, timing in every mode, clocks, electrical limits, DRC and LVS, the
  own checks of the final layout and the release. The last sign-off figures are run r10's.
- clk_sys insertion 0.25 ns over 3.5 ns and skew 0.004 ns over 0.6 ns already on the tree stage's estimates (run
  r11, fourth try), with no allowance for routing (design review, rows R16 to R18).
- The Liberty model of the hand-off views is optimistic against flat timing (no on-chip variation in the model).

## RTL freeze

The RTL is frozen at commit 09298e1. It differs from the first freeze (16408fc) only in the clock controller
(`rtl/ctu_clock_ctrl.v`), whose root select could cut a functional pulse when test_mode rose with scan_en
already high (design review, row D13; the reason is recorded in [run r11](runs/r11_closure.rst)). A later RTL
change needs a reason from a report, a review or a failing test, recorded in runs/.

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
reset, controller pulses, floorplan targets, pin table, clock insertion, skew and slew, and the readback of the
hand-off views against flat timing) and then `signoff run signoff/ctu.toml`; it runs outside CI. Every own check
runs whatever the others give, and sign-off runs when one of them fails. `signoff run signoff/ctu.toml -D final=6_final`
judges the routed layout before the ECO round. The stages rerun when the content of their inputs changes (a hash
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
