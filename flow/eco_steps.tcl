# Steps of an ECO round on a routed database, shared by the ECO stage (flow/eco.tcl) and the closure stage
# (flow/closure.tcl). They use the globals report (the round's report channel) and the state that
# record_state keeps.
source flow/clock_layers.tcl

# the masters and places of the cells and the pins of the nets before the edits, for the steps below
proc record_state {block} {
  foreach inst [$block getInsts] {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
    set ::location_before([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set ::pins_before([$net getName]) [lsort $pins]
  }
}

# The router holds only a pointer to the Tcl string of its congestion report name, and reads it again at each
# antenna repair and each incremental start on a routed database. A name given to -congestion_report_file as a
# temporary string is freed after that command, and later reports went to files named by stray bytes in the
# checkout. The name is therefore kept in a global. A report is only written for a route that ends with
# overflow, and the old one is deleted first.
proc set_congestion_report {file} {
  file delete $file
  set ::congestion_report $file
  grt::set_congestion_report_file $::congestion_report
}

# Only new and resized cells may move in legalization, the rest are locked around it.
proc legalize_new_cells {block} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![info exists ::master_before($name)]} continue
    if {$::master_before($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# nets whose pins changed or moved lose their wires, for the incremental route; returns their number
proc strip_changed_nets {block} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {![info exists ::location_before([$inst getName])] || $::location_before([$inst getName]) ne [$inst getLocation]
          || $::master_before([$inst getName]) ne [[$inst getMaster] getName]} {
        set moved 1
      }
    }
    if {$moved || ![info exists ::pins_before($name)] || $::pins_before($name) ne [lsort $pins]} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      incr rerouted
    }
  }
  return $rerouted
}

# A pin that the edits left without an access point stops the router (DRT-1231, run r11), on a net that the
# round did not touch. That net loses its wires as well and the route runs again.
#
# After such a stop the router of the same session counts violations that the database does not hold: the
# closure stage of run r15 ended its routes at 1,342 (1,144 shorts on met1) through 64 iterations each, a
# fresh session's check of the written database found 77 (li1 slivers and met1 spacing at cell pins), and
# sign-off's DRC and LVS passed; the ECO stage of run r16's first try stayed at 4,452 for 64 iterations, 1.5 h
# a route. Every later route of the session therefore ends after route_iterations_after_stop iterations; the
# routes of run r14's layout that did not stop converged within 9.
set route_iterations_after_stop 12
set route_stopped 0
proc route_again {block drc_report log} {
  # clock nets that the incremental global route laid partly on met1 and met2 go to met3 and met4
  puts $::report "before the detailed route: [clock_guides_up $block 1] clock nets moved up to met3 and met4"
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set limit {}
    if {$::route_stopped} { set limit [list -droute_end_iter $::route_iterations_after_stop] }
    if {![catch {tee -file $log [list detailed_route -output_drc $drc_report -verbose 1 {*}$limit]} message]} {
      return
    }
    set ::route_stopped 1
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    regexp {^(.*)/([^/]+)$} $pin -> name term
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    set net [[$inst findITerm $term] getNet]
    puts $::report "detailed route stopped at $pin without an access point, net [$net getName] routed again; later routes of the round end after $::route_iterations_after_stop iterations"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  error "detailed route stopped five times on pins without an access point"
}

# Tie cells keep one free site on each side (npc.2). The diodes of the antenna repair are not placed
# with that padding: in run r08 one stood beside a tie cell and the placement check after fill failed.
# A diode or cell beside a tie cell is legalized again with the padding, the rest locked, and its nets
# lose their wires before the next detailed route.
proc padding_violators {block} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [[$inst getMaster] getName]]
  }
  set site 460
  set violators {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set n [llength $cells]
    for {set i 0} {$i < $n} {incr i} {
      set cell [lindex $cells $i]
      if {[lindex $cell 3] ne "sky130_fd_sc_hd__conb_1"} continue
      # cells that start up to 20 um to the left (none is wider), and those that start inside the padding
      for {set j [expr {$i - 1}]} {$j >= 0 && [lindex $cells $j 0] > [lindex $cell 0] - 20000} {incr j -1} {
        if {[lindex $cells $j 1] > [lindex $cell 0] - $site} { lappend violators [lindex $cells $j 2] [lindex $cell 2] }
      }
      for {set j [expr {$i + 1}]} {$j < $n && [lindex $cells $j 0] < [lindex $cell 1] + $site} {incr j} {
        lappend violators [lindex $cells $j 2] [lindex $cell 2]
      }
    }
  }
  return [lsort -unique $violators]
}

# legalizes the named cells with every other cell locked, and strips the wires of the nets of the cells
# that moved; returns the number of moved cells
proc legalize_with_padding {block names} {
  global_route -start_incremental -allow_congestion
  set movable {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set before($name) [$inst getLocation]
    lappend movable $inst
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $movable {
    if {$before([$inst getName]) eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
  }
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  return $moved
}

# repair_antennas sets the router's congestion allowance from its own flag, and the guides it saves are
# marked congested where the last global route ended with overflow and the allowance is off. The detailed
# route then refuses them (DRT-0352, the trial on run r11's routed layout), so the repair takes the same
# allowance as the incremental routes above.
# Each round routes the repaired nets again. The reports are PREFIX_antennas_ROUND.txt and PREFIX_antennas.txt,
# with the global routes' congestion in PREFIX_antennas_ROUND_congestion.rpt and PREFIX_padding*_congestion.rpt.
#
# The nets that still break the rule after the last round are kept in antenna_left for the next ECO round.
proc antenna_rounds {block drc_report route_log prefix} {
  for {set round 1} {$round <= 5} {incr round} {
    if {![check_antennas -report_file ${prefix}_antennas_$round.txt]} break
    set_congestion_report ${prefix}_antennas_${round}_congestion.rpt
    if {![repair_antennas -ratio_margin 10 -allow_congestion]} break
    set violators [padding_violators $block]
    if {$violators ne ""} {
      set_congestion_report ${prefix}_padding_${round}_congestion.rpt
      puts $::report "antenna round $round: [llength $violators] cells beside tie cells, moved [legalize_with_padding $block $violators]: $violators"
    }
    global_connect
    route_again $block $drc_report $route_log
  }
  set violators [padding_violators $block]
  if {$violators ne ""} {
    set_congestion_report ${prefix}_padding_congestion.rpt
    puts $::report "after the antenna rounds: [llength $violators] cells beside tie cells, moved [legalize_with_padding $block $violators]: $violators"
    global_connect
    route_again $block $drc_report $route_log
  }
  set left [check_antennas -report_file ${prefix}_antennas.txt]
  set ::antenna_left [expr {$left ? [antenna_violations ${prefix}_antennas.txt] : {}}]
  return $left
}
set antenna_left {}

# the nets and gate pins that a check_antennas report marks as violated, as {net instance/pin} pairs; a
# report that names a violation without a net and pin stops the stage
proc antenna_violations {file} {
  set handle [open $file]
  set violations {}
  set net {}
  set pin {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $pin eq ""} { error "antenna report $file: a violation without a net and pin: $line" }
      lappend violations [list $net $pin]
    }
  }
  close $handle
  return [lsort -unique $violations]
}

# A net that still breaks the rule after the antenna rounds of an ECO round is not mended by more diodes: the
# repair skips nets that have diodes (GRT-0243), and in run r37 net15796, 450 um of met1 into a buf_8, kept its
# ratio of 426 through four rounds with 5 diodes beside the gate, which the route joined to the net above met1.
# The next ECO round splits such a net among its own edits: a buf_8 half way from the driver to the gate drives
# the gate, so that each half carries half of the wire, and the net's diodes nearer the gate go with it. The
# round then legalizes, strips and routes it with its other edits. Split inside the antenna rounds, by the resizer
# or through OpenDB, the net kept its old guides and the detailed route stopped on it (DRT-0206, trials on run
# r37's layout). Returns the number of buffers.
set antenna_splits 0
proc split_antenna_nets {block violations} {
  set index 0
  foreach item $violations {
    lassign $item net_name pin_name
    set net [$block findNet $net_name]
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$net eq "NULL" || $inst eq "NULL"} { error "antenna split: no net $net_name or no instance of $pin_name" }
    set iterm [$inst findITerm $term]
    set from {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set from [[$other getInst] getLocation] }
    }
    if {$from eq ""} {
      set bterm [lindex [$net getBTerms] 0]
      lassign [$bterm getFirstPinLocation] valid x y
      set from [list $x $y]
    }
    set to [$inst getLocation]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $dbu}] [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $dbu}]]
    set name antenna_split_$::antenna_splits
    incr ::antenna_splits
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins [$inst getName]/$term] \
      -buffer_cell sky130_fd_sc_hd__buf_8 -location $location -buffer_name $name -net_name ${name}_net
    set split_net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
      set at [[$other getInst] getLocation]
      if {abs([lindex $at 0] - [lindex $to 0]) + abs([lindex $at 1] - [lindex $to 1]) <
          abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])} {
        $other disconnect
        $other connect $split_net
      }
    }
    incr index
  }
  return $index
}

# fill and supplies
proc fill_and_connect {} {
  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  check_placement -verbose
  global_connect
  check_power_grid -net VDD
  check_power_grid -net VSS
}
