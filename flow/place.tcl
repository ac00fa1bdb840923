source flow/setup.tcl
read_db $results/3_1_global_place.odb
source flow/rc.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1


# clock controllers at the centroid of their domain's sinks
# the clock mux and gate of each controller are moved there, so that the tree grows from the middle of
# its sinks and the input wire from the pin carries the rest of the distance
set controller_report [open $results/reports/clock_controllers.txt w]
foreach {clock controller} {clk_sys u_clkctl_sys clk_ro u_clkctl_ro} {
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
    set box [[odb::dbITerm_getInst [sta::sta_to_db_pin $pin]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set x [expr {round($sum_x / $sinks)}]
  set y [expr {round($sum_y / $sinks)}]
  foreach cell {u_gate/u_cell u_mux/u_cell} {
    set inst [sta::sta_to_db_inst [get_cells u_clocks/$controller/$cell]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts $controller_report [format "%-8s %6d sinks, centroid %8.1f %8.1f um" $clock $sinks \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $controller_report

# transport register of the trigger word in the middle write channel
# The specification puts it halfway across the macro field, between the output stage in the west band and
# the east output register, in the channel between the second and third ring rows, at the vertical
# channel. Legalization moves it to the nearest free sites.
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
set transport_x [expr {([tcl::mathfunc::min {*}$field_lx] + [tcl::mathfunc::max {*}$field_ux]) / 2}]
set transport_y [expr {($channel_ly + $channel_uy) / 2}]
set transport [get_cells u_trigger/u_trig_out/transport_*]
if {[llength $transport] == 0} {
  error "no transport registers found"
}
foreach cell $transport {
  set inst [sta::sta_to_db_inst $cell]
  $inst setLocation $transport_x $transport_y
  $inst setPlacementStatus PLACED
}
puts [format "%d transport registers at %.1f %.1f um" [llength $transport] [expr {$transport_x / double($dbu)}] [expr {$transport_y / double($dbu)}]]

# time unit beside the time_sync pin
# time_sync enters the coarse time counter and the admission time (now_next - D) through a 17-bit
# increment and a 17-bit subtraction, behind an input budget of 5.3 ns at the port. Global placement
# leaves these cells where the counter's loads pull them: at the east edge of the west band, level
# with the third ring row, about 1,600 um from the pin, with the admission time registers a further
# 600 um west among the port units, and the path missed setup by 1.0 ns (run r08, placement). The
# registers that time_sync reaches, the cells on those paths and every cell whose loads are all among
# them stand in a square 150 um north of the pin, from where the registers feed their loads in a full
# clk_sys cycle. Legalization spreads them to free sites.
set time_cells [dict create]
set time_registers 0
set pending [list [[$block findBTerm time_sync] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $time_cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
    dict set time_cells [$inst getName] 1
    if {[regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]} {
      incr time_registers
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $time_cells [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[regexp {_reg} [$inst getName]]} continue
    set loads 0
    set inside 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]]} { set inside 0 }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        incr loads
        if {![dict exists $time_cells [[$load getInst] getName]]} { set inside 0 }
      }
    }
    if {$loads && $inside} {
      dict set time_cells [$inst getName] 1
      set grown 1
    }
  }
}
lassign [[$block findBTerm time_sync] getFirstPinLocation] valid time_x time_y
set time_y [expr {[[$block getCoreArea] yMin] + 150 * $dbu}]
set side [expr {int(ceil(sqrt([dict size $time_cells])))}]
set pitch [expr {4 * $dbu}]
set index 0
foreach name [dict keys $time_cells] {
  set inst [$block findInst $name]
  $inst setLocation [expr {$time_x + ($index % $side - $side / 2) * $pitch}] \
    [expr {$time_y + ($index / $side - $side / 2) * $pitch}]
  $inst setPlacementStatus PLACED
  incr index
}
puts [format "time unit: %d registers and %d other cells around %.1f %.1f um" $time_registers \
  [expr {[dict size $time_cells] - $time_registers}] [expr {$time_x / double($dbu)}] [expr {$time_y / double($dbu)}]]

# tie cells beside their loads
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# high-fanout nets
# the scan enable and reset nets reach thousands of pins. Their loads are split by 200 um tiles before
# any parasitics exist, because the resizer estimates a net again after each buffer it adds, which
# takes seconds on a net of this size
set tile [expr {200.0 * $dbu}]
set clock_nets {}
foreach db_net [$block getNets] {
  if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] < 200} continue
  set net [get_nets [string map {\\ {}} [$db_net getName]]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength [get_pins $loads -filter "is_clock"]]} {
    lappend clock_nets $net
    continue
  }
  array unset group
  foreach pin $loads {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend group([expr {int([$box xMin] / $tile)}],[expr {int([$box yMin] / $tile)}]) $pin
  }
  foreach key [array names group] {
    if {[llength $group($key)] < 4} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group($key) {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
    }
    set count [llength $group($key)]
    set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $net -load_pins $group($key) \
      -buffer_name split -net_name split_net -location $location
  }
  puts "split [get_full_name $net] with [llength $loads] loads into [array size group] tiles"
}

# read data out of the ring field
# A capture register beside its ring drives the readout in the east strip. Left to the repair, the repeaters
# stood on the straight line to the loads, across the rings, and legalization put them on both sides of a
# ring (run r11, first global route: 10,624 overflow over the rings). Each read-data net gets a buffer at
# the east mouth of its read channel, level with the register, so that it leaves the field along the channel.
set mouth_x [expr {[tcl::mathfunc::max {*}$field_ux] / double($dbu) + 15.0}]
set waypoints 0
foreach inst [$block getInsts] {
  if {![regexp {^u_store/g_ring\[\d+\]\.u_ring/read_data\[\d+\]_reg$} [string map {\\ {}} [$inst getName]]]} continue
  lassign [$inst getLocation] register_x register_y
  set net [[$inst findITerm Q] getNet]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $register_x) + abs($y - $register_y) > 100 * $dbu} {
      lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $far]} continue
  insert_buffer -net [get_nets [$net getName]] -load_pins $far -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list $mouth_x [expr {$register_y / double($dbu)}]] -buffer_name read_waypoint -net_name read_waypoint_net
  incr waypoints
}
puts "read data: $waypoints nets through a buffer at the east mouth of their read channel"

# electrical repair
# the smallest buffers are kept out of the repair, which otherwise strung them every 30 um along the
# long wires to the east strip (60 clkbuf_1 and 16 ns on the trigger word)
# the clock nets are ideal until the tree is built. Each resized register changes a load on a clock net
# of thousands of pins, whose delay was then computed again, which stalled the repair for over ten minutes
set_ideal_network $clock_nets
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10

# The repair's strings of small repeaters on long wires are replaced by spaced buf_8 repeaters, and the
# repair runs once more for the slews that the new repeaters leave at the ends of the wires. On the
# placement of run r07 this took the worst slack before the setup repair from -8.06 ns to -0.37 ns.
source flow/repeaters.tcl
replace_repeater_chains
repair_design -slew_margin 10 -cap_margin 10
replace_repeater_chains

# setup repair at the slow corner
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 40 -skip_last_gasp

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# scan chains by location
# The chains are stitched once the cells are legal. With the chains in place before the electrical
# repair, repair_design stopped with a segmentation fault at its first iteration in both runs tried.
source flow/scan_stitch.tcl
detailed_placement
check_placement -verbose

# the controllers stay where they were put, the tree builder would otherwise move the mux to the middle
# of its first fanout
foreach controller {u_clkctl_sys u_clkctl_ro} {
  foreach cell {u_gate/u_cell u_mux/u_cell} {
    [sta::sta_to_db_inst [get_cells u_clocks/$controller/$cell]] setPlacementStatus FIRM
  }
}

# supplies of the repair buffers
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "unconnected supply pins: [lrange $unconnected 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
set timing [open $results/reports/place_timing.txt w]
puts $timing "clock      wns_ns      tns_ns  failing"
foreach clock {clk_sys clk_ro hclk scan_clk} {
  set wns 0.0
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set tns [expr {$tns + $slack}]
    set wns [expr {min($wns, $slack)}]
    incr failing
  }
  puts $timing [format "%-8s %8.3f %11.3f %8d" $clock [expr {$wns * 1e9}] [expr {$tns * 1e9}] $failing]
}
close $timing
report_checks -path_group clk_sys -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 3 > $results/reports/place_clk_sys_paths.txt
report_checks -path_delay max -group_path_count 1 -digits 3 > $results/reports/place_worst_paths.txt
report_design_area > $results/reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/place_electrical.txt

write_db $results/3_place.odb
