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

# reset pins in shift, where they act on the flops in step with scan_clk and are removal-checked
# The late arrival stays at 0, since the 10 ns bound of the reset pins counts from it and is tighter than the
# shift budget.
set_input_delay {*}$shift_outside -max 0.0 [get_ports {rst_sys_n rst_ro_n hresetn}]
set_input_delay {*}$shift_outside -min 0.0 [get_ports {rst_sys_n rst_ro_n hresetn}]

source [file join $constraints ctu_crossings.sdc]
