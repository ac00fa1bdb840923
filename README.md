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
through routing is run r07 (see [its record](runs/r07_first_full_pass.rst)). Figures come from the commits named
in the table; the RTL at 16408fc is frozen (below).

STATUS_TABLE

Closed: specification and review table, reference model, full-size RTL of every unit, self-checking testbench with
twelve runs, mutants and coverage (both in CI), constraints for func, shift and capture, floorplan, power grid,
routability-driven placement with the repeater-chain replacement, scan stitching, the clock tree stage, and the own
checks for the clock controller pulses, the four-state reset and the scan shift.

OPEN_TEXT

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
