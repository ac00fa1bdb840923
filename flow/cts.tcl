source flow/corners.tcl
open_database $results/3_place.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set feed_buffer sky130_fd_sc_hd__clkbuf_16

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  global dbu
  list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc clock_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Repeaters from point from to the pin target, at least every 1,500 um, where a clkbuf_16 still gives
# under 0.5 ns of slew at the slow corner. With first at 0 the first one stands beside the driver.
# insert_buffer appends a number to the names it is given, so each new buffer is found from its load.
proc repeat_to {target from to first name} {
  global dbu feed_buffer
  set hops [expr {max(1, int(ceil([distance $from $to] / (1500.0 * $dbu))))}]
  for {set hop [expr {$hops - 1}]} {$hop >= $first} {incr hop -1} {
    set fraction [expr {double($hop) / $hops}]
    set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    insert_buffer -net [get_nets [[$target getNet] getName]] -load_pins [sta_pins [list $target]] \
      -buffer_cell $feed_buffer -location [microns [list $x $y]] -buffer_name $name -net_name ${name}_net
    set target [[driver [$target getNet]] findITerm A]
  }
  return $target
}

proc group_by_distance {iterms radius} {
  set groups {}
  foreach iterm $iterms {
    set point [center [$iterm getInst]]
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[distance [lindex $groups $i 0] $point] < $radius} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $point [list $iterm]] }
  }
  return $groups
}

# A clock gate or mux input on a feed is driven by the pin buffer or the last repeater itself, which
# saves a stage ahead of the domain root. Registers, and the roots of a feed that reaches roots more
# than 500 um apart (scan_clk reaches all three), start with a driver beside the pin buffer, so that no
# buffer drives the whole star.
proc buffer_feed {port} {
  global block dbu core feed_buffer
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] valid pin_x pin_y
  set pin_x [expr {min(max($pin_x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  set pin_point [list $pin_x $pin_y]
  set loads [clock_inputs [$bterm getNet]]
  insert_buffer -net [get_nets $port] -buffer_cell $feed_buffer -location [microns $pin_point] \
    -buffer_name ${port}_feed -net_name ${port}_feed_net

  set registers {}
  set groups {}
  foreach iterm $loads {
    if {[regexp {sdlclkp|mux2} [[[$iterm getInst] getMaster] getName]]} {
      lappend groups [list [center [$iterm getInst]] [list $iterm]]
    } else {
      lappend registers $iterm
    }
  }
  set groups [concat $groups [group_by_distance $registers [expr {150 * $dbu}]]]
  set far {}
  foreach group $groups {
    if {[distance [lindex $group 0] $pin_point] >= 300 * $dbu} { lappend far $group }
  }
  set spread 0
  foreach a $far {
    foreach b $far {
      if {[regexp {sdlclkp|mux2} [[[[lindex $a 1 0] getInst] getMaster] getName]] &&
          [regexp {sdlclkp|mux2} [[[[lindex $b 1 0] getInst] getMaster] getName]]} {
        set spread [expr {max($spread, [distance [lindex $a 0] [lindex $b 0]])}]
      }
    }
  }
  foreach group $far {
    lassign $group point members
    set target [lindex $members 0]
    set first [expr {$spread > 500 * $dbu ? 0 : 1}]
    if {[llength $members] > 1 || ![regexp {sdlclkp|mux2} [[[$target getInst] getMaster] getName]]} {
      set first 0
      insert_buffer -net [get_nets [[$target getNet] getName]] -load_pins [sta_pins $members] \
        -buffer_cell $feed_buffer -location [microns $point] -buffer_name ${port}_feed_group \
        -net_name ${port}_feed_group_net
      set target [[driver [$target getNet]] findITerm A]
    }
    repeat_to $target $pin_point $point $first ${port}_feed_repeat
  }
  puts "feed $port: [llength $loads] loads in [llength $groups] groups, [llength $far] of them distant"
}

# clock feeds from the pins
foreach port {clk_sys clk_ro hclk scan_clk} {
  buffer_feed $port
}

# stronger controller cells
# The x2 gate and mux of the wrappers are too weak for a domain root at the slow corner, so the same
# functions at x4 and x8 are swapped in.
set controller_cells {}
foreach {pattern master} {*/u_gate/u_cell sky130_fd_sc_hd__sdlclkp_4 */u_mux/u_cell sky130_fd_sc_hd__mux2_8} {
  foreach cell [get_cells u_clocks/$pattern] {
    lappend controller_cells [sta::sta_to_db_inst $cell]
  }
}
lappend controller_cells [sta::sta_to_db_inst [get_cells u_clocks/u_hclk_mux/u_cell]]
foreach inst $controller_cells {
  set master [string map {sdlclkp_2 sdlclkp_4 mux2_2 mux2_8} [[$inst getMaster] getName]]
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setPlacementStatus PLACED
}

# domain trees of clk_sys and clk_ro
# The tree builder grows one H-tree over the west band and the east strip from the centre of the die,
# which doubles back and hangs east leaves on west branches. Each region gets its own tree instead,
# split into quarters at the sink medians down to leaves of at most 48 sinks. The field is split down the
# middle of the vertical channel.
set field_left {}
set field_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend field_left [[$inst getBBox] xMin]
    lappend field_right [[$inst getBBox] xMax]
  }
}
set boundary [expr {([tcl::mathfunc::min {*}$field_right] + [tcl::mathfunc::max {*}$field_left]) / 2}]
# Leaves of 48 sinks take one quarter level less than leaves of 20 on both regions (a west region of
# about 2,800 sinks ends at parts of 44 instead of 11), one clkbuf_16 stage less of insertion.
# A clkbuf_16 drives 48 clock pins and their local wire well inside the slew limit.
set leaf_size 48

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
}

proc halves {iterms axis} {
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [center [$iterm getInst]] $axis] $iterm]
  }
  set sorted {}
  foreach item [lsort -real -index 0 $keyed] { lappend sorted [lindex $item 1] }
  set middle [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

proc longer_axis {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$width >= $height ? 0 : 1}
}

# halved across the longer side, twice
proc quarters {loads} {
  set parts {}
  foreach half [halves $loads [longer_axis $loads]] {
    if {[llength $half] < 2} {
      if {[llength $half]} { lappend parts $half }
      continue
    }
    foreach quarter [halves $half [longer_axis $half]] {
      if {[llength $quarter]} { lappend parts $quarter }
    }
  }
  return $parts
}

# A larger part gets one buffer for each quarter, all at its centre, so that every buffer drives a
# single wire. The input pins of the part stay on the root net and are returned.
proc build_tree {net loads name} {
  global leaf_size feed_buffer
  if {[llength $loads] <= $leaf_size} {
    insert_buffer -net [get_nets [$net getName]] -load_pins [sta_pins $loads] -buffer_cell $feed_buffer \
      -location [microns [centroid $loads]] -buffer_name ${name}_leaf -net_name ${name}_leaf_net
    return [list [[driver [[lindex $loads 0] getNet]] findITerm A]]
  }
  set point [microns [centroid $loads]]
  set inputs {}
  foreach part [quarters $loads] {
    set below [build_tree $net $part $name]
    insert_buffer -net [get_nets [$net getName]] -load_pins [sta_pins $below] -buffer_cell $feed_buffer \
      -location $point -buffer_name $name -net_name ${name}_net
    lappend inputs [[driver [[lindex $below 0] getNet]] findITerm A]
  }
  return $inputs
}

# a bank of buffers beside the root mux for the quarters of a region
proc region_tree {net loads mux_point name} {
  global feed_buffer
  set tops {}
  foreach part [quarters $loads] {
    set below [build_tree $net $part $name]
    set part_point [centroid $part]
    insert_buffer -net [get_nets [$net getName]] -load_pins [sta_pins $below] -buffer_cell $feed_buffer \
      -location [microns $mux_point] -buffer_name ${name}_root -net_name ${name}_root_net
    set top [[driver [[lindex $below 0] getNet]] findITerm A]
    set hops [expr {int(ceil([distance $mux_point $part_point] / (1500.0 * $::dbu)))}]
    if {$hops > 1} {
      [$top getInst] setLocation {*}[lmap a $mux_point b $part_point {expr {round($a + ($b - $a) * ($hops - 1.0) / $hops)}}]
      set top [repeat_to $top $mux_point [center [$top getInst]] 0 ${name}_root]
    }
    lappend tops $top
  }
  return $tops
}

proc region_latency {iterms} {
  set sum 0.0
  foreach pin [sta_pins $iterms] { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $iterms]}
}

proc domain_tree {mux name} {
  global boundary dbu feed_buffer
  set mux_inst [sta::sta_to_db_inst [get_cells $mux]]
  set mux_point [center $mux_inst]
  set root_net [[$mux_inst findITerm X] getNet]
  set west {}
  set east {}
  set gates {}
  foreach iterm [clock_inputs $root_net] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } elseif {[lindex [center [$iterm getInst]] 0] < $boundary} {
      lappend west $iterm
    } else {
      lappend east $iterm
    }
  }
  set west_tops [region_tree $root_net $west $mux_point ${name}_west]
  set east_tops [region_tree $root_net $east $mux_point ${name}_east]

  # The window-sum gates hang one level up, so that their own trees end level with the domain leaves.
  set gate_net [output_net [[lindex $west_tops 0] getInst]]
  foreach gate $gates {
    $gate disconnect
    $gate connect $gate_net
  }

  # balance the regions by mean latency
  estimate_parasitics -placement
  for {set round 0} {$round < 6} {incr round} {
    set difference [expr {[region_latency $west] - [region_latency $east]}]
    if {abs($difference) < 0.2} break
    set early [expr {$difference > 0 ? "east_tops" : "west_tops"}]
    set padded {}
    foreach top [set $early] {
      lappend padded [repeat_to $top $mux_point $mux_point 0 ${name}_balance]
    }
    set $early $padded
    estimate_parasitics -placement
  }
  puts [format "%s: %d sinks west, %d east, %d gates, mean latency %.3f ns west, %.3f ns east" $name \
    [llength $west] [llength $east] [llength $gates] [region_latency $west] [region_latency $east]]
}

set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
domain_tree u_clocks/u_clkctl_sys/u_mux/u_cell clk_sys_tree
domain_tree u_clocks/u_clkctl_ro/u_mux/u_cell clk_ro_tree
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
detailed_placement
foreach inst $controller_cells {
  $inst setPlacementStatus FIRM
}

# tree builder for hclk and the window-sum gates, each over one compact region
set roots [list [[sta::sta_to_db_net [get_nets -of_objects [get_pins u_clocks/u_hclk_mux/u_cell/X]]] getName]]
foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
  if {![string match u_clocks/* [get_full_name $gate]]} {
    lappend roots [[sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $gate]/GCLK]]] getName]
  }
}
set_wire_rc -clock -layer met4
clock_tree_synthesis -clk_nets [join $roots] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 25 \
  -sink_clustering_max_diameter 80 \
  -apply_ndr none
detailed_placement
check_placement -verbose

# constraints again, port budgets from the mean clock arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# timing repair at both corners
# The hold margin covers the difference between the placement estimate at max RC and the extracted min
# RC that the fast corner is signed off with.
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.10 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose

# no double-width trunk rule
# The specification plans the trunk at double width and spacing on met3 and met4. With the rule on the
# nets between tree buffers (513 nets, or 142 on the feeds, roots and region tops) global routing did not
# converge: each round ended with the router dropping the rule from a few clock nets and starting again
# (run r07). The trunk is routed at the default rule until the channel congestion is solved.

global_connect
write_db $results/4_cts.odb

# insertion delay and skew at the slow corner in functional mode, by kind of sink
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report [open $results/reports/cts_clocks.txt w]
puts $report "clock     sinks          sinks  insertion_min_ns  insertion_max_ns  skew_ns"
foreach {clock mux} {clk_sys u_clocks/u_clkctl_sys/u_mux/u_cell clk_ro u_clocks/u_clkctl_ro/u_mux/u_cell \
    hclk u_clocks/u_hclk_mux/u_cell} {
  array unset arrivals
  set pending [list [list [[[sta::sta_to_db_inst [get_cells $mux]] findITerm X] getNet] plain]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net kind
    foreach iterm [clock_inputs $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sky130_fd_sc_hd__*buf_* $master] || [string match sky130_fd_sc_hd__sdlclkp* $master]} {
        set next [expr {[string match *sdlclkp* $master] ? "gated" : $kind}]
        if {[output_net $inst] ne "NULL"} { lappend pending [list [output_net $inst] $next] }
        continue
      }
      set pin [lindex [sta_pins [list $iterm]] 0]
      if {![[$inst getMaster] isBlock] && ![get_property $pin is_register_clock]} continue
      set sink_kind $kind
      if {[[$inst getMaster] isBlock]} {
        set sink_kind ring
      } elseif {$kind eq "plain"} {
        set sink_kind [expr {[lindex [center $inst] 0] < $boundary ? "west" : "east"}]
      }
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals(all) $arrival
      lappend arrivals($sink_kind) $arrival
    }
  }
  foreach kind {all west east ring gated} {
    if {![info exists arrivals($kind)]} continue
    set sorted [lsort -real $arrivals($kind)]
    puts $report [format "%-8s %-8s %7d %17.3f %17.3f %8.3f" $clock $kind [llength $sorted] \
      [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
  }
  puts $report [format "%-8s root mux output at %.3f ns" $clock [get_property [get_pins $mux/X] arrival_max_rise]]
}
close $report
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

report_clock_skew -digits 3 > $results/reports/cts_skew.txt
report_stage_timing cts
