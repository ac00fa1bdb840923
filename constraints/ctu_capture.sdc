set constraints [file dirname [file normalize [info script]]]

source [file join $constraints ctu_clocks.sdc]
source [file join $constraints ctu_scan_clock.sdc]

# at-speed capture
# test_mode high sends scan_clk to the hclk root and bypasses the reset synchronizers, while the clk_sys and clk_ro
# roots stay on their controllers, which give two functional pulses per capture request
set_case_analysis 1 [get_ports test_mode]
# scan_en low selects the gated functional clock at both controller muxes and the functional input of every scan flop
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ctu_environment.sdc]

# the register bank runs on scan_clk here, so its bus is timed against that clock
set ahb_clock scan_clk
source [file join $constraints ctu_interfaces.sdc]

# scan ports
# Outside shift the scan ports are static test pins. scan_en is held low, so every scan flop takes its
# functional input and scan_in reaches no flop, and scan_out carries a chain tail that nothing samples. The
# ports keep the delay of their chain's clock, so that every port and chain end is constrained inside one
# clock, and the false paths take them out of timing.
source [file join $constraints ctu_scan_ports.sdc]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

source [file join $constraints ctu_crossings.sdc]
