source flow/corners.tcl
open_database $results/4_cts.odb 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# vertical channel beside the ring rows
# The floorplan keeps the channel between the two ring columns free of cells level with each ring row
# (no rows there, flow/floorplan.tcl). A cell there would put its nets across a ring
# on the horizontal layers that the ring blocks (run r07), so the stage stops on any.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set channel_boxes {}
foreach a $macro_boxes {
  foreach b $macro_boxes {
    if {[$a xMax] < [$b xMin] && [$a yMin] == [$b yMin]} {
      lappend channel_boxes [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
    }
  }
}
if {[llength $channel_boxes] != 4} {
  error "expected the vertical channel beside four ring rows, found [llength $channel_boxes]"
}
set in_channel 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set b [$inst getBBox]
  foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    if {[$b xMax] > $x1 && [$b xMin] < $x2 && [$b yMax] > $y1 && [$b yMin] < $y2} {
      puts "in the vertical channel: [$inst getName]"
      incr in_channel
    }
  }
}
if {$in_channel} {
  error "$in_channel cells stand in the vertical channel beside the ring rows"
}

# repair before the global route, on placement parasitics
# The electrical repair of the scan chains (stitched after the placement repair), the repeater chains,
# and setup at both corners. It is repaired again on the route, and hold once, after it.
estimate_parasitics -placement
report_tns -digits 3 > $results/reports/grt_timing_before_repair.txt
report_worst_slack -max -digits 3 >> $results/reports/grt_timing_before_repair.txt
repair_design -slew_margin 10 -cap_margin 10
source flow/repeaters.tcl
replace_repeater_chains
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 40
detailed_placement
check_placement -verbose

# global route on met1 to met4
# 20 congestion iterations: on the placement of run r08 they left 234 overflow, all in the two read
# channels east of the vertical channel, and 50 left 687. Lowering the met1 and met2 reduction over the
# channels with region adjustments broke the router's capacity count (met2 resources rose a hundredfold
# and 19,529 overflowed), so the reduction is the same everywhere.
# Capacity is reduced most on met1, which carries the rails and most cell pins. The placer saw the same
# adjustments in its routability mode (flow/global_place.tcl).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10


proc overflow_of {file} {
  set overflow 0
  if {[file exists $file]} {
    set handle [open $file r]
    while {[gets $handle line] >= 0} {
      if {[regexp {overflow:\s*(\d+)} $line -> tiles]} { incr overflow $tiles }
    }
    close $handle
  }
  return $overflow
}

set congestion $results/reports/grt_congestion.rpt
file delete $congestion
tee -variable route_messages [list global_route -congestion_iterations 20 \
  -congestion_report_file $congestion -allow_congestion -verbose]

# repair on the global route
# The placement estimate reads the routed wire about 1.7 times short, so the repairs run again on the route's
# own parasitics, with the layer figures of flow/corners.tcl, inside an incremental route. On run r35's tree
# they took setup from -1.99 to +0.045 ns and the slew violations from 9,078 to 822, in 30 minutes (trial
# r36), where run r07 had stopped repair_design after 25 minutes on an overflowed route. Hold follows once,
# against the balanced tree. Its margin covers the difference between this estimate at max RC and the
# extracted min RC that the fast corner is signed off with. The new cells' nets are routed incrementally,
# and their congestion replaces the report above.
estimate_parasitics -global_routing
set repair_report [open $results/reports/grt_repair.txt w]
proc repair_status {report step} {
  puts $report [format "%-22s setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  flush $report
}
repair_status $repair_report "before"
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_status $repair_report "after repair_design"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 40
repair_status $repair_report "after setup repair"
repair_timing -hold -hold_margin 0.10 -allow_setup_violations
repair_status $repair_report "after hold repair"
close $repair_report
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -allow_congestion -congestion_iterations 20

# overflow in the middle write channel, between rows 1 and 2 of the macro field (design review, row B3)
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set field_lx {}
set field_ux {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master || ![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> column]} continue
  set box [$inst getBBox]
  lappend field_lx [$box xMin]
  lappend field_ux [$box xMax]
  if {$column / 2 == 1} { set channel_ly [$box yMax] }
  if {$column / 2 == 2} { set channel_uy [$box yMin] }
}
set channel_lx [tcl::mathfunc::min {*}$field_lx]
set channel_ux [tcl::mathfunc::max {*}$field_ux]

# the report gives each congested tile with its direction, so the middle channel's horizontal
# overflow is that of met1 and met3 and its vertical overflow that of met2 and met4
array set channel_overflow {Horizontal 0 Vertical 0}
array set channel_tiles {Horizontal 0 Vertical 0}
if {[file exists $congestion]} {
  set handle [open $congestion r]
  set direction ""
  set overflow 0
  while {[gets $handle line] >= 0} {
    regexp {violation type: (\w+) congestion} $line -> direction
    regexp {overflow:\s*(\d+)} $line -> overflow
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)} $line -> lx ly ux uy]} {
      set x [expr {($lx + $ux) / 2.0 * $dbu}]
      set y [expr {($ly + $uy) / 2.0 * $dbu}]
      if {$x > $channel_lx && $x < $channel_ux && $y > $channel_ly && $y < $channel_uy && [info exists channel_overflow($direction)]} {
        incr channel_overflow($direction) $overflow
        incr channel_tiles($direction)
      }
    }
  }
  close $handle
}

set report [open $results/reports/grt.txt w]
foreach line [split $route_messages "\n"] {
  if {[regexp {^(met\d|Total)\s} $line] || [regexp {[Oo]verflow} $line]} {
    puts $report $line
  }
}
puts $report [format "middle write channel %.1f to %.1f um, x %.1f to %.1f um" \
  [expr {$channel_ly / double($dbu)}] [expr {$channel_uy / double($dbu)}] \
  [expr {$channel_lx / double($dbu)}] [expr {$channel_ux / double($dbu)}]]
foreach {direction layers} {Horizontal "met1 and met3" Vertical "met2 and met4"} {
  puts $report [format "middle write channel %s overflow %d in %d tiles" $layers \
    $channel_overflow($direction) $channel_tiles($direction)]
}

# An overflowed global route goes on to detailed routing, which mends what it can and reports the
# rest as violations. The overflow is written to the report and the database is kept for the
# congestion map.
set overflow [overflow_of $congestion]
puts $report "global route overflow: $overflow"
puts "global route overflow: $overflow"
if {$overflow > 0} {
  write_db $results/5_1_grt_overflow.odb
}

# antenna repair on the global route
# The ring LEF copy gives every macro input a gate area, so nets into the rings are repaired too. The
# repair's incremental reroute did not end on an overflowed route: 2,575 nets for more than 15 minutes
# with 3,194 overflow (run r07), and after inserting 1,024 jumpers on 938 nets, for more than 18 minutes
# with 273 overflow (run r08). It runs only on a route without overflow, and the report says when it did
# not; the ECO round repairs the antennas of the routed layout then.
if {$overflow == 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { incr diodes }
  }
  puts $report "antenna repair: done, $diodes diodes in the block"
} else {
  puts $report "antenna repair: not run, the global route overflows"
}
close $report

global_connect

file mkdir $results/clock_estimate
estimate_parasitics -global_routing -spef_file $results/clock_estimate/grt.spef
report_stage_timing grt

write_db $results/5_1_grt.odb
