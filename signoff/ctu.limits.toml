# coarse timing unit, one level, as specified
kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each ring at 6 mW: its typical liberty gives 3.8 mW with both clocks at full rate
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.2

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 10.0

# clocks
[[timing.clock]]
name = ["clk_sys"]
modes = ["func", "capture"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["clk_ro"]
modes = ["func", "capture"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# west hit ports and the time mark
[[timing.port]]
name = ["hit_data*", "hit_valid*", "time_sync"]
modes = ["func", "capture"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["hit_ready*"]
modes = ["func", "capture"]
output_ns = [0.0, 6.0]

# east trigger
[[timing.port]]
name = ["trig_accept"]
modes = ["func", "capture"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["trig_word*", "trig_valid"]
modes = ["func", "capture"]
output_ns = [0.0, 6.7]

# east readout
[[timing.port]]
name = ["ro_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 7.2]

[[timing.port]]
name = ["ro_data*", "ro_valid", "ro_last"]
modes = ["func", "capture"]
output_ns = [0.0, 7.2]

# north AHB-Lite
[[timing.port]]
name = ["hsel", "haddr*", "hwrite", "htrans*", "hsize*", "hready", "hwdata*"]
modes = ["func", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func", "capture"]
output_ns = [0.0, 18.0]

# scan ports, in shift against scan_clk; in func and capture they are static test pins
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# every port in shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# throughput and trigger latency from the workload
[[goal]]
figure = "bench_hits_per_cycle"
min = 8.0

[[goal]]
figure = "bench_trigger_latency_max"
max = 19

[[goal]]
figure = "trigger_latency_spread"
value = "bench_trigger_latency_max - bench_trigger_latency_min"
max = 0

# outline fixed at RTL freeze: 1.3:1 at 46% of the synthesized cell and macro area
[[goal]]
figure = "die_area_um2"
max = 5990000
