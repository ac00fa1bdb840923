include = ["signoff/ctu.limits.toml", "signoff/ctu.power.toml"]
design = "design.json"
patience = 4

# the final layout is the ECO stage's; -D final=6_final judges the routed layout before it
[vars]
final = "7_eco"

[files]
synth = "build/ctu/1_synth.v"
odb = "build/ctu/$final.odb"
gds = "build/ctu/$final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the run-time copy of the kit's LEF with a gate area on every input (Makefile, target kit), so that
# the antenna check protects the macro pins as the flow's repair did
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# structure
[[allow]]
what = "constant_output"
names = ["trig_word[3]"]
reason = "bit 3 of the trigger word would flag a saturated window sum; no window can reach 256 hits at 80 bins, so the specification reserves it at 0 (section Data formats)"

[[allow]]
what = "latch"
names = ["u_clocks/u_clkctl_sys/u_scan_ready", "u_clocks/u_clkctl_ro/u_scan_ready"]
reason = "each clock controller's latch, transparent while scan_clk is low, releases the root select to scan_clk only once the functional gate has closed, so that a mode change cuts no pulse (specification, section Clock controllers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the register bank takes a transfer when htrans[1] is high (NONSEQ or SEQ) and treats IDLE and BUSY alike, as the interface specification states for the AHB-Lite slave, so the low bit is not read"

# the committed feed points of the power grid equal the ones the floorplan stage writes
[[rebuilt]]
committed = "signoff/ctu.power.toml"
built = "build/ctu/ctu.power.toml"

# modes
[[mode]]
name = "func"
sdc = ["constraints/ctu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ctu_capture.sdc"]

# the clock controllers keep their functional clocks in shift, where they wait for scan_en to fall
[[timing.clock]]
name = ["clk_sys"]
modes = ["shift"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_ro"]
modes = ["shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

# scan_clk is defined in func too, where it clocks only the clock controllers' scan_clk latches
[[timing.clock]]
name = ["scan_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the macro view limits these inputs to 0.04 ns, below the output slew of any cell, so they are held to the 0.5 ns slew limit of the constraints, which the view also gives the other macro inputs"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow replaces every flop by a scan flop and stitches the chains, and the scan ports stand in the RTL with their outputs tied low"

# resets
[[crossing]]
scheme = "static"
from = ["rst_sys_n", "rst_ro_n"]
to = ["u_clocks/u_clkctl_sys/*", "u_clocks/u_clkctl_ro/*"]
modes = ["func"]
reason = "the clock controllers take the raw reset in functional mode, where test_mode and scan_en are low and every controller register already holds its reset value, so the release changes none of them"

[[crossing]]
scheme = "reset"
from = ["rst_sys_n", "rst_ro_n", "hresetn"]
modes = ["func"]
reason = "reset pins, asserted asynchronously and released through a two-flop reset synchronizer in each domain that they reset"

[[crossing]]
scheme = "other"
from = ["rst_sys_n", "rst_ro_n", "hresetn"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers so that the scan pattern drives the resets, and the test sequence allows no reset edge from the fall of scan_en to the end of the capture step (integration notes, section Scan test), so none comes near a capture pulse"

# clock controllers
[[crossing]]
scheme = "static"
from = ["u_clocks/u_clkctl_*/func_quiet_reg"]
to = ["u_clocks/u_clkctl_*/u_scan_ready"]
modes = ["shift"]
reason = "func_quiet changes only when a controller's gate opens or closes at a mode change, which the test procedure makes with scan_clk held low, and it stays high through shift; in func and capture the latch input is held low by the test pins"

# configuration transfer and status snapshot
[[crossing]]
scheme = "synchroniser"
from = ["u_regs/cfg_req_reg", "u_regs/snapshot_req_reg"]
reason = "configuration and snapshot requests of the four-phase handshakes, hclk to clk_sys"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs/cfg_ack_reg", "u_regs/snapshot_ack_reg"]
reason = "configuration and snapshot acknowledges of the four-phase handshakes, clk_sys to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs/shadow_*"]
reason = "shadow configuration, held by the register bank from the request until the acknowledge is seen and loaded in clk_sys on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs/snapshot_*"]
reason = "counter snapshot, held in clk_sys from its capture until the request drops and copied in hclk on the synchronized acknowledge"

# ring write pointers and accept queue
[[crossing]]
scheme = "synchroniser"
from = ["u_store/g_ring*u_ring/pointer_gray*"]
reason = "ring write pointers in Gray code, clk_sys to clk_ro"

[[crossing]]
scheme = "synchroniser"
from = ["u_store/u_queue/*"]
to = ["u_store/u_queue/u_write_sync/stage1*", "u_store/u_queue/u_read_sync/stage1*"]
reason = "accept queue write and read pointers in Gray code, named by their synchronizers because synthesis renames and merges the Gray registers"

[[crossing]]
scheme = "qualified"
from = ["u_store/u_queue/g_slot*"]
reason = "accept queue records, written in clk_sys and read in clk_ro only once the synchronized write pointer covers them"
