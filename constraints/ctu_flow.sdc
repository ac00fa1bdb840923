set constraints [file dirname [file normalize [info script]]]

source [file join $constraints ctu_clocks.sdc]
source [file join $constraints ctu_scan_clock.sdc]

# test_mode and scan_en are left free here, so scan_clk reaches every flop beside its functional clock and the
# shift paths are repaired for hold too (the sign-off modes fix both pins by case analysis)
# scan_clk and the functional clocks share the domain roots behind the test muxes and never clock a flop together
set_clock_groups -logically_exclusive -group scan_clk -group {clk_sys clk_ro hclk}

source [file join $constraints ctu_environment.sdc]

set ahb_clock hclk
source [file join $constraints ctu_interfaces.sdc]

# scan ports and test pins
set shift_outside [at_mean_arrival scan_clk]
set test_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$shift_outside -max 12.0 $test_inputs
set_input_delay {*}$shift_outside -min 0.0 $test_inputs
set_output_delay {*}$shift_outside -max 12.0 [get_ports {scan_out[*]}]
set_output_delay {*}$shift_outside -min 0.0 [get_ports {scan_out[*]}]

# reset pins
# The 10 ns bound of the reset pins counts from the pin's own edge, as in func and capture where the pins
# carry no clock, so their late arrival is taken against a virtual clock with no latency. Their early
# arrival stays on scan_clk at the mean arrival, for the removal check of shift, where the pins act on the
# flops in step with scan_clk. OpenSTA keeps one reference pin for both arrivals of one clock, hence the
# two clocks. The recovery check of shift, with 12 ns of a 40 ns period, does not bind.
create_clock -name reset_edge -period 40.0
set reset_pins [get_ports {rst_sys_n rst_ro_n hresetn}]
set_input_delay -clock reset_edge -max 0.0 $reset_pins
set_input_delay {*}$shift_outside -min 0.0 -add_delay $reset_pins

source [file join $constraints ctu_crossings.sdc]
