source /opt/signoff/sdc.tcl

set sys_outside [at_mean_arrival clk_sys]
set ro_outside [at_mean_arrival clk_ro]
set ahb_outside [at_mean_arrival $ahb_clock]

# west hit columns and time mark
set west_inputs [get_ports {hit_data[*] hit_valid[*] time_sync}]
set west_outputs [get_ports {hit_ready[*]}]
set_input_delay {*}$sys_outside -max 5.3 $west_inputs
set_input_delay {*}$sys_outside -min 0.0 $west_inputs
set_output_delay {*}$sys_outside -max 6.0 $west_outputs
set_output_delay {*}$sys_outside -min 0.0 $west_outputs

# east trigger
set trigger_inputs [get_ports trig_accept]
set trigger_outputs [get_ports {trig_word[*] trig_valid}]
set_input_delay {*}$sys_outside -max 6.0 $trigger_inputs
set_input_delay {*}$sys_outside -min 0.0 $trigger_inputs
set_output_delay {*}$sys_outside -max 6.7 $trigger_outputs
set_output_delay {*}$sys_outside -min 0.0 $trigger_outputs

# east readout
set readout_inputs [get_ports ro_ready]
set readout_outputs [get_ports {ro_data[*] ro_valid ro_last}]
set_input_delay {*}$ro_outside -max 7.2 $readout_inputs
set_input_delay {*}$ro_outside -min 0.0 $readout_inputs
set_output_delay {*}$ro_outside -max 7.2 $readout_outputs
set_output_delay {*}$ro_outside -min 0.0 $readout_outputs

# north AHB-Lite
set ahb_inputs [get_ports {hsel haddr[*] hwrite htrans[*] hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$ahb_outside -max 16.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 18.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# reset pins
# The resets are asynchronous to the functional clocks and are released through reset synchronizers, so each
# pin is bounded in delay and has no hold check against them. In capture they reach the flops directly, and the
# test sequence (integration notes, section Scan test) allows no reset edge from the fall of scan_en to the end
# of the capture step, so none comes near a capture pulse. In shift they are timed against scan_clk like every
# port, and the flow keeps that removal check.
set reset_pins [get_ports {rst_sys_n rst_ro_n hresetn}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins -to [get_clocks [list clk_sys clk_ro $ahb_clock]]
