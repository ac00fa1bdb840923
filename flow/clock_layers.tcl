# Clock nets between tree cells on met3 and met4
# The global router gives a clock net that drives no register clock pin the clock layer range (met3 to
# met4), but where those layers are full it lays part of the net on met1 or met2 instead. On run r37's
# global route the clk_ro hub net into the channel between rings 5 and 7 ran 690 um on met1 along that
# channel, and a clk_sys rib net west of the macro field 670 um on met2. A global route of the tree
# stage's database alone keeps both on met3 and met4; the route after the global-route stage's placement
# repairs, with more nets in the same channels, does not. These nets gave the tree slew misses at the slow
# corner (0.618 and 0.818 ns against 0.5 ns).
#
# Before each detailed route the guides of such a net are moved up, tile for tile: met1 to met3 and met2
# to met4, which keeps each guide's direction, and every tile that holds one of the net's pins gets
# guides from li1 to met4 for the pin's access. The detailed router then lays the net on met3 and met4
# and finds the tracks there. With only_unrouted set, nets that still hold wires are left as they are
# (the incremental routes of the ECO stage); otherwise a net whose guides move loses its wires.
# Returns the number of nets moved up.
proc clock_guides_up {block only_unrouted} {
  set tech [[ord::get_db] getTech]
  foreach name {li1 met1 met2 met3 met4} {
    set layer($name) [$tech findLayer $name]
  }
  array set up {li1 li1 met1 met3 met2 met4 met3 met3 met4 met4}
  set tile [$block getGCellTileSize]
  set register_clocks [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_clocks [sta::sta_to_db_pin $pin] 1
  }
  set moved 0
  set low_total 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {$only_unrouted && [$net getWire] ne "NULL"} continue
    set leaf 0
    set pin_tiles {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $register_clocks $iterm]} {
        set leaf 1
        break
      }
      set box [$iterm getBBox]
      lappend pin_tiles [list [expr {(([$box xMin] + [$box xMax]) / 2) / $tile}] [expr {(([$box yMin] + [$box yMax]) / 2) / $tile}]]
    }
    if {$leaf || [llength [$net getBTerms]]} continue
    set pin_tiles [lsort -unique $pin_tiles]
    # met1 and met2 outside the pin tiles
    set low 0
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      set via [expr {[$guide getViaLayer] eq "NULL" ? $name : [[$guide getViaLayer] getName]}]
      lappend guides [list $name $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$name ni {met1 met2}} continue
      for {set x [expr {[$box xMin] / $tile}]} {$x * $tile < [$box xMax]} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y * $tile < [$box yMax]} {incr y} {
          if {[list $x $y] ni $pin_tiles} { incr low $tile }
        }
      }
    }
    if {!$low} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide name via x1 y1 x2 y2
      odb::dbGuide_create $net $layer($up($name)) $layer($up($via)) [odb::new_Rect $x1 $y1 $x2 $y2] 0
    }
    foreach pin_tile $pin_tiles {
      lassign $pin_tile x y
      set box [odb::new_Rect [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]]
      foreach {name via} {li1 met1 met1 met2 met2 met3 met3 met4 met4 met4} {
        odb::dbGuide_create $net $layer($name) $layer($via) $box 0
      }
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr moved
    incr low_total $low
  }
  puts [format "clock nets moved up to met3 and met4: %d, with %.0f um of met1 and met2 guides outside their pin tiles" \
    $moved [expr {$low_total / double([$block getDbUnitsPerMicron])}]]
  return $moved
}
