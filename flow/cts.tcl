source flow/corners.tcl
open_database $results/3_place.odb 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tree_buffer sky130_fd_sc_hd__clkbuf_16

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

# the macros with a margin, to keep tree buffers off them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc outside_macros {point} {
  global macro_boxes dbu
  lassign $point x y
  set margin [expr {4 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set moves [list [list [expr {$x0 - $margin - $x}] 0] [list [expr {$x1 + $margin - $x}] 0] \
      [list 0 [expr {$y0 - $margin - $y}]] [list 0 [expr {$y1 + $margin - $y}]]]
    set best [lindex [lsort -real -index 0 [lmap move $moves {list [expr {abs([lindex $move 0]) + abs([lindex $move 1])}] {*}$move}]] 0]
    set x [expr {$x + [lindex $best 1]}]
    set y [expr {$y + [lindex $best 2]}]
  }
  list $x $y
}

# a macro clock pin stands at its own edge, every other sink at its cell
proc sink_point {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [outside_macros [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  center [$iterm getInst]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  outside_macros [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Repeaters from point from to the pin target, at least every 1,400 um. A routed root net of 1,400 um of
# run r11 (0.32 pF) gave its clkbuf_16 0.50 ns of slew at the slow corner, the tree limit. With first at 0 the first one stands
# beside the driver. insert_buffer appends a number to the names it is given, so each new buffer is found
# from its load.
proc repeat_to {target from to first name} {
  global dbu tree_buffer
  set hops [expr {max(1, int(ceil([distance $from $to] / (1400.0 * $dbu))))}]
  for {set hop [expr {$hops - 1}]} {$hop >= $first} {incr hop -1} {
    set fraction [expr {double($hop) / $hops}]
    set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    insert_buffer -net [get_nets [[$target getNet] getName]] -load_pins [sta_pins [list $target]] \
      -buffer_cell $tree_buffer -location [microns [outside_macros [list $x $y]]] -buffer_name $name \
      -net_name ${name}_net
    set target [[driver [$target getNet]] findITerm A]
  }
  return $target
}

# Sinks in clusters bounded by diameter (width plus height) and by count, halved at the median across the
# longer side. Items are lists of an iterm and its point.
proc clusters {items diameter count} {
  if {[llength $items] < 2} {
    return [expr {[llength $items] ? [list $items] : {}}]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {([llength $items] <= $count && $width + $height <= $diameter)} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 [expr {$middle - 1}]] $diameter $count] \
    [clusters [lrange $sorted $middle end] $diameter $count]
}

# One buffer per cluster at its centroid, so inside it, for a cluster of one item too, so that every
# register sees the same number of levels. Returns the items of the level above.
proc drive_clusters {net items diameter count name} {
  global tree_buffer
  set level {}
  foreach cluster [clusters $items $diameter $count] {
    set point [centroid $cluster]
    set loads [lmap item $cluster {lindex $item 0}]
    insert_buffer -net [get_nets [$net getName]] -load_pins [sta_pins $loads] -buffer_cell $tree_buffer \
      -location [microns $point] -buffer_name $name -net_name ${name}_net
    lappend level [list [[driver [[lindex $loads 0] getNet]] findITerm A] {*}$point]
  }
  return $level
}

# register and macro clock pins and clock gate inputs below a tree pin
proc sinks_below {iterm} {
  set sinks {}
  set pending [list [$iterm getInst]]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [clock_inputs $net] {
      set load_inst [$load getInst]
      set master [[$load_inst getMaster] getName]
      if {[string match *sdlclkp* $master]} {
        lappend sinks $load
        lappend pending $load_inst
      } elseif {[regexp {clkbuf|clkdlybuf} $master]} {
        lappend pending $load_inst
      } else {
        lappend sinks $load
      }
    }
  }
  sta_pins $sinks
}

proc latest {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Delay cells ahead of each earlier branch, until its latest sink is within 0.11 ns of the latest sink of
# its siblings. The targets are taken once, so that a branch padded past its target raises no other. The
# figures are the cells' delays at the slow corner into one tree buffer input.
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.56
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.44 sky130_fd_sc_hd__clkbuf_16 0.22}

proc balance {groups name} {
  global pad_cells
  set branches {}
  foreach group $groups {
    lappend branches [lmap child $group {list $child [sinks_below $child]}]
  }
  set targets [lmap group $branches {tcl::mathfunc::max {*}[lmap branch $group {latest [lindex $branch 1]}]}]
  for {set round 0} {$round < 3} {incr round} {
    set padded 0
    set next {}
    foreach group $branches target $targets {
      set updated {}
      foreach branch $group {
        lassign $branch child sinks
        set difference [expr {$target - [latest $sinks]}]
        foreach {cell delay} $pad_cells {
          while {$difference >= 0.11 && $delay <= $difference + 0.05} {
            insert_buffer -net [get_nets [[$child getNet] getName]] -load_pins [sta_pins [list $child]] \
              -buffer_cell $cell -location [microns [center [$child getInst]]] -buffer_name ${name}_pad \
              -net_name ${name}_pad_net
            set child [[driver [$child getNet]] findITerm A]
            set difference [expr {$difference - $delay}]
            incr padded
          }
        }
        lappend updated [list $child $sinks]
      }
      lappend next $updated
    }
    set branches $next
    puts "$name balance round $round: $padded delay cells"
    if {!$padded} break
    route_tree_again
  }
}

# The balance times the tree on a global route of the whole block, since the clock nets that detour round
# congested channels were up to 0.5 ns later routed than on the placement estimate (run r31). The pads'
# nets are routed incrementally after each round.
proc route_tree {} {
  set ::tree_congestion $::results/reports/cts_congestion.rpt
  grt::set_congestion_report_file $::tree_congestion
  set_routing_layers -signal met1-met4 -clock met3-met4
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.10
  set_global_routing_layer_adjustment met4 0.10
  global_route -congestion_iterations 20 -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
}

proc route_tree_again {} {
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  estimate_parasitics -global_routing
  global_route -start_incremental -allow_congestion
}

# Sinks in columns no wider than width, cut where the next sink in x order would widen the column past it.
proc columns {items width} {
  set columns {}
  set column {}
  foreach item [lsort -real -index 1 $items] {
    if {[llength $column] && [lindex $item 1] - [lindex $column 0 1] > $width} {
      lappend columns $column
      set column {}
    }
    lappend column $item
  }
  if {[llength $column]} { lappend columns $column }
  return $columns
}

# domain tree
# Leaves of at most 20 sinks within 160 um (width plus height), with their buffer inside the cluster, keep
# the clock pin slew near 0.1 ns at the typical corner. Every macro clock pin has a leaf of its own beside
# it. The leaves of each group are taken in columns of 150 um, and each half column north or south of the
# group's row in ribs of at most 8 leaves. Every rib driver stands on that row at its column, so that a rib
# runs straight away from it and no sink pays for its distance twice. Rib drivers are gathered along each
# row into regions of at most 8 within 400 um. The hub of a region stands on the line from the mux to the
# region's nearest rib, so far short of it that the hop and the region take at most 1,100 um of wire
# together. The last hop of the repeated wire then also carries the ribs, which saves the far regions one
# level. Every hub gets a repeated wire from a start buffer beside the mux. The window-sum gates, whose own
# levels take about 0.8 ns longer than a leaf, get hubs of their own in groups of 8 within 1,400 um.
proc domain_tree {mux name} {
  global db dbu rib_count column_width region_count region_width hub_wire
  set mux_inst [sta::sta_to_db_inst [get_cells $mux]]
  set mux_point [center $mux_inst]
  set root [[$mux_inst findITerm X] getNet]
  set registers {}
  set macro_pins {}
  set gates {}
  foreach iterm [clock_inputs $root] {
    set master [[$iterm getInst] getMaster]
    if {[string match *sdlclkp* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master isBlock]} {
      lappend macro_pins [list $iterm {*}[sink_point $iterm]]
    } else {
      lappend registers [list $iterm {*}[sink_point $iterm]]
    }
  }

  # window-sum gates, at x4 and beside the buffer that drives their leaves
  set gate_items {}
  set gated_leaves {}
  foreach gate $gates {
    set inst [$gate getInst]
    $inst swapMaster [$db findMaster [string map {sdlclkp_1 sdlclkp_4 sdlclkp_2 sdlclkp_4} [[$inst getMaster] getName]]]
    set gated [output_net $inst]
    set items [lmap iterm [clock_inputs $gated] {list $iterm {*}[sink_point $iterm]}]
    set leaves [drive_clusters $gated $items [expr {300 * $dbu}] 24 ${name}_gated_leaf]
    lappend gated_leaves {*}$leaves
    set point [lrange [lindex [drive_clusters $gated $leaves [expr {10000 * $dbu}] 100 ${name}_gated_root] 0] 1 2]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$point
    lappend gate_items [list $gate {*}$point]
  }

  set leaves [drive_clusters $root $registers [expr {160 * $dbu}] 20 ${name}_leaf]
  foreach item $macro_pins {
    set leaves [concat $leaves [drive_clusters $root [list $item] 0 1 ${name}_macro_leaf]]
  }

  # ribs, from one row for each group of leaves
  set groups [dict create]
  foreach item $leaves {
    dict lappend groups [leaf_group [lindex $item 1] [lindex $item 2]] $item
  }
  set ribs {}
  set group_ribs [dict create]
  dict for {group items} $groups {
    set row_y [group_row $group $items]
    foreach column [columns $items [expr {$column_width * $dbu}]] {
      set xs [lsort -real [lmap item $column {lindex $item 1}]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      foreach side {north south} {
        set half {}
        foreach item $column {
          set y [lindex $item 2]
          if {($side eq "north") == ($y >= $row_y)} {
            lappend half [list {*}$item [expr {abs($y - $row_y)}]]
          }
        }
        set half [lsort -real -index 3 $half]
        for {set first 0} {$first < [llength $half]} {incr first $rib_count} {
          set rib [lrange $half $first [expr {$first + $rib_count - 1}]]
          set point [outside_macros [list $x $row_y]]
          insert_buffer -net [get_nets [$root getName]] -load_pins [sta_pins [lmap item $rib {lindex $item 0}]] \
            -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [microns $point] -buffer_name ${name}_rib \
            -net_name ${name}_rib_net
          set reach [tcl::mathfunc::max {*}[lmap item $rib {distance $mux_point [lrange $item 1 2]}]]
          dict lappend group_ribs $group [list [[driver [[lindex $rib 0 0] getNet]] findITerm A] {*}$point $reach]
          lappend ribs [list [[driver [[lindex $rib 0 0] getNet]] findITerm A] {*}$point $reach]
        }
      }
    }
  }

  # regions along each row, each with its hub at the end nearest the mux
  set regions {}
  dict for {group items} $group_ribs {
    set by_distance [lsort -integer -index 4 [lmap item $items {list {*}$item [distance $mux_point [lrange $item 1 2]]}]]
    set region {}
    foreach item $by_distance {
      if {[llength $region] && ([llength $region] >= $region_count || \
          [lindex $item 4] - [lindex $region 0 4] > $region_width * $dbu)} {
        lappend regions $region
        set region {}
      }
      lappend region $item
    }
    if {[llength $region]} { lappend regions $region }
  }
  set hubs {}
  foreach region $regions {
    set entry [lrange [lindex $region 0] 1 2]
    set length [distance $mux_point $entry]
    set hop [expr {$hub_wire * $dbu - ([lindex $region end 4] - [lindex $region 0 4])}]
    set fraction [expr {$length > $hop ? ($length - $hop) / double($length) : 0.0}]
    set point [outside_macros [lmap from $mux_point to $entry {expr {round($from + $fraction * ($to - $from))}}]]
    insert_buffer -net [get_nets [$root getName]] -load_pins [sta_pins [lmap item $region {lindex $item 0}]] \
      -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [microns $point] -buffer_name ${name}_hub \
      -net_name ${name}_hub_net
    set reach [tcl::mathfunc::max {*}[lmap item $region {lindex $item 3}]]
    lappend hubs [list [[driver [[lindex $region 0 0] getNet]] findITerm A] {*}$point $reach]
  }
  set gate_hubs [lmap item [drive_clusters $root $gate_items [expr {1400 * $dbu}] 8 ${name}_gate_hub] {
    list {*}$item [distance $mux_point [lrange $item 1 2]]
  }]

  # starts beside the mux, with repeaters to each hub
  set tops {}
  foreach item [concat $hubs $gate_hubs] {
    lassign $item iterm x y reach
    lappend tops [list [repeat_to $iterm $mux_point [list $x $y] 0 ${name}_start] {*}$mux_point $reach]
  }
  set starts [lmap item $tops {lindex $item 0}]
  # The mux drives the two farthest starts and one root buffer beside it, which drives the others. A mux2_8
  # into eleven starts took 0.45 ns at the slow corner in the first trial of this tree, and the nearer starts
  # have that delay to spare.
  if {[llength $tops] > 3} {
    set tops [lsort -integer -decreasing -index 3 $tops]
    drive_clusters $root [lrange $tops 2 end] 0 100 ${name}_root
    set tops [lrange $tops 0 1]
  }
  puts [format "%s: %d registers, %d macro pins, %d gates, %d leaves, %d ribs in %d rows, %d regions, %d gate hubs" \
    $name [llength $registers] [llength $macro_pins] [llength $gates] [llength $leaves] [llength $ribs] \
    [dict size $groups] [llength $regions] [llength $gate_hubs]]

  list $ribs [concat $hubs $gate_hubs] $starts [lmap item [concat $leaves $gated_leaves] {lindex $item 0}]
}

# The leaves of each rib, the ribs of each hub and then the starts are balanced, each level on the timing that
# the one below left, so that a padded start carries a subtree that is already even. Each level leaves its
# children up to 0.17 ns early, and three such windows can add up, so every leaf is padded once more against
# the latest sink of the domain.
proc balance_tree {levels name} {
  lassign $levels ribs hubs starts leaves
  foreach level [list $ribs $hubs] {
    set groups {}
    foreach item $level {
      lappend groups [clock_inputs [output_net [[lindex $item 0] getInst]]]
    }
    balance $groups $name
  }
  balance [list $starts] $name
  balance [list $leaves] $name
}

# Leaves west and east of the macro field share a row through the middle of their own leaves. Leaves inside
# the field take the row along their channel or edge strip, because a rib from a row in another channel
# crossed a macro row and was routed round it (run r31: 4,015 um for a rib of 530 um).
set field_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set macro_rows [lsort -unique -integer -index 0 [lmap box $macro_boxes {list [lindex $box 1] [lindex $box 3]}]]
set corridors {}
set bottom [$core yMin]
foreach row $macro_rows {
  lappend corridors [list $bottom [lindex $row 0]]
  set bottom [lindex $row 1]
}
lappend corridors [list $bottom [$core yMax]]

proc leaf_group {x y} {
  global field_x0 field_x1 corridors
  if {$x < $field_x0} { return west }
  if {$x > $field_x1} { return east }
  set best {}
  foreach corridor $corridors {
    lassign $corridor y0 y1
    set miss [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $corridor] }
  }
  return [lindex $best 1]
}

proc group_row {group items} {
  if {$group in {west east}} {
    set ys [lmap item $items {lindex $item 2}]
    return [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  }
  expr {([lindex $group 0] + [lindex $group 1]) / 2}
}

set rib_count 8
set column_width 150
set region_count 8
set region_width 400
set hub_wire 1100

# controllers beside their pins
# The gate and mux of the clk_sys and clk_ro controllers stand just inside the core from the clock pin, so
# that the pin feed is one short wire and the trees start at the edge. The x2 gate and mux of the wrappers
# are too weak for a domain root at the slow corner, so the same functions at x4 and x8 are swapped in.
set controller_cells {}
foreach {port controller} {clk_sys u_clkctl_sys clk_ro u_clkctl_ro} {
  lassign [[$block findBTerm $port] getFirstPinLocation] valid pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
  foreach cell {u_gate/u_cell u_mux/u_cell} {
    set inst [sta::sta_to_db_inst [get_cells u_clocks/$controller/$cell]]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend controller_cells $inst
  }
}
lappend controller_cells [sta::sta_to_db_inst [get_cells u_clocks/u_hclk_mux/u_cell]]
foreach inst $controller_cells {
  set master [string map {sdlclkp_2 sdlclkp_4 mux2_2 mux2_8} [[$inst getMaster] getName]]
  $inst swapMaster [$db findMaster $master]
  $inst setPlacementStatus PLACED
}

# A clock gate or mux input on a feed is driven by the pin buffer or the last repeater itself. Registers
# on a feed, the controllers' own, are driven in groups of 150 um, and each group or root more than 300 um
# from the pin gets its own repeated wire.
proc buffer_feed {port} {
  global block dbu core tree_buffer
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] valid pin_x pin_y
  set pin_x [expr {min(max($pin_x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu)}]
  set pin_y [expr {min(max($pin_y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu)}]
  set pin_point [list $pin_x $pin_y]
  set loads [clock_inputs [$bterm getNet]]
  insert_buffer -net [get_nets $port] -buffer_cell $tree_buffer -location [microns $pin_point] \
    -buffer_name ${port}_feed -net_name ${port}_feed_net

  set roots {}
  set registers {}
  foreach iterm $loads {
    set item [list $iterm {*}[center [$iterm getInst]]]
    if {[regexp {sdlclkp|mux2} [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [list $item]
    } else {
      lappend registers $item
    }
  }
  set groups [concat $roots [clusters $registers [expr {150 * $dbu}] 48]]
  set distant 0
  foreach group $groups {
    set point [centroid $group]
    set target [lindex $group 0 0]
    set root [regexp {sdlclkp|mux2} [[[$target getInst] getMaster] getName]]
    if {$root && [distance $point $pin_point] < 300 * $dbu} continue
    if {!$root} {
      insert_buffer -net [get_nets [[$target getNet] getName]] -load_pins [sta_pins [lmap item $group {lindex $item 0}]] \
        -buffer_cell $tree_buffer -location [microns $point] -buffer_name ${port}_feed_group \
        -net_name ${port}_feed_group_net
      set target [[driver [$target getNet]] findITerm A]
    }
    if {[distance $point $pin_point] >= 300 * $dbu} {
      repeat_to $target $pin_point $point 0 ${port}_feed_repeat
      incr distant
    }
  }
  puts "feed $port: [llength $loads] loads in [llength $groups] groups, $distant of them distant"
}

# clock feeds from the pins
foreach port {clk_sys clk_ro hclk scan_clk} {
  buffer_feed $port
}

# The domain gates take the pin net itself, which saves the feed buffer's 0.27 ns on every domain sink at
# the slow corner. The feed buffer keeps the controllers' own registers.
foreach {port controller} {clk_sys u_clkctl_sys clk_ro u_clkctl_ro} {
  set gate_clock [[sta::sta_to_db_inst [get_cells u_clocks/$controller/u_gate/u_cell]] findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect [[$block findBTerm $port] getNet]
}

# domain trees in functional mode
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set trees {}
foreach {mux name} {u_clocks/u_clkctl_sys/u_mux/u_cell clk_sys_tree u_clocks/u_clkctl_ro/u_mux/u_cell clk_ro_tree
    u_clocks/u_hclk_mux/u_cell hclk_tree} {
  lappend trees $name [domain_tree $mux $name]
}

# balance on the global route of the legalized trees
detailed_placement
route_tree
foreach {name levels} $trees {
  balance_tree $levels $name
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# scan clock into the hclk tree
# In shift mode scan_clk drives all three trees, and sign-off holds its port skew to 1.2 ns. The hclk tree is
# about 1 ns shorter than clk_sys's, so its mux's scan clock input, which only the test modes use, is padded
# until the latest hclk sink is level with the latest clk_sys sink. The clk_ro tree is left as it is, since
# it has the insertion limit of clk_sys.
proc scan_input {mux} {
  foreach iterm [[sta::sta_to_db_inst [get_cells $mux]] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "S"} continue
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set source [driver $net]
      if {$source eq "NULL" || [$source findITerm A] eq "NULL"} {
        set net NULL
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$net ne "NULL" && [lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_clk] >= 0} {
      return $iterm
    }
  }
  error "no scan clock input found on $mux"
}
set shift_pins [list [get_ports test_mode] [get_ports scan_en] \
  [get_pins {u_clocks/u_clkctl_sys/u_scan_ready/Q u_clocks/u_clkctl_ro/u_scan_ready/Q}]]
foreach pins $shift_pins { set_case_analysis 1 $pins }
balance [list [list [scan_input u_clocks/u_clkctl_sys/u_mux/u_cell] [scan_input u_clocks/u_hclk_mux/u_cell]]] \
  hclk_tree_scan
foreach pins $shift_pins { unset_case_analysis $pins }
detailed_placement
foreach inst $controller_cells {
  $inst setPlacementStatus FIRM
}
check_placement -verbose

# constraints again, port budgets from the mean clock arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# setup repair at both corners
# Hold waits for the global route stage, which repairs it once on routed estimates.
repair_timing -setup -setup_margin 0.05 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations 5

# no spacing rule on the clock nets
# With a wider spacing on the nets between tree buffers (513 nets in run r07, 150 start, hub, root and rib
# nets in run r29) the global route did not converge: after each round of extra iterations the router dropped
# the rule from one more net and started again. The tree is routed at the default rule until the channels
# have room for it.

global_connect
write_db $results/4_cts.odb

# global-route estimate for the own clock check at the tree stage
file mkdir $results/clock_estimate
estimate_parasitics -global_routing -spef_file $results/clock_estimate/cts.spef

# insertion delay and skew at the slow corner in functional mode, by kind of sink
set field_left {}
set field_right {}
foreach box $macro_boxes {
  lappend field_left [lindex $box 0]
  lappend field_right [lindex $box 2]
}
set boundary [expr {([tcl::mathfunc::min {*}$field_right] + [tcl::mathfunc::max {*}$field_left]) / 2}]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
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
      if {[regexp {clkbuf|clkdlybuf|sdlclkp} $master]} {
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
