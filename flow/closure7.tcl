# Seventh closure round, on the clock ECO's routed database (13_closure) and the flow's extraction of it: the
# nets that sign-off of run r25 still found over the 0.5 ns slew limit, each mended at its cause.
#
# Sign-off of run r25 (13_closure) counted 24 pins over the limit at ss, 3 at tt and 2 at ff, on ten nets:
#   - the clk_sys root hops from clk_sys_tree_root17801, 17803 and 17805 (clkbuf_16, in the middle write channel
#     at x = 1,300 um) to the trunks 17800, 17794 and 17799 in the east strip: 337 to 423 fF on 1.5 to 2.3 mm,
#     where a clkbuf_16 reaches 0.5 ns at about 325 fF at ss (its Liberty), while the drivers of those root
#     buffers, 600 um to the west, carry only 124 to 162 fF. The slew rounds put clock repeaters on such hops,
#     and each one cost the subtree more than the wire delay that it saved (runs r23 and r24);
#   - the hop to trunk17800 lay on met1 and met2 (1,115 and 1,032 um), 1.352 ns at ss: the clock ECO routed it
#     again by the incremental global route, and a trial on 13_closure showed why. With set_routing_layers
#     -signal met1-met4 -clock met3-met4, a clock net that the incremental route takes up again gets the signal
#     range (guides on met1 1,321 um, met4 420 um); with the signal range at met3-met4, set before the start of
#     the incremental route, it lies on met3 and met4 (1,518 and 1,238 um). Only the full route keeps the
#     clock range;
#   - net12688, a clkbuf_16 repair buffer on 231 fF to loads 820 um east, on met1 for 728 um;
#   - five a222oi_1 nets at 0.501 to 0.565 ns on 4.7 to 6.1 fF (the second slew round's changes raised them).
# The round counts against 0.48 ns on the flow's extraction, as the slew rounds do, and
#   1. moves each clock buffer that drives a net over the limit, from a clock buffer whose net it alone loads,
#      to the middle of the way from that driver to its loads: the wire is then shared between the two
#      buffers, and no stage is added to the path. The cell keeps its row height (the channel) and is
#      legalized with every other cell locked;
#   2. routes again on met3 and met4 the nets of step 1 and each signal net over the limit whose driver is a
#      buffer at its largest size. The antenna diodes on those nets go: they stood where the old wires ran,
#      and their removal is also what makes the incremental route take the net up again (a net whose pins
#      stay as they were keeps its old route). The antenna rounds at the end put in what the new wires need;
#   3. splits each a222oi_1 over the limit into an a221oi_2 and an and2_1 on the input pair with the most
#      setup slack, as the slew rounds do, and routes those nets on met1 to met4 (the split repeats step 4 of
#      flow/slew_round.tcl rather than sharing it, since a change of that file starts both slew rounds again);
#   4. lists every other net over the limit;
#   5. routes, runs the antenna rounds of the ECO stage, fills the rows and joins the supplies.
# The round repairs no timing: until they are routed the changed nets keep their old parasitics here. On the
# flow's extraction of the result setup reads +0.075 ns and hold +0.049 ns, and sign-off of it met both (run
# r26); a timing round on that extraction (tried in run r26, not kept) only added two hold buffers for the flow's
# margin of 0.05 ns.
source flow/corners.tcl
source flow/eco_steps.tcl
set round closure7
open_database $results/13_closure.odb 1
read_spef -corner ss_100C_1v60 $::env(ROUND_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(ROUND_SPEF_FAST)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set signal_layers met1-met4
set clock_layers met3-met4
set_routing_layers -signal $signal_layers -clock $clock_layers
set report [open $results/reports/$round.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/${round}_drc.rpt
set route_log $results/logs/${round}_detailed_route.log

set slew_limit 0.48
set_max_transition $slew_limit [current_design]
# nets over the limit, each with its worst pin; ring pins with a tighter limit of their own (the 0.04 ns of the
# address and control inputs) are left out, as sign-off leaves them
proc nets_over_limit {file} {
  report_check_types -max_slew -violators -digits 4 > $file
  set handle [open $file]
  set nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> name limit slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "slew violation on $name: not a cell pin" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$limit < $::slew_limit} {
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} { error "$name: limit $limit below the design's" }
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $nets [$net getName]]} { dict set nets [$net getName] [list $net $name $slew] }
  }
  close $handle
  return [dict values $nets]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "net [$net getName] has no cell driver"
}
proc is_diode {inst} { string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName] }
proc point_of {iterm} {
  lassign [$iterm getAvgXY] ok x y
  list $x $y
}
proc sta_pin_of {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} { error "no STA pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}
proc slack_of {iterm} { get_property [sta_pin_of $iterm] slack_max }
# the routed length of a net by layer, in um, from its global-route guides
proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / $::dbu}]
  }
  return $lengths
}

set violators [nets_over_limit $results/reports/${round}_violators_before.txt]
puts $report "over the limit of $slew_limit ns on the extraction of 13_closure: [llength $violators] nets"
foreach entry $violators {
  lassign $entry net pin slew
  puts $report "  [$net getName]: $pin [format %.3f $slew] ns, driver [[[driver_of $net] getInst] getName] ([[[[driver_of $net] getInst] getMaster] getName])"
}

remove_fillers
record_state $block

# 1. and 2. clock buffers to the middle of their way, and the nets to route on met3 and met4. The incremental
# route takes the layer range in force at its start, for every net (a trial on 13_closure: set at the end only,
# it left these nets with 1,414 um of guides on met1).
set_routing_layers -signal $clock_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set upper_nets [dict create]
set moved_cells {}
set splits {}
set left {}
foreach entry $violators {
  lassign $entry net pin slew
  set driver [driver_of $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_fd_sc_hd__a222oi_1"} {
    lappend splits $net
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    if {![string match sky130_fd_sc_hd__clkbuf_* $master]} { lappend left "[$net getName] (clock net driven by $master)"; continue }
    set input [[$inst findITerm A] getNet]
    set others [lmap iterm [$input getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && ![is_diode [$iterm getInst]]} { set iterm } else continue
    }]
    set upstream [driver_of $input]
    if {[llength $others] || ![string match sky130_fd_sc_hd__clkbuf_* [[[$upstream getInst] getMaster] getName]]} {
      lappend left "[$net getName] (its driver shares its input net or has no clock buffer before it)"
      continue
    }
    # the load centre, diodes left out
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_diode [$iterm getInst]]} continue
      lassign [point_of $iterm] x y
      lappend xs $x; lappend ys $y
    }
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [point_of $upstream] ux uy
    # half the way, along x first (the channel), then along y
    set half [expr {(abs($cx - $ux) + abs($cy - $uy)) / 2}]
    lassign [$inst getLocation] x0 y0
    if {$half <= abs($cx - $ux)} {
      set x [expr {$ux + ($cx > $ux ? $half : -$half)}]
      set y $y0
    } else {
      set x $cx
      set y [expr {$uy + ($cy > $uy ? 1 : -1) * ($half - abs($cx - $ux))}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    lappend moved_cells $inst
    dict set upper_nets [$net getName] $net
    dict set upper_nets [$input getName] $input
    puts $report [format "moved %s (%s) from (%.1f, %.1f) to (%.1f, %.1f) um, half of the way from %s at (%.1f, %.1f) to the load centre (%.1f, %.1f)" \
      [$inst getName] $master [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [[$upstream getInst] getName] [expr {$ux / $dbu}] [expr {$uy / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    continue
  }
  if {[regexp {__(buf|clkbuf)_16$} $master]} {
    dict set upper_nets [$net getName] $net
    continue
  }
  lappend left "[$net getName] (driven by [$inst getName], $master)"
}
if {[llength $moved_cells]} {
  set targets [dict create]
  foreach inst $moved_cells { dict set targets [$inst getName] [$inst getLocation] }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $moved_cells {
    lassign [dict get $targets [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    puts $report [format "legalized %s at (%.1f, %.1f) um, %.1f um from its target" [$inst getName] \
      [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
  }
}
set removed {}
set touched [dict create]
foreach inst $moved_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
dict for {name net} $upper_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} continue
    lappend removed [$inst getName]
    foreach term [$inst getITerms] { $term disconnect }
    odb::dbInst_destroy $inst
    dict set touched $name 1
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report "routed again on $clock_layers: [dict size $upper_nets] nets ([join [dict keys $upper_nets] {, }]), [llength $removed] antenna diodes taken off them"
dict for {name net} $upper_nets {
  if {![dict exists $touched $name]} { puts $report "  $name keeps its route: neither a diode nor a moved cell on it" }
}
# The antenna repair names its diodes ANTENNA_1 on up to the first free number and then counts on; a gap
# below the highest number makes it create a name that exists, and it stops on the null cell (a segmentation
# fault in RepairAntennas::setDiodeLoc, first try of this round). The diodes of the highest numbers take
# the freed names.
set numbers [lsort -integer [lmap inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} { set number } else continue
}]]
foreach name [lsort -dictionary $removed] {
  regexp {^ANTENNA_([0-9]+)$} $name -> gap
  if {![llength $numbers] || [lindex $numbers end] < $gap} continue
  set last [lindex $numbers end]
  set numbers [lrange $numbers 0 end-1]
  [$block findInst ANTENNA_$last] rename $name
  set numbers [lsort -integer [concat $numbers $gap]]
  puts $report "  ANTENNA_$last renamed $name"
}
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/${round}_upper_congestion.rpt
dict for {name net} $upper_nets {
  puts $report "  $name: guides [guide_lengths $net] um"
}

# 3. a222oi_1 splits, routed on met1 to met4
proc pair_slack {inst pair} {
  expr {min([slack_of [$inst findITerm ${pair}1]], [slack_of [$inst findITerm ${pair}2]])}
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental -allow_congestion
set index 0
foreach net $splits {
  set inst [[driver_of $net] getInst]
  set name [$inst getName]
  set pairs [lsort -real -index 1 [lmap pair {A B C} {list $pair [pair_slack $inst $pair]}]]
  lassign [lmap entry $pairs {lindex $entry 0}] first second third
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  foreach iterm [$inst getITerms] { $iterm disconnect }
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__a221oi_2] ${round}_split_gate_$index]
  set and [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__and2_1] ${round}_split_and_$index]
  set mid [odb::dbNet_create $block ${round}_split_net_$index]
  foreach {term pin} [list A1 ${first}1 A2 ${first}2 B1 ${second}1 B2 ${second}2 Y Y] {
    [$gate findITerm $term] connect [dict get $pins $pin]
  }
  [$gate findITerm C1] connect $mid
  [$and findITerm A] connect [dict get $pins ${third}1]
  [$and findITerm B] connect [dict get $pins ${third}2]
  [$and findITerm X] connect $mid
  foreach cell [list $gate $and] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  puts $report "split $name on [$net getName]: a221oi_2 ${round}_split_gate_$index on pairs $first and $second, and2_1 ${round}_split_and_$index on pair $third (pair slacks [join [lmap entry $pairs {format %s:%.3f {*}$entry}] { }])"
  incr index
}
foreach entry $left { puts $report "left: $entry" }
legalize_new_cells $block
check_placement -verbose
puts $report "nets routed again: [strip_changed_nets $block]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/${round}_congestion.rpt

# 5. route, antenna rounds, fill
global_connect
route_again $block $drc_report $route_log
puts $report "antenna nets after the route: [antenna_rounds $block $drc_report $route_log $results/reports/$round]"
dict for {name net} $upper_nets {
  set net [$block findNet $name]
  puts $report "  $name after the antenna rounds: guides [guide_lengths $net] um"
}
fill_and_connect
close $report

write_db $results/14_closure.odb
write_def $results/14_closure.def
