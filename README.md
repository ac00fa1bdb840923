# Matadi-CTU

Matadi-CTU is the coarse timing unit of a Cherenkov time-of-propagation readout ASIC, implemented in sky130hd as
one flat block (`ctu`). It takes up to eight hits per 75 MHz clk_sys cycle from the waveform-digitizer columns on
its west edge, keeps the last 512 hits of each column in an SRAM ring (eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros), histograms them in 80 bins of one eighth cycle, finds the leading time of each photon cluster and sends a
trigger word east 18 cycles after its time slice. On a trigger accept it reads the matching hits back out of the
rings on the 62.5 MHz link clock. An AHB-Lite slave on the north edge holds the configuration.

![routed layout of run r11 before its ECO round: rings in grey, cell areas in green, long met3 and met4 wires in orange and blue](runs/r11_layout.png)

The [specification](doc/spec.rst) gives the design with its floorplan and clocking, the
[interface specification](doc/interface.rst) every port and register, the [integration notes](doc/integration.rst)
the clocks, resets and test procedure, and the [design review](doc/design_review.rst) each finding with the test or
run that covers it. The [runs](runs/runs.rst) table leads to the run records.

## Status

The block is **not signed off**. RTL, testbench and flow are at full size, and every stage from synthesis through
GDS, the ECO round, the hand-off views and sign-off is scripted.

The last whole sign-off run judged the routed layout of run r11 before its ECO round (`6_final`, RTL 09298e1,
flow at aafde75; [record](runs/r12_closure.rst)). It ends **SIGNOFF OPEN** with antenna, slack and electrical
open and 27 checks passed, among them DRC, LVS, equivalence, gate-level simulation, crossings, placement, routing,
power, IR drop and `clocks`. Its figures are those of runs/signoff.csv, recorded by that run on the tree of commit 56c0baa. The ECO round that repairs the antenna, slew and hold misses
of that layout was stopped after 2 h 37 min in its incremental global route. Run r12 (commit d92079e) took three
flow fixes to global route: the reset bound in the flow counts from the pin (r11: -0.784 ns, now met), clock wires
are estimated at their extracted figures, and the tree has the same depth everywhere. It ended at 52 overflow and
-1.793 ns on `time_sync` and was not routed. The figures below name their run and commit.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | r11 sign-off, 09298e1 |
| trigger latency, min and max | at most 19, constant | 18 and 18 | r11 sign-off, 09298e1 ([table](runs/r10_latency.rst) of r10) |
| bench runs | all pass | 18 of 18 items | r11 sign-off, 09298e1 |
| mutants, all modules | 26 of 30 | 30 of 30 | 09298e1 (CI) |
| mutants, control logic | 14 of 20 | 19 of 20 (the survivor cannot be told apart at the ports, review row M2) | 09298e1 (CI) |
| coverage, lines and branches | 90% | 99.7% and 99.6% | 09298e1 (CI) |
| clock controller pulses, every mode transition | two full pulses, none under 45% | 50% narrowest, 2 pulses per request | tests/clock_pulses, 09298e1 |
| cells | at most 74,000 | 42,693 synthesized | r11 sign-off, 09298e1 |
| die area | at most 5,990,000 um2 | 5,985,053 um2 (core 2765.1 x 2127.0 um, 1.300, 45.98%) | r11, fixed at RTL freeze |
| ring output first load at placement | about 20 um | 17 to 21 um mean, 25.6 um worst (r10: up to 291 um) | r11, aafde75 |
| setup at placement, ss | met | met in every clock group | r11 and r12 |
| clk_sys insertion and skew at ss | 3.5 ns, 0.6 ns | routed 3.553 to 4.702 ns, skew 1.149 ns (r11); 4.060 ns and 0.460 ns at the tree stage, 4.149 ns and 0.831 ns at global route (r12) | own check on r11's routed layout; r12, d92079e |
| clk_ro insertion and skew at ss | 3.5 ns, 0.6 ns | routed 3.314 to 3.792 ns, skew 0.479 ns (r11); 3.550 ns and 0.374 ns at the tree stage (r12) | as above |
| clock pin slew at tt, port registers at the mean | sign-off `clocks` | pass | r11 sign-off (routed, before the ECO round) |
| global route | no overflow | 52 (r12), 61 (r11, fourth try), 273 (r10) | r12, d92079e |
| setup at global route, ss | met | -1.793 ns on clk_sys (time_sync, hold delay cell on the input); reset bound +0.777 ns | r12, d92079e |
| detailed route | no violation | 0 (r11, 52 min, 5.97 m of wire) | r11, aafde75 |
| DRC, LVS | clean | pass | r11 sign-off |
| antenna | clean | 1,130 nets before the ECO round | r11 sign-off |
| setup, hold, removal, recovery in every mode, ss and tt | met | setup -2.002 ns at ss in func and capture (now[0] to gate_enable[4], 24 endpoints); hold -0.090 ns at ss, -0.152 ns at tt, -0.116 ns at ff (4 to 13 endpoints); removal and recovery met | r11 sign-off |
| electrical limits | none over | 5,265 slew pins at ss (worst 2.86 ns), 259 at tt; 5 capacitance pins at ss | r11 sign-off |
| gate-level simulation, equivalence, crossings, placement | pass | pass | r11 sign-off |
| power on the workload, static IR drop | reported; 3% | 113.5 mW; 0.23% and 0.21% | r11 sign-off |
| hand-off views read back | model within 50 ps of flat | LEF and Liberty link; model up to 0.474 ns optimistic | r10 views ([record](runs/r10_views_readback.rst)) |
| four-state reset, scan shift, floorplan | pass | pass | own checks on r10's layout; floorplan check on r11's placement |

Closed: specification and review table, reference model, full-size RTL with the controller fix of row D13,
self-checking testbench with twelve runs, mutants, coverage and the pulse simulation over every mode transition
(all in CI), constraints for func, shift and capture under the current locked limits, the fixed outline, the
floorplan with the read-data registers beside the rings, the tree stage with measured wire figures, hand-off views
with a readback check, the committed pin table (checked in CI), the area account and the latency tables.

Open, each with its figure in [signoff/pending](signoff/pending):

- The ECO round on a routed layout of the current RTL: on r11 it stayed in `global_route -end_incremental` for
  2 h 37 min, where run r10's round had finished in 70 minutes. The round now lets that route end with
  congestion (about ten minutes on r11) and recovers its detailed route from a pin without an access point
  (DRT-1231); in a trial on r11 its detailed route then ended clean, but the first antenna round stopped on
  DRT-0352, since the antenna repair's own incremental route saves guides flagged as congested. Antenna, slew,
  capacitance and hold of the routed layout wait for it.
- Clock trees: clk_sys insertion and skew over their limits after routing. Routed clock wires carry 1.5 to 1.7
  times the capacitance of the old estimate, and trunk and root wires drawn across the macro field are routed
  around it, since the ring abstract blocks met1 to met4.
- Routed signal nets carry about 1.6 times the estimated capacitance, which gives the 5,265 slew pins after
  routing. Estimating them at the extracted figures before routing (run r13) crowded the upper read channel with
  repair repeaters and overflowed global route by 6,027.
- Global route overflow (52 along the north edges of rings 5 and 2) and setup on `time_sync` at global route.
- The Liberty model of the hand-off views is optimistic against flat timing (no on-chip variation in the model).
- Release 1.0: no layout of the current RTL has been through the ECO round, so the release run was not started.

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
reset, controller pulses on the RTL, the controller netlist and the final netlist, floorplan targets, pin table, clock insertion, skew and slew, and the readback of the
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
