read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.3) > 0.02} {
  fail [format "aspect %.3f, expected 1.3 +- 0.02 (wider east-west)" $aspect]
}

# rings by column
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set macro_area [expr {$macro_area + [um [[$inst getBBox] getDX]] * [um [[$inst getBBox] getDY]]}]
  if {[regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
    set ring($column) $inst
  } else {
    fail "macro [$inst getName] is no ring"
  }
}
if {[lsort -integer [array names ring]] ne {0 1 2 3 4 5 6 7}} {
  fail "rings found for columns [lsort -integer [array names ring]], expected 0 to 7"
}

# utilization at the floorplan stage
# cell area is the synthesized netlist's, stored by the floorplan stage; macro and core area are measured here
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  fail "the database has no synthesized cell area"
} else {
  set utilization [expr {100 * ([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  if {abs($utilization - 46.0) > 1.0} {
    fail [format "floorplan utilization %.2f%%, expected 46 +- 1%%" $utilization]
  }
}

# macro columns, rows and orientation
foreach column [lsort -integer [array names ring]] {
  set inst $ring($column)
  set box [$inst getBBox]
  set row [expr {$column / 2}]
  set expected [expr {$row % 2 ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "ring $column in row $row is [$inst getOrient], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "ring $column is [$inst getPlacementStatus], expected FIRM"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    fail "ring $column is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "ring $column is outside the core"
  }
  set top [um [$box yMax]]
  set remainder [expr {fmod($top, 6.9)}]
  if {min($remainder, 6.9 - $remainder) > 0.01} {
    fail [format "ring %d top edge %.3f um is not on a multiple of 6.9 um" $column $top]
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < 5000 || [$halo yMin] < 5000 || [$halo xMax] < 5000 || [$halo yMax] < 5000} {
    fail "ring $column has no halo of at least 5 um"
  }
}

if {[array size ring] == 8} {
  for {set row 0} {$row < 4} {incr row} {
    set west [$ring([expr {2 * $row}]) getBBox]
    set east [$ring([expr {2 * $row + 1}]) getBBox]
    if {[$west yMin] != [$east yMin]} {
      fail "rings [expr {2 * $row}] and [expr {2 * $row + 1}] are not in one row"
    }
    if {[$west xMin] != [[$ring(0) getBBox] xMin] || [$east xMin] != [[$ring(1) getBBox] xMin]} {
      fail "row $row is not in the west and east macro columns"
    }
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    if {$gap < 49.99 || $gap > 60.01} {
      fail [format "channel between the macro columns in row %d is %.1f um, expected 50 to 60 um" $row $gap]
    }
  }
  set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set field_centre [expr {([[$ring(0) getBBox] xMin] + [[$ring(1) getBBox] xMax]) / 2}]
  if {$field_centre <= $core_centre} {
    fail "the macro field is not east of the core centre"
  }
  set bottoms {}
  set tops {}
  for {set row 0} {$row < 4} {incr row} {
    lappend bottoms [[$ring([expr {2 * $row}]) getBBox] yMin]
    lappend tops [[$ring([expr {2 * $row}]) getBBox] yMax]
  }
  set channels [list [um [expr {[lindex $bottoms 0] - [$core yMin]}]]]
  for {set row 1} {$row < 4} {incr row} {
    lappend channels [um [expr {[lindex $bottoms $row] - [lindex $tops [expr {$row - 1}]]}]]
  }
  lappend channels [um [expr {[$core yMax] - [lindex $tops 3]}]]
  # heights from the specification's channel table, each within the 6.9 um step of the macro edges
  foreach index {0 1 2 3 4} planned {69.1 92.2 126.7 110.6 62.2} {
    set height [lindex $channels $index]
    if {abs($height - $planned) > 7.0} {
      fail [format "channel %d is %.1f um high, planned %.1f um" $index $height $planned]
    }
  }
  puts [format "channels from the south: %s um" [join [lmap height $channels {format %.1f $height}] " "]]

  # soft blockages over every channel
  set centres {}
  foreach index {0 1 2 3 4} bottom [concat [$core yMin] $tops] top [concat $bottoms [$core yMax]] {
    lappend centres [list [expr {([[$ring(0) getBBox] xMax] + [[$ring(1) getBBox] xMin]) / 2 - 100000}] [expr {($bottom + $top) / 2}]]
  }
  lappend centres [list [expr {([[$ring(0) getBBox] xMax] + [[$ring(1) getBBox] xMin]) / 2}] [expr {([lindex $tops 1] + [lindex $bottoms 2]) / 2 + 300000}]]
  foreach centre $centres {
    lassign $centre x y
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail [format "no soft blockage at channel point %.1f %.1f um" [um $x] [um $y]]
    }
  }
}

# keep-outs around the rings
foreach column [array names ring] {
  set intruders {}
  set keepout [$ring($column) getBBox]
  set halo [$ring($column) getHalo]
  if {$halo eq "NULL"} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] - [$halo xMin] && [$box xMin] < [$keepout xMax] + [$halo xMax] &&
        [$box yMax] > [$keepout yMin] - [$halo yMin] && [$box yMin] < [$keepout yMax] + [$halo yMax]} {
      lappend intruders [$inst getName]
    }
  }
  if {[llength $intruders]} {
    fail "[llength $intruders] cells lie in the keep-out of ring $column, first [lindex $intruders 0]"
  }
}

# pin sides
proc expected_edge {name} {
  switch -regexp -- $name {
    {^(hit_|clk_sys$)} { return west }
    {^(trig_|ro_|clk_ro$|rst_ro_n$)} { return east }
    {^(hclk|hresetn|hsel|haddr|hwrite|htrans|hsize|hready|hwdata|hrdata|hreadyout|hresp)(\[|$)} { return north }
    {^(rst_sys_n|time_sync|scan_clk|scan_en|test_mode|scan_in|scan_out)(\[|$)} { return south }
  }
  return unknown
}

set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  dict set pin_layers $layer 1
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set expected [expected_edge $name]
  if {$edge ne $expected} {
    fail "port $name is on the $edge edge, expected $expected"
  }
  set position($name) [list $x $y]
}
foreach layer [dict keys $pin_layers] {
  if {$layer ni {met2 met3}} {
    fail "pins on $layer"
  }
}

# hit columns in order from the south
for {set column 0} {$column < 7} {incr column} {
  set highest {}
  set lowest {}
  foreach name [array names position "hit_*"] {
    if {[regexp {^hit_data\[(\d+)\]$} $name -> bit]} {
      set owner [expr {$bit / 32}]
    } elseif {[regexp {^hit_(valid|ready)\[(\d+)\]$} $name -> kind owner]} {
    } else {
      continue
    }
    set y [lindex $position($name) 1]
    if {$owner == $column} { lappend highest $y }
    if {$owner == $column + 1} { lappend lowest $y }
  }
  if {[llength $highest] && [llength $lowest] && [tcl::mathfunc::max {*}$highest] >= [tcl::mathfunc::min {*}$lowest]} {
    fail "hit pins of column $column are not all south of column [expr {$column + 1}]"
  }
}

# clk_sys level with its controller's planned place
set planned [odb::dbDoubleProperty_find $block planned_clk_sys_y_um]
if {$planned eq "NULL" || ![info exists position(clk_sys)]} {
  fail "no planned clk_sys controller place or no clk_sys pin"
} else {
  set offset [expr {abs([um [lindex $position(clk_sys) 1]] - [$planned getValue])}]
  if {$offset > 10.0} {
    fail [format "clk_sys pin is %.1f um from the level of the planned controller" $offset]
  }
}

# signal routing layers
set met1 [[$tech findLayer met1] getRoutingLevel]
set met4 [[$tech findLayer met4] getRoutingLevel]
if {[$block getMinRoutingLayer] != $met1 || [$block getMaxRoutingLayer] != $met4} {
  fail "signal routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected met1 to met4"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts [format "check_floorplan: pass (aspect %.3f, utilization %.2f%%)" $aspect $utilization]
