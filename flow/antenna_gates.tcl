# A buf_16 before each gate that still breaks an antenna rule after the antenna rounds, so that the long wire
# ends on a gate of 1.485 um2 (a mux4 data input has 0.159 um2), for the second closure round
# (flow/closure2.tcl). The gates come from check_antennas' report; returns the number of buffers.
proc antenna_gate_buffers {block antenna_report name_prefix} {
  set handle [open $antenna_report]
  set pins {}
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [string match *VIOLATED* $line]} { dict set pins $pin 1 }
  }
  close $handle
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [dict keys $pins] {
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$sta_pin eq ""} { error "antenna gate $pin not found" }
    set location [lmap v [[[sta::sta_to_db_pin $sta_pin] getInst] getLocation] {expr {$v / double($dbu)}}]
    insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin -buffer_cell sky130_fd_sc_hd__buf_16 \
      -buffer_name ${name_prefix}_$index -net_name ${name_prefix}_net_$index -location $location
    puts $::report "antenna gate buffer ${name_prefix}_$index before $pin"
    incr index
  }
  return $index
}
