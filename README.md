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

The block is **not signed off**. RTL, testbench and flow are at full size, and every stage from synthesis through
GDS, the ECO round, the hand-off views and sign-off is scripted. Run r10 ([its record](runs/r10_clean_checkout.rst))
ran `make signoff` in a fresh clone (RTL 16408fc, flow at commit 5835b3d), from synthesis to the final layout
`7_eco`. Its routed layout is the same file as run r08's. The ECO round repaired it and ended with no router
violation and two antenna nets. The whole sign-off run on that layout (`signoff run signoff/ctu.toml -j 8 --record`)
ends **SIGNOFF OPEN**. Twenty-five checks pass, including DRC and LVS, and four are open with their figures on the
pending list: antenna, slack, clocks and electrical. Figures come from the runs and commits named in the table. The
RTL at 16408fc is frozen (below).

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput (`bench_hits_per_cycle`) | at least 8 | 8.0 | r10 sign-off, 16408fc |
| trigger latency, min and max | at most 19, constant | 18 and 18 | r10 sign-off, 16408fc |
| bench runs | all pass | 18 of 18 items | r10 sign-off, 16408fc |
| mutants, all modules | 26 of 30 | 29 of 30 | r10 sign-off, 16408fc |
| mutants, control logic | 14 of 20 | 19 of 20 | r10 sign-off, 16408fc |
| coverage, lines and branches | 90% | 99.7% and 99.6% | r10 sign-off, 16408fc |
| cells | at most 74,000 | 42,598 | r10 sign-off, 16408fc |
| outline | 1.3:1 at 46% | 2765.1 x 2127.0 um core, 1.300, 45.97% | r10, 5835b3d |
| clk_sys setup at ss, placed | within 5% of 13.333 ns (-0.67 ns) | -0.054 ns | r08 and r10, 0327330 |
| clk_ro setup at ss, placed | within 5% of 16 ns (-0.80 ns) | met | r08 and r10, 0327330 |
| setup and hold after the clock tree, estimated wires | met | clk_sys +0.058 ns, clk_ro +1.554 ns; hold +0.092 ns at ff | r08 and r10, 0327330 |
| global route | no overflow | 273, all in the two read channels east of the vertical channel | r08 and r10, 97011f9 |
| detailed route and ECO round | no violation, no antenna net | 0 violations; 2 antenna nets | r10 sign-off, 5835b3d |
| routing check, DRC, LVS | clean | pass | r10 sign-off, 5835b3d |
| setup, three modes, ss and tt | met | -1.964 ns at ss, -0.501 ns at tt (scan_in to the chain heads, row D14); output -0.487 ns (scan_out) | r10 sign-off, 5835b3d |
| hold, removal and recovery | met | hold met; removal in shift -0.633 ns (rst_sys_n); recovery in capture -0.223 ns (rst_ro_n) | r10 sign-off, 5835b3d |
| clock slew at tt, port register skew | 150 ps; 0.5 and 1.2 ns | 354 ps (1,024 pins); port skew met | r10 sign-off, 5835b3d |
| electrical limits | none over | 1,361 slew pins and 195 capacitance pins at ss; port buffers pass | r10 sign-off, 5835b3d |
| clk_sys, clk_ro insertion and skew (own check, ss) | 3.5 ns, 0.6 ns | 4.996 / 1.506 ns and 3.207 / 0.808 ns, missed | r10, 5835b3d |
| gate-level simulation, equivalence, structure, crossings, sdc, constrained, exceptions, placement | pass | pass | r10 sign-off, 5835b3d |
| power on the workload | reported | 115.3 mW | r10 sign-off, 5835b3d |
| static IR drop | 3% per rail | 0.23% (VDD, 4.2 mV), 0.22% (VSS) | r10 sign-off, 5835b3d |
| clock controller pulses | two full pulses, none under 45% | pass | tests/clock_pulses, r10 |
| four-state reset simulation | no unknown control output | pass | tests/reset_xcheck, r10 |
| scan shift through all 16 chains | every bit through | pass on the placed (CI) and the final database | tests/scan_shift, r10 |
| floorplan targets | aspect, utilization, pins, orientation | pass on the final database | scripts/check_floorplan.tcl, r10 |

Closed: specification and review table, reference model, full-size RTL of every unit, self-checking testbench with
twelve runs, mutants and coverage (both in CI), constraints for func, shift and capture, floorplan with the
vertical channel kept free, power grid, fenced routability-driven placement with the repeater-chain replacement,
scan stitching, the clock tree stage, global and detailed route, fill, GDS, the ECO round (timing, electrical,
port buffer and antenna repair, with the tie cells' padding kept), hand-off views, a whole sign-off run in every
mode from a fresh clone (recorded in runs/signoff.csv), and the own checks for the clock controller pulses, the
four-state reset, the scan shift and the floorplan.

Open, each with its figure in [signoff/pending](signoff/pending):

- Scan port timing in func and capture. The locked 12 ns budget of the scan ports applies in every mode (design
  review, row D14). The hold delay that shift needs on scan_in leaves the chain heads -1.96 ns short in func, and
  the scan_out port buffers leave -0.49 ns. The limit is listed and not edited.
- Removal of rst_sys_n in shift. The flow constraints give the reset pins no hold check, so no stage repairs it. A
  multi-mode repair was tried (run r10) and is not in the flow.
- Recovery of rst_ro_n in capture (-0.22 ns) and two antenna nets left after the ECO round's three antenna rounds.
- Slew and capacitance. Repeaters that the ECO legalization moved up to 195 um, and the rings' dout1 outputs,
  whose first load stands about 185 um away with no free site nearer.
- Clock slew at tt on the leaves of sparse registers, and the insertion and skew limits of the own check (pin feed
  and controller 1.68 ns of the 1.0 ns budget). Splitting the sparse leaves overflowed global route in the
  south-east ring channel (run r09), which is the floorplan's routing margin. There are 273 global-route overflow
  in the read channels, and the double-width trunk rule is left off.

The design is one level, so flat timing across a hierarchy does not apply.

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
negative case), the scan shift simulation of the placed database, and `signoff run --early` on it.

`make` rebuilds every result of the flow from the committed files into `build/` (synthesis, floorplan, placement,
clock tree, global and detailed route, fill, GDS, ECO round and the hand-off views), at a pinned thread count
(`THREADS`, default 8). `make signoff` does that, runs the own checks of the final layout (scan shift, four-state
reset, controller pulses, clock insertion and skew, floorplan targets) and then `signoff run signoff/ctu.toml`; it
runs outside CI, and goes on to sign-off when an own check fails. `signoff run signoff/ctu.toml -D final=6_final`
judges the routed layout before the ECO round. The stages rerun when the content of their inputs changes (a hash
stamp each). `STAMP_ONLY=1` stamps existing results after a change to how the hash is formed. `make place-image` and
`make congestion-image` draw the placement and the global route's overflow. `make compare-slack` sets the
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
