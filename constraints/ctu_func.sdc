set constraints [file dirname [file normalize [info script]]]

source [file join $constraints ctu_clocks.sdc]
# scan_clk clocks only the controllers' scan_clk latches here, since test_mode low keeps it off every root
source [file join $constraints ctu_scan_clock.sdc]

# functional mode
# test_mode low puts every domain root on its own clock and the reset synchronizers in the reset paths
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop take its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ctu_environment.sdc]

set ahb_clock hclk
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
