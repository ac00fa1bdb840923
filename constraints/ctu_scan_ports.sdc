# scan chain ports outside shift
# each chain is stitched after placement inside one clock domain, so its input and output take the clock that
# reaches its own head or tail register (clk_sys until the chains exist)
proc register_clock {register fallback} {
  if {$register eq ""} {
    return $fallback
  }
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} {
    return $fallback
  }
  set net [get_nets -of_objects $clock_pin]
  set sources [get_ports -quiet -of_objects $net]
  if {![llength $sources]} {
    set sources [get_fanin -to [get_pins -of_objects $net -filter "direction == output"] -flat -startpoints_only]
  }
  foreach source $sources {
    set name [get_full_name $source]
    if {[llength [get_clocks -quiet $name]]} {
      return $name
    }
  }
  return $fallback
}

set chain_outside [dict create]

foreach port [get_ports {scan_in[*]}] {
  set head [lindex [get_fanout -from $port -flat -endpoints_only -only_cells] 0]
  set clock [register_clock $head clk_sys]
  if {![dict exists $chain_outside $clock]} {
    dict set chain_outside $clock [at_mean_arrival $clock]
  }
  set_input_delay {*}[dict get $chain_outside $clock] -max 12.0 $port
  set_input_delay {*}[dict get $chain_outside $clock] -min 0.0 $port
}

foreach port [get_ports {scan_out[*]}] {
  set tail [lindex [get_fanin -to $port -flat -startpoints_only -only_cells] 0]
  set clock [register_clock $tail clk_sys]
  if {![dict exists $chain_outside $clock]} {
    dict set chain_outside $clock [at_mean_arrival $clock]
  }
  set_output_delay {*}[dict get $chain_outside $clock] -max 12.0 $port
  set_output_delay {*}[dict get $chain_outside $clock] -min 0.0 $port
}
