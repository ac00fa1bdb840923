# East strip fence for global placement
#
# The specification puts the trigger output, the accept unit and the readout sequencer in the east strip.
# Placed freely, half of the accept queue, the whole accept unit and the readout columns of the west
# rings went to the west band, and their nets crossed the ring field: the global route sent 64 of them
# over the rings, and the detailed route left about 2,400 of its 2,520 violations there (run r07).
#
# Global placement therefore runs with two fences: the east logic in a region over the east strip and
# the rest in a region over the west band, both ending 30 um short of the ring field, whose channels
# keep the mouths that the floorplan's soft blockages give them. The read-data capture registers stand
# beside their rings' dout1 pins, whose drive allows only a short wire, and are held there meanwhile. The netlist is flat, so only registers
# carry their unit's name. The east group takes
#  - the registers clocked by clk_ro (readout sequencer, read side of the rings and of the accept queue),
#  - the registers of the accept unit and the accept queue, the push registers and the trigger output
#    register of the store and the trigger unit,
#  - every other cell whose loads are all in the group or on east ports, or whose inputs all come from
#    the group or from east ports, repeated until nothing changes.
# The clock controllers and the transport register, which the placement stage places, stay out of both.
#
# The placer counts every placement blockage of the block against the free area of each region, which
# gave the east region a negative target density and stopped the placer (GPL-0305). The blockages are
# therefore lifted while the fences stand; no cell is placed outside the fences but the few that the
# placement stage places itself. The fences are removed and the blockages put back after global
# placement, so that the repairs and the legalizer work as before and the cells stay where global
# placement put them.

proc add_region {block name box members} {
  set dbu [$block getDbUnitsPerMicron]
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $members {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set region_area [expr {($ux - $lx) * ($uy - $ly)}]
  puts [format "%s fence: %d cells, %.0f um2 in %.0f um2 (%.1f%%)" $name [llength $members] $area \
    $region_area [expr {100.0 * $area / $region_area}]]
}

proc add_fences {block west_box east_box} {
  set dbu [$block getDbUnitsPerMicron]

  # blockages lifted
  set ::lifted_blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
      error "blockage of an instance: [[$blockage getInstance] getName]"
    }
    set box [$blockage getBBox]
    lappend ::lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] \
      [$blockage getMaxDensity]]
  }
  foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }

  set member [dict create]
  set seeds 0
  foreach pin [all_registers -clock clk_ro -clock_pins] {
    if {"clk_ro" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set inst [odb::dbITerm_getInst [sta::sta_to_db_pin $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict set member [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_clocks/* $name] || [string match */transport_* $name]} {
      if {[dict exists $member [$inst getName]]} { dict unset member [$inst getName] }
      continue
    }
    if {[regexp {^(u_store/u_accept/|u_store/u_queue/|u_store/push_|u_trigger/trig_word\[|trig_valid_reg)} $name]} {
      dict set member [$inst getName] 1
    }
  }
  set seeds [dict size $member]

  # east ports: pins on the east die edge
  set die_ux [[$block getDieArea] xMax]
  set east_nets [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [$bterm getFirstPinLocation] valid x y
    if {$valid && $x >= $die_ux - 2 * $dbu} { dict set east_nets [[$bterm getNet] getName] 1 }
  }

  # candidate cells: movable standard cells that are not registers
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $member [$inst getName]] || [string match u_clocks/* $name] || [string match *_reg* $name]} continue
    lappend candidates $inst
  }

  set rounds 0
  set changed 1
  while {$changed} {
    set changed 0
    incr rounds
    set rest {}
    foreach inst $candidates {
      set all_loads 1
      set any_load 0
      set all_drivers 1
      set any_driver 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} continue
            set any_load 1
            if {![dict exists $member [[$load getInst] getName]]} { set all_loads 0 }
          }
          if {[llength [$net getBTerms]]} {
            set any_load 1
            if {![dict exists $east_nets [$net getName]]} { set all_loads 0 }
          }
        } elseif {[$iterm isInputSignal]} {
          set driven 0
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set driven 1
            set any_driver 1
            if {![dict exists $member [[$driver getInst] getName]]} { set all_drivers 0 }
          }
          if {!$driven} {
            if {[dict exists $east_nets [$net getName]]} { set any_driver 1 } else { set all_drivers 0 }
          }
        }
      }
      if {($any_load && $all_loads) || ($any_driver && $all_drivers)} {
        dict set member [$inst getName] 1
        set changed 1
      } else {
        lappend rest $inst
      }
    }
    set candidates $rest
  }

  puts "east strip group: $seeds registers named, [dict size $member] cells after $rounds rounds"

  # read-data capture registers beside their ring's dout1 pins
  # Each capture register is put in the first row outside the halo of its ring's dout1 edge, centred under its
  # own pin, and held there through global placement, so that the macro output drives a few microns of wire.
  set halo [expr {10 * $dbu}]
  set row_height [expr {round(2.72 * $dbu)}]
  set core_ly [[$block getCoreArea] yMin]
  set ::pinned_registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> column]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
      lassign [$iterm getAvgXY] valid x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set row_y [expr {$core_ly + int(ceil(double([$box yMax] + $halo - $core_ly) / $row_height)) * $row_height}]
      } else {
        set row_y [expr {$core_ly + int(floor(double([$box yMin] - $halo - $core_ly) / $row_height) - 1) * $row_height}]
      }
      set register [$block findInst "u_store\\/g_ring\\\[$column\\\].u_ring\\/read_data\\\[$bit\\\]_reg"]
      if {$register eq "NULL"} {
        error "no read-data register for dout1\[$bit\] of ring $column"
      }
      set width [[$register getMaster] getWidth]
      $register setLocation [expr {$x - $width / 2}] $row_y
      $register setPlacementStatus FIRM
      lappend ::pinned_registers $register
      if {[dict exists $member [$register getName]]} { dict unset member [$register getName] }
    }
  }
  if {[llength $::pinned_registers] != 256} {
    error "[llength $::pinned_registers] read-data registers pinned, expected 256"
  }

  set east {}
  set west {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![string match CORE* [$master getType]]} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[string match u_clocks/* $name] || [string match */transport_* $name]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    if {[dict exists $member [$inst getName]]} { lappend east $inst } else { lappend west $inst }
  }
  add_region $block east_strip $east_box $east
  add_region $block west_band $west_box $west
}

proc remove_fences {block} {
  foreach register $::pinned_registers {
    $register setPlacementStatus PLACED
  }
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
  }
  if {[llength [$block getGroups]] || [llength [$block getRegions]]} {
    error "the placement fences were not removed"
  }
  foreach item $::lifted_blockages {
    lassign $item lx ly ux uy soft density
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    if {$soft} { $blockage setSoft }
    if {$density > 0} { $blockage setMaxDensity $density }
  }
  if {[llength [$block getBlockages]] != [llength $::lifted_blockages]} {
    error "placement blockages were not restored"
  }
}
