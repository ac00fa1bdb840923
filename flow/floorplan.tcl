read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
source flow/setup.tcl

read_verilog $results/1_synth.v
link_design ctu
source flow/rc.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rings by column
set sram_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $sram_master && [regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> column]} {
    set ring($column) $inst
  }
}
if {[array size ring] != 8} {
  error "found [array size ring] ring macros, expected 8"
}
set macro_width [expr {[$sram_master getWidth] / double($dbu)}]
set macro_height [expr {[$sram_master getHeight] / double($dbu)}]

# outline
# The outline was fixed at RTL freeze from the synthesized cell area of that netlist (427,555 um2) at 46%
# utilization and 1.3:1, so that a later change of synthesis cannot move it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_area [expr {8 * $macro_width * $macro_height}]
set frozen_cell_area 427555.0
set core_area [expr {($frozen_cell_area + $macro_area) / 0.46}]
set aspect 1.3

set row_height 2.72
set site_width 0.46
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# signals on met1 to met4, met5 carries power only
set_routing_layers -signal met1-met4 -clock met1-met4
$block setMinRoutingLayer [[[[ord::get_db] getTech] findLayer met1] getRoutingLevel]
$block setMaxRoutingLayer [[[[ord::get_db] getTech] findLayer met4] getRoutingLevel]

# macro field
# the east strip holds the trigger output, accept unit and readout sequencer. The west band takes the
# remaining width for the port units, merge network, histogram and leading-time unit
set east_strip 350.0
set column_gap 60.0
set field_width [expr {2 * $macro_width + $column_gap}]
set west_x [expr {round(($core_ux - $east_strip - $field_width) / $site_width) * $site_width}]
set east_x [expr {$west_x + $macro_width + $column_gap}]
set west_band [expr {$west_x - $core_lx}]

# The core height beside the macros is shared between the five channels, from the south, in the ratio of
# the heights that each channel was seen to route in the global routes of run r11 with the read-data
# registers beside the rings: the outer write channels at 70 and 60 um, the lower read channel at 94 um,
# the middle write channel at 128.6 um (it overflowed its west mouth at 108 um) and the upper read channel
# at 115 um (it overflowed its east half at 94 um).
set channel_nets {150 200 275 240 135}
set channel_space [expr {$core_height - 4 * $macro_height}]
set channel_total [tcl::mathop::+ {*}$channel_nets]
set channels [lmap nets $channel_nets {expr {$channel_space * $nets / double($channel_total)}}]
set planned_bottom {}
set bottom $core_ly
for {set row 0} {$row < 4} {incr row} {
  set bottom [expr {$bottom + [lindex $channels $row]}]
  lappend planned_bottom $bottom
  set bottom [expr {$bottom + $macro_height}]
}

# Each top edge is raised to a multiple of 6.9 um, the global route's tile. With the edges 0.8 um above
# a multiple (up to run r31), the first tile row of a channel held a sliver of the macro below, which
# left it almost no vertical capacity, and 52 of run r31's 97 overflow stood in those rows.
set row_bottom {}
foreach bottom $planned_bottom {
  set top [expr {ceil(($bottom + $macro_height) / 6.9) * 6.9}]
  lappend row_bottom [expr {round(($top - $macro_height) * 200) / 200.0}]
}

# ring c in row c/2, even columns west; rows 1 and 3 are mirrored so that port 0 faces the write channels
for {set column 0} {$column < 8} {incr column} {
  set row [expr {$column / 2}]
  set x [expr {$column % 2 ? $east_x : $west_x}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  place_macro -macro_name [$ring($column) getName] -location [list $x [lindex $row_bottom $row]] \
    -orientation $orientation -exact
  $ring($column) setPlacementStatus FIRM
}

# halos and keep-outs
set halo 10.0
set halo_dbu [expr {round($halo * $dbu)}]
foreach column [array names ring] {
  set box [$ring($column) getBBox]
  odb::dbBox_create $ring($column) $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# The placer fills the channels between the rings with logic, which then blocks the routes that
# enter them. Soft blockages keep the channels and 30 um of each mouth for wires. A band of four rows
# beside every macro edge that faces a channel stays free of them, for the read-data capture registers
# and for repair and ECO buffers next to the pins.
set mouth 30.0
set band [expr {$halo + 4 * 2.72}]
set field_lx [expr {$west_x - $mouth}]
set field_ux [expr {$east_x + $macro_width + $mouth}]
set channel_boxes [list \
  [list $field_lx $core_ly $field_ux [expr {[lindex $row_bottom 0] - $band}]] \
  [list $field_lx [expr {[lindex $row_bottom 0] + $macro_height + $band}] $field_ux [expr {[lindex $row_bottom 1] - $band}]] \
  [list $field_lx [expr {[lindex $row_bottom 1] + $macro_height + $band}] $field_ux [expr {[lindex $row_bottom 2] - $band}]] \
  [list $field_lx [expr {[lindex $row_bottom 2] + $macro_height + $band}] $field_ux [expr {[lindex $row_bottom 3] - $band}]] \
  [list $field_lx [expr {[lindex $row_bottom 3] + $macro_height + $band}] $field_ux $core_uy] \
  [list [expr {$west_x + $macro_width}] $core_ly $east_x $core_uy]]
foreach box $channel_boxes {
  lassign $box lx ly ux uy
  set blockage [odb::dbBlockage_create $block \
    [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
  $blockage setSoft
}

# scan flops before placement, so that placed timing sees them
# each flop is rebuilt on the scan twin of its own master, under its own name. OpenROAD's scan_replace
# picks the twins with an inverted output as well (sdfrbp_1 for dfrtp_1, 35.0 against 31.3 um2).
# Until the chains are stitched after global placement, each flop shifts from its own output, so that
# no scan pin floats and every endpoint stays constrained
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} continue
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  set output [expr {[dict exists $connections Q] ? [dict get $connections Q] : [dict get $connections Q_N]}]
  [$flop findITerm SCD] connect $output
}

# planned place of the clk_sys controller
# registers are given the centre of their unit's region (trigger and register bank in the west band,
# store logic in the east strip) and the rings their own clock pins
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach pin [get_pins -of_objects [all_registers -clock clk_sys] -filter "is_clock"] {
  set inst [odb::dbITerm_getInst [sta::sta_to_db_pin $pin]]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / double($dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  } elseif {[string match u_store/* [$inst getName]]} {
    set x [expr {$core_ux - $east_strip / 2}]
    set y [expr {($core_ly + $core_uy) / 2}]
  } else {
    set x [expr {$core_lx + $west_band / 2}]
    set y [expr {($core_ly + $core_uy) / 2}]
  }
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set clk_sys_x [expr {$sum_x / $sinks}]
set clk_sys_y [expr {$sum_y / $sinks}]

# pins
# west and east pins are on met3, north and south pins on met2, each centred on a routing track
set die_ux [expr {$core_ux + $margin_x}]
set die_uy [expr {$core_uy + $margin_y}]
set pin_order [open $results/pin_order.txt w]
set placed_pins {}

proc place_edge_pins {edge names positions} {
  global die_ux die_uy pin_order placed_pins
  foreach name $names position $positions {
    switch $edge {
      west  { set layer met3; set size {0.8 0.3}; set position [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]; set location [list 0 $position] }
      east  { set layer met3; set size {0.8 0.3}; set position [expr {0.34 + 0.68 * round(($position - 0.34) / 0.68)}]; set location [list $die_ux $position] }
      south { set layer met2; set size {0.28 0.8}; set position [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}]; set location [list $position 0] }
      north { set layer met2; set size {0.28 0.8}; set position [expr {0.23 + 0.46 * round(($position - 0.23) / 0.46)}]; set location [list $position $die_uy] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    puts $pin_order [format "%-5s %3d %-14s %10.3f" $edge [llength $placed_pins] $name $position]
    lappend placed_pins $name
  }
}

proc bus {name high} {
  set bits {}
  for {set bit 0} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc spread {names centre pitch} {
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  set positions {}
  for {set index 0} {$index < [llength $names]} {incr index} {
    lappend positions [expr {$first + $index * $pitch}]
  }
  return $positions
}

# west, hit columns in column order from the south, with clk_sys at mid-height between columns 3 and 4
# beside the clk_sys controller, whose place is the centroid of the clk_sys sinks
set column_band [expr {$core_height / 8}]
set clock_gap 8.0
for {set column 0} {$column < 8} {incr column} {
  set names {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names "hit_data\[[expr {32 * $column + $bit}]\]"
  }
  lappend names "hit_valid\[$column\]" "hit_ready\[$column\]"
  set centre [expr {$core_ly + ($column + 0.5) * $column_band + ($column < 4 ? -$clock_gap : $clock_gap)}]
  place_edge_pins west $names [spread $names $centre [expr {$column_band / [llength $names]}]]
  if {$column == 3} {
    place_edge_pins west clk_sys [list $clk_sys_y]
  }
}

# east, readout facing the lower read channel and trigger facing the middle write channel
set read_channel [expr {([lindex $row_bottom 0] + $macro_height + [lindex $row_bottom 1]) / 2}]
set names [concat clk_ro rst_ro_n ro_ready ro_valid ro_last [bus ro_data 31]]
place_edge_pins east $names [spread $names $read_channel 4.0]
set write_channel [expr {([lindex $row_bottom 1] + $macro_height + [lindex $row_bottom 2]) / 2}]
set names [concat trig_accept trig_valid [bus trig_word 31]]
place_edge_pins east $names [spread $names $write_channel 4.0]

# north, AHB-Lite over the register bank in the west band
set names [concat hclk hresetn hsel hready [bus htrans 1] hwrite [bus hsize 2] [bus haddr 11] \
  [bus hwdata 31] [bus hrdata 31] hreadyout hresp]
place_edge_pins north $names [spread $names [expr {$core_lx + $west_band / 2}] [expr {($west_band - 40) / [llength $names]}]]

# south, scan, test, reset and time mark pins below the clk_sys controller
set names [concat [bus scan_in 15] scan_clk scan_en test_mode time_sync rst_sys_n [bus scan_out 15]]
place_edge_pins south $names [spread $names $clk_sys_x 8.0]
close $pin_order

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_pins} {
    error "port [$bterm getName] has no edge"
  }
}

# well taps
# The rows are cut around the rings with their halos, and the 40 um pieces left in the vertical channel
# beside each ring row are dropped (narrower than 45 um), so that the channel holds no cell and no tap.
# Repair buffers of east-west nets stood there level with the rings in run r07, and their nets then
# crossed the rings on the horizontal layers that the rings block.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 45

# power grid
source flow/pdn.tcl

# figures for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block planned_clk_sys_x_um $clk_sys_x
odb::dbDoubleProperty_create $block planned_clk_sys_y_um $clk_sys_y

set report [open $results/reports/floorplan.txt w]
puts $report [format "synthesized cell area   %10.0f um2" $cell_area]
puts $report [format "macro area              %10.0f um2" $macro_area]
puts $report [format "core                    %8.2f x %8.2f um" $core_width $core_height]
puts $report [format "aspect                  %10.3f" [expr {$core_width / $core_height}]]
puts $report [format "utilization             %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "west band               %10.2f um" $west_band]
foreach row {0 1 2 3 4} {
  set south [expr {$row ? [lindex $row_bottom [expr {$row - 1}]] + $macro_height : $core_ly}]
  set north [expr {$row < 4 ? [lindex $row_bottom $row] : $core_uy}]
  puts $report [format "channel %d                 %8.2f um (planned %.2f)" $row [expr {$north - $south}] [lindex $channels $row]]
}
foreach row {0 1 2 3} {
  puts $report [format "row %d bottom            %10.3f um" $row [lindex $row_bottom $row]]
}
puts $report [format "planned clk_sys centroid %9.1f %9.1f um" $clk_sys_x $clk_sys_y]
close $report

write_db $results/2_floorplan.odb
