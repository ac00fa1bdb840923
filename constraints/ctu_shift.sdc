set constraints [file dirname [file normalize [info script]]]

source [file join $constraints ctu_clocks.sdc]
source [file join $constraints ctu_scan_clock.sdc]

# scan shift
# test_mode high sends scan_clk to the hclk root and bypasses the reset synchronizers, so the reset pins act on
# the flops directly and in step with scan_clk
set_case_analysis 1 [get_ports test_mode]
# scan_en high sends scan_clk to the clk_sys and clk_ro roots and makes every scan flop take its scan input
set_case_analysis 1 [get_ports scan_en]
# The root select also waits for each controller's scan_clk latch, which goes high within a few functional cycles
# of entering shift, once the functional gate has closed, and stays high through shift. It is held at 1 here,
# since case analysis does not pass through the latch.
set_case_analysis 1 [get_pins {u_clocks/u_clkctl_sys/u_scan_ready/Q u_clocks/u_clkctl_ro/u_scan_ready/Q}]

source [file join $constraints ctu_environment.sdc]

source /opt/signoff/sdc.tcl

# clock controller latches
# Each controller's func_quiet flop, on the raw functional clock, feeds the scan_clk latch that releases the root
# select. It changes only at a mode change, made with scan_clk held low, and stays high through shift, so the
# path is bounded in delay and has no hold check.
set ready [get_cells {u_clocks/u_clkctl_sys/u_scan_ready u_clocks/u_clkctl_ro/u_scan_ready}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {clk_sys clk_ro}] -to $ready
set_false_path -hold -from [get_clocks {clk_sys clk_ro}] -to $ready

# every port against scan_clk
set shift_outside [at_mean_arrival scan_clk]
set_input_delay {*}$shift_outside -max 12.0 [all_inputs -no_clocks]
set_input_delay {*}$shift_outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$shift_outside -max 12.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]
