set corner $::env(CHECK_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(CHECK_ODB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ctu_func.sdc

# CHECK_DERATE=none drops the OCV derates, to tell their share from the model's own error
if {[info exists ::env(CHECK_DERATE)] && $::env(CHECK_DERATE) eq "none"} {
  unset_timing_derate
}
suppress_message STA 1010
sta::worst_slack_cmd max
source [file join [file dirname [info script]] port_slack.tcl]

set output [open $::env(CHECK_OUT) w]

# reference arrivals of the port budgets
# An input budget counts from the late (setup) or early (hold) arrival at the register that
# at_mean_arrival chose, and an output budget from the capture clock delay of its path end, so the
# wrapper around the timing model can be given the same external times.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  foreach side {max min} {
    set arrivals [::clock_arrival::edges $vertex rise $side]
    set keys [dict keys $arrivals]
    if {[llength $keys] != 1} {
      error "reference $label of $clock has [llength $keys] arrivals"
    }
    puts $output [format "input_reference\t%s\t%s\t%.6f\t%s" $clock $side [expr {[dict get $arrivals [lindex $keys 0]] * 1e9}] $label]
  }
}
foreach {clock port} {clk_sys trig_valid clk_ro ro_valid hclk hreadyout} {
  foreach side {max min} {
    set end [lindex [sta::find_timing_paths -to [get_ports $port] -path_delay $side] 0]
    if {$end eq ""} {
      error "no $side path ends at $port"
    }
    puts $output [format "output_reference\t%s\t%s\t%.6f\t%s" $clock $side [expr {[$end target_clk_delay] * 1e9}] $port]
  }
}

# worst setup and hold slack of the paths from every input and to every output
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  puts $output [join [list port $port $direction {*}[port_slacks $object $direction]] \t]
}
close $output
puts "wrote the port slacks of $corner to $::env(CHECK_OUT)"
