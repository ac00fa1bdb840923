# Long-wire repeater chains
# repair_design buffers a long wire with a string of its weakest allowed buffer, one every 30 to 80 um
# (runs r02, r06: up to 90 clkbuf_2 and 10 ns on one net). Each chain of six or more single-load
# repeaters is taken out again, and the loads at its end are driven through buf_8 repeaters, one beside
# the driver and one every 400 um on the straight line to the centroid of those loads. The driver's
# other loads stay where they were. The later timing repair sizes the new repeaters.
proc replace_repeater_chains {{min_chain 6} {spacing_um 400.0} {buffer sky130_fd_sc_hd__buf_8}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match wire* [$inst getName]]} { set is_repeater([$inst getName]) 1 }
  }
  # a chain starts at a repeater whose input is not driven by a repeater
  set chains {}
  foreach name [array names is_repeater] {
    set inst [$block findInst $name]
    set input_net [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [info exists is_repeater([[$iterm getInst] getName])]} { set head 0 }
    }
    if {!$head} continue
    set chain [list $name]
    while 1 {
      set out [[[$block findInst [lindex $chain end]] findITerm X] getNet]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1 || [llength [$out getBTerms]]} break
      set next [[lindex $loads 0] getInst]
      if {![info exists is_repeater([$next getName])]} break
      lappend chain [$next getName]
    }
    if {[llength $chain] >= $min_chain} { lappend chains [list $input_net $chain] }
  }
  set replaced 0
  set inserted 0
  foreach item $chains {
    lassign $item input_net chain
    set source {}
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} { set source [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    if {$source eq ""} continue
    # the loads at the end of the chain, by name, since removing the chain deletes their net
    set end_net [[[$block findInst [lindex $chain end]] findITerm X] getNet]
    set end_loads {}
    foreach iterm [$end_net getITerms] {
      if {[$iterm isInputSignal]} { lappend end_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    remove_buffers {*}$chain
    set driver_inst [$block findInst [lindex $source 0]]
    lassign [$driver_inst getLocation] from_x from_y
    set sum_x 0.0
    set sum_y 0.0
    set load_pins {}
    foreach load $end_loads {
      lassign $load inst_name pin_name
      lassign [[$block findInst $inst_name] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend load_pins [get_pins $inst_name/$pin_name]
    }
    set to_x [expr {$sum_x / [llength $end_loads]}]
    set to_y [expr {$sum_y / [llength $end_loads]}]
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set hops [expr {max(1, int(ceil($length / $spacing_um)))}]
    incr replaced
    # repeaters from the load end back to the driver, each taking the loads of the one before
    for {set hop [expr {$hops - 1}]} {$hop >= 0} {incr hop -1} {
      set x [expr {($from_x + ($to_x - $from_x) * $hop / double($hops)) / $dbu}]
      set y [expr {($from_y + ($to_y - $from_y) * $hop / double($hops)) / $dbu}]
      set current [get_nets -of_objects [lindex $load_pins 0]]
      insert_buffer -net $current -load_pins $load_pins -buffer_cell $buffer -location [list $x $y] \
        -buffer_name repeater -net_name repeater_net
      set new_net [get_nets -of_objects [lindex $load_pins 0]]
      set new_driver [lindex [get_pins -of_objects $new_net -filter "direction == output"] 0]
      set load_pins [list [get_pins [get_name [get_cells -of_objects $new_driver]]/A]]
      incr inserted
    }
  }
  puts "repeater chains: $replaced replaced by $inserted repeaters of $buffer"
}
