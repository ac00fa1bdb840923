# Slew rounds, on a routed database and the flow's own extraction of it: the nets over the slew limit, each
# mended by its driver's kind, then setup by sizing alone and hold. The stages closure4 (on the third closure
# round's 10_closure, writing 11_closure) and closure5 (on 11_closure, writing 12_closure) run this script; the
# second round sees the first one's new nets with their routed wires, which the first round can only time
# without wire. Environment: ROUND (the stage's name), ROUND_IN and ROUND_OUT (database names in the results
# folder), ROUND_SPEF_SLOW and ROUND_SPEF_FAST (the flow's extraction of ROUND_IN).
#
# Sign-off of the third closure round's layout (run r20) left 255 pins over the 0.5 ns slew limit at ss, on
# 101 nets that the earlier rounds' repairs cannot mend: they time new buffers without wire and size cells that
# have no larger size. By driver, on the flow's extraction at ss, which counted the same 255 pins:
#   - 33 nets of a222oi_1, the only size of that cell, whose output reaches 0.5 ns at about 4.9 fF at ss (its
#     Liberty) and drives 4.7 to 5.9 fF, mostly one buffer or and3 input and a few um of wire;
#   - 14 clock root and trunk nets, clkbuf_16 on 1.3 to 1.75 mm of wire (250 to 500 fF), up to 0.83 ns;
#   - about 20 buffer nets: buf_8 route repeaters on 800 to 1,250 um across the rings, where no repeater can
#     stand, and buf_4 and clkbuf_4 on the ring write-data wires;
#   - about 35 nets of gates at their largest size (nor3_4, nor4_4, a22oi_4, ...) on 15 to 45 fF.
# Each round counts against a limit of 0.48 ns, since the changed nets are timed without their new wires. A
# limit of 0.45 ns took in 727 a222oi_1 nets and 5,293 nets to route again, and its route needed antenna rounds
# on 86 nets (run r21, stopped); see the run records of runs r21 and r22. The round
#   1. puts clkbuf_16 repeaters along the routed wires of the clock nets over the limit, one per 700 um of
#      wire (flow/route_buffers.py), where a repeater can stand away from the driver: a net whose wire crosses
#      the rings has no row under it, and the planner then puts its repeater at the driver, which only adds a
#      stage (run r22);
#   2. makes each buffer that drives a net over the limit a buf_16 where the net holds more than 60 fF and a
#      buf_8 below; repeaters along such a net would stand in series on its path (in run r22 two of them on the
#      rst_ro_n recovery path took setup to -0.234 ns);
#   3. puts a buffer at the output of each other driver (a gate at its largest size, a register, a delay cell),
#      buf_6 below 50 fF, buf_12 below 100 fF and buf_16 above, where the driver's pin has 0.3 ns of setup slack
#      or more; the others are listed;
#   4. then, with the changed loads in force, splits each a222oi_1 over the limit into an a221oi_2 (0.31 ns at
#      5 fF) and an and2_1 that takes the input pair with the most setup slack onto its C1 input; nets that the
#      new loads took over the limit get steps 2 and 3 once more;
#   5. repairs setup by sizing alone with a margin of 0.05 ns, and hold, legalizes the new and changed cells
#      with every other cell locked, routes again the nets whose pins changed or moved, runs the antenna rounds
#      of the ECO stage, fills the rows and joins the supplies.
source flow/corners.tcl
source flow/eco_steps.tcl
set round $::env(ROUND)
open_database $results/$::env(ROUND_IN).odb 1
read_spef -corner ss_100C_1v60 $::env(ROUND_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(ROUND_SPEF_FAST)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/$round.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/${round}_drc.rpt
set route_log $results/logs/${round}_detailed_route.log

# pins over the slew limit in force. The ring pins whose Liberty sets its own limit (0.04 ns on the address
# and control inputs) are left out, as sign-off leaves them: the first call, under the design's own limit,
# lists them (liberty_limited); the write-data inputs, which have no limit of their own, count.
set liberty_limited [dict create]
proc slew_violators {file} {
  report_check_types -max_slew -violators -digits 4 > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> name limit]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      if {[get_ports -quiet $name] eq ""} { error "slew violation on $name: neither a cell pin nor a port" }
      puts $::report "left: port $name over the limit"
      continue
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      if {$limit < $::slew_limit} { dict set ::liberty_limited $name 1 }
      if {[dict exists $::liberty_limited $name]} continue
    }
    lappend pins $pin
  }
  close $handle
  return $pins
}
proc status {label} {
  puts $::report [format "%s: setup %.3f ns, hold %.3f ns, %d cell pins over the slew limit of %.2f ns, %d capacitance violations" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [llength [slew_violators $::results/reports/${::round}_status.txt]] $::slew_limit [sta::max_capacitance_violation_count]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no cell driver"
}
proc load_of {driver} {
  expr {[[get_nets -of_objects [sta_pin_of $driver]] capacitance [sta::cmd_scene] max] * 1e15}
}
proc slack_of {iterm} {
  get_property [sta_pin_of $iterm] slack_max
}
# the STA pin of a database pin
proc sta_pin_of {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "no STA pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

set slew_limit 0.5
status "before, on the extraction of $::env(ROUND_IN)"
set slew_limit 0.48
set_max_transition $slew_limit [current_design]
status "before, on the extraction of $::env(ROUND_IN)"

set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
record_state $block
global_route -start_incremental -allow_congestion

# the violating nets by kind; nets already changed in this round are left to the next round
set changed [dict create]
proc violating_nets {file} {
  set nets [dict create clock {} split {} signal {}]
  set seen [dict create]
  foreach pin [slew_violators $file] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $seen [$net getName]] || [dict exists $::changed [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [driver_of $net]
    if {[[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__a222oi_1"} {
      dict lappend nets split $net
    } elseif {[$net getSigType] eq "CLOCK" || [string match clk_*_tree_* [$net getName]]} {
      dict lappend nets clock $net
    } else {
      dict lappend nets signal $net
    }
  }
  return $nets
}
set nets [violating_nets $results/reports/${round}_violators_before.txt]
puts $report "over the limit: [llength [dict get $nets split]] a222oi_1 nets, [llength [dict get $nets clock]] clock nets, [llength [dict get $nets signal]] other nets"

# 1. clock nets: clkbuf_16 along the routed wires, where the planner finds room away from the driver
proc clock_repeaters {nets} {
  set prefix $::results/reports/${::round}_clock_repeaters
  set handle [open ${prefix}_nets.txt w]
  foreach net $nets {
    set driver [driver_of $net]
    set box [$driver getBBox]
    set line "[$net getName] [[$driver getInst] getName]/[[$driver getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[[$driver getInst] getMaster] getName]"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      append line " [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    puts $handle $line
  }
  close $handle
  set handle [open ${prefix}_areas.txt w]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    puts $handle "ROW [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    puts $handle "MACRO [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $handle
  puts $::report [exec python3 flow/route_buffers.py $::results/$::env(ROUND_IN).def ${prefix}_nets.txt ${prefix}_areas.txt \
    700 700 ${prefix}_plan.txt]
  set handle [open ${prefix}_plan.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set index 0
  foreach line $lines {
    if {$line eq ""} continue
    set sinks [lassign [split $line " "] net_name x y]
    set pins {}
    foreach sink $sinks {
      regexp {^(.*)/([^/]+)$} $sink -> inst_name term
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} { error "planned sink $sink: no such cell" }
      lappend pins [sta_pin_of [$inst findITerm $term]]
    }
    set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    lassign [[driver_of $net] getAvgXY] ok driver_x driver_y
    set distance [expr {abs($x - $driver_x / double($::dbu)) + abs($y - $driver_y / double($::dbu))}]
    if {$distance < 30} {
      puts $::report "clock repeater on $net_name at ([format %.1f $x], [format %.1f $y]) um not placed: [format %.1f $distance] um from the driver, no row along the wire"
      continue
    }
    set net_args {}
    if {[llength $pins] > 1} { set net_args [list -net [get_nets -of_objects [lindex $pins 0]]] }
    insert_buffer {*}$net_args -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -buffer_name ${::round}_clock_repeater_$index -net_name ${::round}_clock_repeater_net_$index -location [list $x $y]
    dict set ::changed $net_name 1
    dict set ::changed [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName] 1
    puts $::report "clock repeater ${::round}_clock_repeater_$index on $net_name at ([format %.1f $x], [format %.1f $y]) um, [llength $pins] loads"
    incr index
  }
}
if {[llength [dict get $nets clock]]} { clock_repeaters [dict get $nets clock] }

# 2. and 3. signal nets: buffers take the size for the load, other drivers get a buffer at their output
set buffer_index 0
proc mend_signal_net {net} {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set load [load_of $driver]
  set name [$net getName]
  dict set ::changed $name 1
  if {[regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
    set new [expr {$load > 60 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
    set size_old [lindex [regexp -inline {_([0-9]+)$} $master] 1]
    set size_new [lindex [regexp -inline {_([0-9]+)$} $new] 1]
    if {$size_new > $size_old} {
      replace_cell [$inst getName] $new
      puts $::report "resized driver [$inst getName] of $name ([format %.1f $load] fF): $master -> $new"
    } else {
      puts $::report "left: $name, driven by [$inst getName] ($master, [format %.1f $load] fF), no larger buffer"
    }
    return
  }
  set slack [slack_of $driver]
  if {$slack < 0.3} {
    puts $::report "left: $name, driven by [$inst getName] ($master, [format %.1f $load] fF), setup slack [format %.3f $slack] ns"
    return
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [sta_pin_of $iterm] }
  }
  set cell [expr {$load > 100 ? "sky130_fd_sc_hd__buf_16" : $load > 50 ? "sky130_fd_sc_hd__buf_12" : "sky130_fd_sc_hd__buf_6"}]
  set net_args {}
  if {[llength $pins] > 1} { set net_args [list -net [get_nets -of_objects [lindex $pins 0]]] }
  set location [lmap v [$inst getLocation] {expr {$v / double($::dbu)}}]
  insert_buffer {*}$net_args -load_pins $pins -buffer_cell $cell \
    -buffer_name ${::round}_slew_buffer_$::buffer_index -net_name ${::round}_slew_buffer_net_$::buffer_index -location $location
  puts $::report "buffer $cell after [$inst getName] ($master) on $name ([format %.1f $load] fF, [llength $pins] loads, slack [format %.3f $slack] ns)"
  incr ::buffer_index
}
foreach net [dict get $nets signal] { mend_signal_net $net }

# 4. a222oi_1: Y = !(A1 A2 + B1 B2 + C1 C2) becomes an a221oi_2 on the two pairs with the least slack and an
# and2_1 on the third, whose output is the a221oi_2's C1
proc pair_slack {inst pair} {
  set slack 1e30
  foreach index {1 2} {
    set slack [expr {min($slack, [slack_of [$inst findITerm $pair$index]])}]
  }
  return $slack
}
set split_index 0
proc split_a222oi {net} {
  set inst [[driver_of $net] getInst]
  set name [$inst getName]
  set pairs [lsort -real -index 1 [lmap pair {A B C} {list $pair [pair_slack $inst $pair]}]]
  lassign [lmap entry $pairs {lindex $entry 0}] first second third
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  set index $::split_index
  incr ::split_index
  set gate [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__a221oi_2] ${::round}_split_gate_$index]
  set and [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__and2_1] ${::round}_split_and_$index]
  set mid [odb::dbNet_create $::block ${::round}_split_net_$index]
  [$gate findITerm A1] connect [dict get $nets ${first}1]
  [$gate findITerm A2] connect [dict get $nets ${first}2]
  [$gate findITerm B1] connect [dict get $nets ${second}1]
  [$gate findITerm B2] connect [dict get $nets ${second}2]
  [$gate findITerm C1] connect $mid
  [$gate findITerm Y] connect [dict get $nets Y]
  [$and findITerm A] connect [dict get $nets ${third}1]
  [$and findITerm B] connect [dict get $nets ${third}2]
  [$and findITerm X] connect $mid
  foreach cell [list $gate $and] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  dict set ::changed [[dict get $nets Y] getName] 1
  puts $::report "split $name on [[dict get $nets Y] getName]: a221oi_2 ${::round}_split_gate_$index on pairs $first and $second, and2_1 ${::round}_split_and_$index on pair $third (pair slacks [join [lmap entry $pairs {format %s:%.3f {*}$entry}] { }])"
}
set nets [violating_nets $results/reports/${round}_violators_edited.txt]
puts $report "with the new loads, over the limit and not yet changed: [llength [dict get $nets split]] a222oi_1 nets, [llength [dict get $nets clock]] clock nets, [llength [dict get $nets signal]] other nets"
foreach net [dict get $nets split] { split_a222oi $net }
foreach net [dict get $nets signal] { mend_signal_net $net }
foreach net [dict get $nets clock] { puts $report "left: clock net [$net getName], for the next round" }
status "after the edits (changed nets without their new wires)"

# 5. setup by sizing alone, hold, legalization, route of the changed nets, antenna rounds
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::master_before($name)] && $::master_before($name) ne [[$inst getMaster] getName]} {
    puts $report "resized $name: $::master_before($name) -> [[$inst getMaster] getName]"
  }
}
legalize_new_cells $block
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists ::location_before($name)]} continue
  lassign $::location_before($name) x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  if {$moved > 20} { puts $report [format "moved %s by %.1f um" $name $moved] }
}
status "after the repairs and legalization (changed nets without their new wires)"

puts $report "nets routed again: [strip_changed_nets $block]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/${round}_congestion.rpt
global_connect
route_again $block $drc_report $route_log
puts $report "antenna nets after the route: [antenna_rounds $block $drc_report $route_log $results/reports/$round]"

fill_and_connect
close $report

write_db $results/$::env(ROUND_OUT).odb
write_def $results/$::env(ROUND_OUT).def
