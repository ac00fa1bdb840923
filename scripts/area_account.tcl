foreach variable {SYNTH_NETLIST FINAL_DB} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "AREA ACCOUNT FAIL: $variable is not set or not readable"
    exit 1
  }
}

proc fail {message} {
  puts "AREA ACCOUNT FAIL: $message"
  exit 1
}

read_db $::env(FINAL_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(FINAL_DB) holds no block" }
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# synthesized cells
# Yosys writes one cell per line as "master name (". The database escapes brackets and the hierarchy
# separator of an escaped name, so the names are compared in that form.
set netlist [open $::env(SYNTH_NETLIST)]
set modules 0
set top {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> module]} {
    incr modules
    set top $module
    continue
  }
  if {![regexp {^\s+(\S+)\s+(\S+)\s+\($} $line -> master_name name]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { fail "netlist cell $name is a $master_name, which the database's libraries do not hold" }
  if {[string index $name 0] eq "\\"} { set name [string range $name 1 end] }
  set synth_master([regsub -all {([][/])} $name {\\\1}]) $master
}
close $netlist
if {$modules != 1} { fail "$::env(SYNTH_NETLIST) holds $modules modules, expected one flat module" }
if {$top ne [$block getName]} { fail "netlist module $top, database block [$block getName]" }
if {![array size synth_master]} { fail "no cell read from $::env(SYNTH_NETLIST)" }

set found 0
foreach name [array names synth_master] {
  if {[$block findInst $name] ne "NULL"} { incr found }
}
# the flow takes out a few synthesized cells (18 of 42,606 in run r10), a wrong netlist misses most names
set synth_count [array size synth_master]
if {$found < 0.95 * $synth_count} {
  fail "only $found of $synth_count synthesized cells are in the database, so the netlist is not the one it was built from"
}

# classes
# Physical cells are found by master, new cells by the names that the flow gives them:
# repair_design and repair_timing (wire, load_slew, max_cap, max_length, rebuffer, clone, hold, input, output),
# flow/repeaters.tcl (repeater), the fanout split and the read-data waypoints in flow/place.tcl (split,
# read_waypoint), flow/cts.tcl (the domain trees,
# the pin feeds and the clkbuf and clkload cells of clock_tree_synthesis), flow/eco.tcl (eco_hold,
# port_buffer_) and the antenna repair (ANTENNA_).
set physical_classes {
  tap {sky130_fd_sc_hd__tapvpwrvgnd_*}
  fill {sky130_fd_sc_hd__fill_*}
  decap {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__lpflow_decapkapwr_*}
  tie {sky130_fd_sc_hd__conb_*}
}
set new_classes {
  repair {name {wire* load_slew* max_cap* max_length* rebuffer* clone*}}
  repeater {name {repeater* split*}}
  waypoint {name {read_waypoint*}}
  clock {name {clk_sys_tree_* clk_ro_tree_* hclk_tree_* clk_sys_feed* clk_ro_feed* hclk_feed* scan_clk_feed* clkbuf_* clkload*}}
  hold {name {hold* eco_hold*} master {sky130_fd_sc_hd__dlygate*}}
  antenna {name {ANTENNA_*}}
  port {name {input* output* port_buffer_*}}
}
set class_title {
  scan {scan replacement of synthesized flops}
  resize {resizing of synthesized cells}
  removed {synthesized cells removed}
  repair {repair buffers of repair_design and repair_timing}
  repeater {buf_8 repeaters of the flow (chain replacement, fanout split)}
  waypoint {read-data waypoints of the placement}
  clock {clock tree, with the controller swap}
  hold {hold buffers and delay cells}
  antenna {antenna diodes}
  port {port buffers}
  unclassified {unclassified new cells}
}
set logic_order {scan resize removed repair repeater waypoint clock hold antenna port unclassified}
set physical_order {tap fill decap tie}

# the controllers' gates and muxes are swapped to stronger cells in flow/cts.tcl
set controller_pattern {u_clocks/*/u_cell}

foreach class [concat $logic_order $physical_order] {
  set count($class) 0
  set grown($class) 0.0
  set final_area($class) 0.0
}
set pattern_hits {}
set resize_steps {}
set resize_area {}
set unclassified {}
set synth_logic 0.0
set synth_logic_cells 0
set final_logic 0.0
set macros 0

foreach class $physical_order {
  foreach pattern [dict get $physical_classes $class] { dict set pattern_hits "$class master $pattern" 0 }
}
foreach class [dict keys $new_classes] {
  foreach kind {name master} {
    if {![dict exists $new_classes $class $kind]} continue
    foreach pattern [dict get $new_classes $class $kind] { dict set pattern_hits "$class $kind $pattern" 0 }
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain_name [string map {\\ {}} $name]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set seen($name) 1
    continue
  }
  set cell_area [area $master]

  set matches {}
  foreach class $physical_order {
    foreach pattern [dict get $physical_classes $class] {
      if {[string match $pattern $master_name]} {
        lappend matches $class
        dict incr pattern_hits "$class master $pattern"
      }
    }
  }
  set synthesized [info exists synth_master($name)]
  if {!$synthesized} {
    foreach class [dict keys $new_classes] {
      foreach kind {name master} {
        if {![dict exists $new_classes $class $kind]} continue
        set subject [expr {$kind eq "name" ? $plain_name : $master_name}]
        foreach pattern [dict get $new_classes $class $kind] {
          if {[string match $pattern $subject]} {
            lappend matches $class
            dict incr pattern_hits "$class $kind $pattern"
          }
        }
      }
    }
  }
  set matches [lsort -unique $matches]
  if {[llength $matches] > 1} { fail "$plain_name ($master_name) matches the classes $matches" }

  # physical cells stand apart from the logic figure, synthesized ties included
  if {[lindex $matches 0] in $physical_order} {
    set class [lindex $matches 0]
    incr count($class)
    set final_area($class) [expr {$final_area($class) + $cell_area}]
    if {$synthesized} { set seen($name) 1 }
    continue
  }

  set final_logic [expr {$final_logic + $cell_area}]
  if {$synthesized} {
    set seen($name) 1
    set before $synth_master($name)
    set before_area [area $before]
    set synth_logic [expr {$synth_logic + $before_area}]
    incr synth_logic_cells
    set resize_class resize
    if {[string match $controller_pattern $plain_name]} { set resize_class clock }
    set twin NULL
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$before getName] -> flop] &&
        [regexp {^sky130_fd_sc_hd__se?df} $master_name]} {
      set twin [$db findMaster sky130_fd_sc_hd__s$flop]
      if {$twin eq "NULL"} { fail "[$before getName] of $plain_name has no scan twin in the libraries" }
    }
    if {$twin ne "NULL"} {
      incr count(scan)
      set grown(scan) [expr {$grown(scan) + [area $twin] - $before_area}]
      set before_area [area $twin]
    }
    if {$master_name ne [$before getName] && ($twin eq "NULL" || $master_name ne [$twin getName])} {
      incr count($resize_class)
    }
    set grown($resize_class) [expr {$grown($resize_class) + $cell_area - $before_area}]
    if {$resize_class eq "resize" && abs($cell_area - $before_area) > 0.001} {
      set step "[regsub {^sky130_fd_sc_hd__} [expr {$twin eq "NULL" ? [$before getName] : [$twin getName]}] {}] to [regsub {^sky130_fd_sc_hd__} $master_name {}]"
      dict incr resize_steps $step
      if {![dict exists $resize_area $step]} { dict set resize_area $step 0.0 }
      dict set resize_area $step [expr {[dict get $resize_area $step] + $cell_area - $before_area}]
    }
    continue
  }

  set class [expr {[llength $matches] ? [lindex $matches 0] : "unclassified"}]
  if {$class eq "unclassified"} { lappend unclassified "$plain_name $master_name" }
  incr count($class)
  set grown($class) [expr {$grown($class) + $cell_area}]
  set final_area($class) [expr {$final_area($class) + $cell_area}]
}

# synthesized cells that the flow took out
foreach name [array names synth_master] {
  if {[info exists seen($name)]} continue
  set master $synth_master($name)
  if {[$master isBlock]} { fail "macro $name of the netlist is not in the database" }
  set physical 0
  foreach class $physical_order {
    foreach pattern [dict get $physical_classes $class] {
      if {[string match $pattern [$master getName]]} { set physical 1 }
    }
  }
  if {$physical} continue
  incr count(removed)
  incr synth_logic_cells
  set synth_logic [expr {$synth_logic + [area $master]}]
  set grown(removed) [expr {$grown(removed) - [area $master]}]
}

set growth [expr {$final_logic - $synth_logic}]
set sum 0.0
foreach class $logic_order { set sum [expr {$sum + $grown($class)}] }
if {abs($sum - $growth) > 0.01} { fail [format "classes add up to %.2f um2, the growth is %.2f um2" $sum $growth] }
if {$growth <= 0} { fail [format "no growth (%.1f um2), so the database is not a layout of this netlist" $growth] }

# report
puts "synthesized netlist: $::env(SYNTH_NETLIST), $synth_count cells, $found of them in the layout"
puts "final layout: $::env(FINAL_DB), [llength [$block getInsts]] instances, $macros macros left out"
puts ""
puts [format "%-62s %8s %12s %7s" [string repeat = 62] "========" "============" "======="]
puts [format "%-62s %8s %12s %7s" "class" "cells" "um2" "share"]
puts [format "%-62s %8s %12s %7s" [string repeat = 62] "========" "============" "======="]
puts [format "%-62s %8d %12.1f %7s" "synthesized logic" $synth_logic_cells $synth_logic ""]
foreach class $logic_order {
  puts [format "%-62s %8d %+12.1f %6.1f%%" [dict get $class_title $class] $count($class) $grown($class) \
          [expr {100.0 * $grown($class) / $growth}]]
}
puts [format "%-62s %8s %+12.1f %6.1f%%" "growth" "" $growth 100.0]
puts [format "%-62s %8s %12.1f %7s" "final logic" "" $final_logic ""]
foreach class $physical_order {
  puts [format "%-62s %8d %12.1f %7s" "$class cells, not in the logic figure" $count($class) $final_area($class) ""]
}
puts [format "%-62s %8s %12s %7s" [string repeat = 62] "========" "============" "======="]
puts [format "\nlogic area %.1f um2 against %.1f um2 synthesized, %+.1f%%" $final_logic $synth_logic \
        [expr {100.0 * $growth / $synth_logic}]]
puts "cell counts of scan and resize are the cells changed; the clock line counts new cells and swapped controller cells"

puts "\nlargest resizing steps of synthesized cells"
foreach {step grown_area} [lrange [lsort -stride 2 -index 1 -real -decreasing $resize_area] 0 23] {
  puts [format "  %-40s %6d %+10.1f um2" $step [dict get $resize_steps $step] $grown_area]
}

puts "\npatterns and the cells they match"
dict for {key hits} $pattern_hits {
  puts [format "  %-52s %7d" $key $hits]
}

puts "\nunclassified new cells: [llength $unclassified]"
foreach item $unclassified { puts "  $item" }

# where the buffers stand
# Regions come from the macro field: the west band and east strip beside it, the horizontal channels
# between its rows and the vertical channel between its columns.
set field_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend field_boxes [$inst getBBox] }
}
if {[llength $field_boxes] == 0} { fail "no macro in the database, so the field regions cannot be formed" }
set field_x0 [tcl::mathfunc::min {*}[lmap box $field_boxes {$box xMin}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $field_boxes {$box xMax}]]
set rows [lsort -integer -unique [lmap box $field_boxes {$box yMin}]]
set columns [lsort -integer -unique [lmap box $field_boxes {$box xMin}]]
set row_top {}
foreach y $rows {
  set top 0
  foreach box $field_boxes { if {[$box yMin] == $y} { set top [expr {max($top, [$box yMax])}] } }
  lappend row_top $top
}
set column_right {}
foreach x $columns {
  set right 0
  foreach box $field_boxes { if {[$box xMin] == $x} { set right [expr {max($right, [$box xMax])}] } }
  lappend column_right $right
}

proc region {x y} {
  global field_x0 field_x1 rows row_top columns column_right
  if {$x < $field_x0} { return "west band" }
  if {$x >= $field_x1} { return "east strip" }
  set last [expr {[llength $rows] - 1}]
  if {$y < [lindex $rows 0]} { return "channel below row 0" }
  if {$y >= [lindex $row_top end]} { return "channel above row $last" }
  for {set row 0} {$row < $last} {incr row} {
    if {$y >= [lindex $row_top $row] && $y < [lindex $rows [expr {$row + 1}]]} {
      return "channel between rows $row and [expr {$row + 1}]"
    }
  }
  for {set column 0} {$column < [llength $columns] - 1} {incr column} {
    if {$x >= [lindex $column_right $column] && $x < [lindex $columns [expr {$column + 1}]]} {
      return "vertical channel"
    }
  }
  return "over a macro"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# the cell at the head of the chain of new buffers that feeds a buffer: a macro, synthesized logic or a port
proc chain_source {inst} {
  global synth_master
  for {set step 0} {$step < 200} {incr step} {
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq "NULL"} { return {none {}} }
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return {port {}} }
    if {[[$driver getMaster] isBlock]} { return [list macro [$driver getName]] }
    if {[info exists synth_master([$driver getName])]} { return [list logic [$driver getName]] }
    set inst $driver
  }
  return {chain {}}
}

set studied {repair repeater hold clock}
foreach class $studied {
  set where($class) {}
  set lengths($class) {}
  set crossing($class) 0
  set entering($class) 0
  set sources($class) {}
  set masters($class) {}
  set region_lengths($class) {}
  set master_area($class) {}
  set source_area($class) {}
  set region_area($class) {}
  set ring_region($class) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists synth_master($name)]} continue
  set plain_name [string map {\\ {}} $name]
  set class {}
  foreach candidate $studied {
    foreach pattern [dict get $new_classes $candidate name] {
      if {[string match $pattern $plain_name]} { set class $candidate }
    }
  }
  if {$class eq ""} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr where($class) [region $x $y]
  set master_name [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
  dict incr masters($class) $master_name
  set cell_area [area [$inst getMaster]]
  if {![dict exists $master_area($class) $master_name]} { dict set master_area($class) $master_name 0.0 }
  dict set master_area($class) $master_name [expr {[dict get $master_area($class) $master_name] + $cell_area}]
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  lassign [net_box $net] x0 y0 x1 y1
  lappend lengths($class) [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  if {$x0 < $field_x0 && $x1 >= $field_x1} { incr crossing($class) }
  if {$x1 >= $field_x0 && $x0 < $field_x1 && ($x0 < $field_x0 || $x1 >= $field_x1)} { incr entering($class) }
  lassign [chain_source $inst] kind head
  set source [dict get {macro "a ring output" logic "synthesized logic" port "an input port" none "no input" chain "a chain of over 200 buffers"} $kind]
  dict incr sources($class) $source
  if {$kind eq "macro"} { dict incr ring_region($class) [region $x $y] }
  if {![dict exists $source_area($class) $source]} { dict set source_area($class) $source 0.0 }
  dict set source_area($class) $source [expr {[dict get $source_area($class) $source] + $cell_area}]
  set length [lindex $lengths($class) end]
  dict lappend region_lengths($class) [region $x $y] $length
  if {![dict exists $region_area($class) [region $x $y]]} { dict set region_area($class) [region $x $y] 0.0 }
  dict set region_area($class) [region $x $y] [expr {[dict get $region_area($class) [region $x $y]] + $cell_area}]
}

puts "\nnew buffers by region (cell centre), and the nets they drive (half perimeter of the pins)"
foreach class $studied {
  set cells 0
  dict for {place hits} $where($class) { incr cells $hits }
  puts "\n[dict get $class_title $class]: $cells cells, [llength $lengths($class)] with an output net"
  foreach {place hits} [lsort -stride 2 -index 1 -integer -decreasing $where($class)] {
    set text [format "  %-34s %6d" $place $hits]
    if {[dict exists $region_lengths($class) $place]} {
      set sorted [lsort -real [dict get $region_lengths($class) $place]]
      set over 0
      foreach length $sorted { if {$length > 200.0} { incr over } }
      append text [format " %9.1f um2   net median %5.0f um, longest %5.0f um, %5d over 200 um" \
                     [dict get $region_area($class) $place] [lindex $sorted [expr {[llength $sorted] / 2}]] \
                     [lindex $sorted end] $over]
    }
    puts $text
  }
  puts "  masters:"
  foreach {master hits} [lrange [lsort -stride 2 -index 1 -integer -decreasing $masters($class)] 0 15] {
    puts [format "    %-32s %6d %10.1f um2" $master $hits [dict get $master_area($class) $master]]
  }
  set total [llength $lengths($class)]
  if {$total == 0} continue
  set sorted [lsort -real $lengths($class)]
  set over 0
  foreach length $sorted { if {$length > 200.0} { incr over } }
  puts [format "  net length median %.0f um, 90th percentile %.0f um, longest %.0f um, %d over 200 um" \
          [lindex $sorted [expr {$total / 2}]] [lindex $sorted [expr {int(0.9 * ($total - 1))}]] \
          [lindex $sorted end] $over]
  puts "  nets that span the macro field east to west: $crossing($class), nets with pins inside and outside its width: $entering($class)"
  puts "  the chain of new buffers above the cell starts at:"
  foreach {source hits} [lsort -stride 2 -index 1 -integer -decreasing $sources($class)] {
    puts [format "    %-32s %6d %10.1f um2" $source $hits [dict get $source_area($class) $source]]
  }
  if {[dict size $ring_region($class)]} {
    puts "  cells on chains from a ring output, by place: [lsort -stride 2 -index 1 -integer -decreasing $ring_region($class)]"
  }
}
# loads of the macro outputs
# Each macro output is followed through the new buffers to the synthesized cells that it reaches.
proc reached {net depth} {
  global synth_master
  set loads {}
  if {$depth > 200} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists synth_master([$inst getName])] || [[$inst getMaster] isBlock]} {
      lappend loads [list $inst $depth]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend loads {*}[reached [$out getNet] [expr {$depth + 1}]] }
    }
  }
  return $loads
}

set ring_loads {}
set ring_stages {}
set ring_distance {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] valid pin_x pin_y
    foreach item [reached [$iterm getNet] 0] {
      lassign $item load depth
      set box [$load getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict incr ring_loads [region $x $y]
      dict incr ring_stages $depth
      lappend ring_distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    }
  }
}
puts "\nsynthesized cells that the macro outputs reach through new buffers: [llength $ring_distance]"
foreach {place hits} [lsort -stride 2 -index 1 -integer -decreasing $ring_loads] {
  puts [format "  %-34s %6d" $place $hits]
}
if {[llength $ring_distance]} {
  set sorted [lsort -real $ring_distance]
  puts [format "  distance from the macro pin: median %.0f um, longest %.0f um" \
          [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
  puts "  loads by the number of new buffers between pin and load:"
  foreach {depth hits} [lsort -stride 2 -index 0 -integer $ring_stages] {
    puts [format "    %2d buffers %6d" $depth $hits]
  }
}

puts "\nAREA ACCOUNT DONE"
