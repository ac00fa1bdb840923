source flow/corners.tcl
source flow/eco_steps.tcl
open_database $results/6_final.odb 1
read_spef -corner ss_100C_1v60 $::env(ECO_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/eco.txt w]
fconfigure $report -buffering line

set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
set antennas_before [check_antennas -report_file $results/reports/eco_antennas_before.txt]

# Output ports that a flop or logic drives, rather than a buffer of their own: the scan chains' last flops drive
# their scan_out ports straight (10 of them in run r08), since the chains are stitched after the port buffers.
proc unbuffered_outputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
        && [regexp {^sky130_fd_sc_hd__(clk)?buf_} [$master getName]]} continue
    lappend ports $bterm
  }
  return $ports
}
set unbuffered [unbuffered_outputs $block]
puts $report [format "before: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets, %d output ports without a buffer" \
  [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before] $slew_before $cap_before $antennas_before [llength $unbuffered]]

# An ECO round only runs where the routed database misses setup, hold, an electrical limit or an antenna
# rule. Otherwise the routed database is taken over as it stands.
if {$setup_before >= 0 && $hold_before >= 0 && $slew_before == 0 && $cap_before == 0 && $antennas_before == 0
    && [llength $unbuffered] == 0} {
  puts $report "nothing to repair"
  close $report
  file copy -force $results/6_final.odb $results/7_eco.odb
  file copy -force $results/6_final.def $results/7_eco.def
  exit
}

# Clock tree slew on the routed parasitics. A tree net whose slowest input reads more than clock_slew_target
# at the slow corner gets a clkbuf_16 repeater: where its loads stand closer together than to the driver, one
# on the line to the nearest load, half way along the net's wire; where they are spread wider, one at the
# centroid of each half, halved across the longer side. In run r37 a hub's 1,130 um of wire to two ribs read
# 0.818 ns, and eight more tree nets of 500 to 880 um read 0.50 to 0.62 ns. The tree stage's estimate of these
# nets is up to 0.2 ns off their routed slew either way, and a repeater on every rib that it puts near the
# limit adds a level to most of the tree and so to its insertion; the routed wire shows the few nets that
# need one. The target keeps 0.05 ns of the 0.5 ns limit for the repaired nets' new routes. A repeater adds
# about 0.25 ns at ss, and in a trial on run r37's layout the repeaters on all 19 such nets moved the latest
# clk_sys sink from 4.174 to 4.417 ns, so a net whose sinks lie within clock_repeater_delay of its domain's
# latest sink is left as it is, unless all its loads are delay cells that can take a faster step of at least that
# delay (pad_ladder), which they then take.
#
# A slow net whose driver is a clock buffer with three or more loads is first split instead: a copy of the driver
# beside it, on the same input, takes the half of the loads on one side of the longer spread, with the diodes
# nearer to that half. Each half then carries the trunk of the net and half of its spread. With the tree nets on
# met3 and met4 (flow/clock_layers.tcl) the slow nets are limited by their clkbuf_16 drivers, and a copy adds no
# level, so the branch gets earlier rather than later. The split is made only where the earliest sink below, made
# clock_clone_gain earlier, stays within clock_skew_budget of the domain's latest sink, 0.05 ns under the 0.6 ns
# skew limit. A net below a net split in the same round, or below its copy, is not split in that round, since two
# nested splits make their sinks earlier by more than one split's gain; the next round sees it on its own
# extraction.
set clock_slew_target 0.45
set clock_repeater_delay 0.3
set clock_clone_gain 0.2
set clock_skew_budget 0.55
set clock_clones 0
set clock_clone_names {}
# A net that takes neither gets a repeater when the nearest delay cell above it with a faster step of at least
# clock_pad_step can take that step, which it then does: the net's sinks are then timed as if that step earlier.
# This serves a net whose loads stand close together far from its driver, which a split does not shorten. With
# the step, the net's latest sink plus clock_repeater_delay must stay no later than the domain's latest, as for any
# repeater. Its earliest sink gets the step and at least clock_repeater_least (a clkbuf_16 takes 0.163 ns at ss
# with no load, less what the driver above it gains), and the other sinks below the delay cell get the step
# alone; both must stay within clock_skew_budget of the domain's latest sink, as for a split.
set clock_pad_step 0.2
set clock_repeater_least 0.1
proc faster_ancestor {source latest} {
  set cell $source
  set floor [expr {$latest - $::clock_skew_budget}]
  for {set depth 0} {$depth < 30} {incr depth} {
    set input [clock_input $cell]
    if {$input eq "NULL"} { return "" }
    set cell [clock_driver $input]
    if {$cell eq "NULL" || [string match u_clocks/* [$cell getName]]} { return "" }
    set master [[$cell getMaster] getName]
    if {![string match *_tree_pad* [$cell getName]] || ![dict exists $::pad_ladder $master]} continue
    set saving [dict get $::pad_ladder $master]
    if {$saving < $::clock_pad_step} continue
    set below [arrivals_below $source]
    set others [arrivals_below $cell $source]
    if {![llength $below]} { return "" }
    if {[tcl::mathfunc::max {*}$below] - $saving + $::clock_repeater_delay > $latest} { return "" }
    if {[tcl::mathfunc::min {*}$below] - $saving + $::clock_repeater_least < $floor} { return "" }
    if {[llength $others] && [tcl::mathfunc::min {*}$others] - $saving < $floor} { return "" }
    return $cell
  }
  return ""
}
proc clone_clock_driver {net source loads} {
  global block
  set items [lmap iterm $loads {list $iterm {*}[box_center [[$iterm getInst] getBBox]]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set clock [lindex [regexp -inline {^([a-z_]+?)_tree_} [$source getName]] 1]
  set name ${clock}_tree_clone$::clock_clones
  incr ::clock_clones
  lappend ::clock_clone_names $name
  set clone [odb::dbInst_create $block [$source getMaster] $name]
  $clone setOrient [$source getOrient]
  $clone setLocation {*}[$source getLocation]
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[clock_input $source] getNet]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$clone findITerm X] connect $out
  foreach item $moved {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $out
  }
  # the diodes go with the half whose centroid is nearer
  set centroids {}
  foreach half [list [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] $moved] {
    lappend centroids [list [expr {[tcl::mathfunc::double [expr [join [lmap item $half {lindex $item 1}] +]]] / [llength $half]}] \
      [expr {[tcl::mathfunc::double [expr [join [lmap item $half {lindex $item 2}] +]]] / [llength $half]}]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} continue
    lassign [box_center [[$iterm getInst] getBBox]] x y
    lassign [lindex $centroids 0] x0 y0
    lassign [lindex $centroids 1] x1 y1
    if {abs($x - $x1) + abs($y - $y1) < abs($x - $x0) + abs($y - $y0)} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  return [llength $moved]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# a point moved out of any ring macro, with 4 um of margin, across the nearest edge
proc outside_macros {x y} {
  set margin 4000
  foreach box $::macro_boxes {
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
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc repair_clock_slew {round} {
  global block report clock_slew_target
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
  foreach net [$block getNets] {
    set source {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} { lappend loads $iterm }
    }
    if {$source eq "" || ![string match *_tree_* [$source getName]] || ![llength $loads]} continue
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max}]]
    if {$worst > $clock_slew_target} { lappend slow [list $net $source $loads $worst] }
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # the domains' sinks on the round's extraction, before its edits; trim_pads keeps the same earliest sinks, since
  # the nets that the round adds have no parasitics until the next extraction and their branches read early
  set latest [dict create]
  set ::round_earliest [dict create]
  foreach clock {clk_sys clk_ro} {
    set arrivals [lmap item [domain_sinks $clock] {lindex $item 1}]
    dict set latest $clock [tcl::mathfunc::max {*}$arrivals]
    dict set ::round_earliest $clock [tcl::mathfunc::min {*}$arrivals]
  }
  set db [ord::get_db]
  set repeaters 0
  set clones 0
  set ancestors {}
  set left {}
  # Nets nearer the root come first. A net below one that was split in the same round is not split, so that no
  # sink gets earlier by more than one clock_clone_gain a round; the next round sees it on its own extraction.
  set slow [lsort -real -index end [lmap item $slow {
    lappend item [get_property [get_pins [[lindex $item 1] getName]/[[[clock_input [lindex $item 1]] getMTerm] getName]] arrival_max_rise]
  }]]
  set split_sources {}
  foreach item $slow {
    lassign $item net source loads worst
    set name [regsub {_tree_.*$} [$source getName] {_tree_eco}]
    set clock [lindex [regexp -inline {^(clk_sys|clk_ro)_tree_} [$source getName]] 1]
    set split_above 0
    set cell $source
    for {set depth 0} {$depth < 30 && $cell ne "NULL"} {incr depth} {
      if {$cell in $split_sources} { set split_above 1 }
      set input [clock_input $cell]
      set cell [expr {$input eq "NULL" ? "NULL" : [clock_driver $input]}]
    }
    if {$clock ne "" && [llength $loads] >= 3 && [string match sky130_fd_sc_hd__clkbuf_* [[$source getMaster] getName]]} {
      set below [arrivals_below $source]
      if {$split_above} {
        lappend left [$net getName]
        continue
      }
      if {[llength $below] && [tcl::mathfunc::min {*}$below] - $::clock_clone_gain >= [dict get $latest $clock] - $::clock_skew_budget} {
        set count [clone_clock_driver $net $source $loads]
        lappend split_sources $source [$block findInst [lindex $::clock_clone_names end]]
        puts $report [format "round %d: clock net %s %.3f ns at %d loads, split: %d loads to a copy of %s" \
          $round [$net getName] $worst [llength $loads] $count [$source getName]]
        incr clones
        continue
      }
    }
    # The domain's latest sink must not move: a net whose sinks are within clock_repeater_delay of it gets
    # a repeater only when every load is a delay cell with a faster step, and each load takes that step.
    set faster {}
    if {$clock ne ""} {
      set below [arrivals_below $source]
      if {[llength $below] && [tcl::mathfunc::max {*}$below] + $::clock_repeater_delay > [dict get $latest $clock]} {
        foreach iterm $loads {
          set master [[[$iterm getInst] getMaster] getName]
          if {![string match *_tree_pad* [[$iterm getInst] getName]] || ![dict exists $::pad_ladder $master]
              || [dict get $::pad_ladder $master] < $::clock_repeater_delay} {
            set faster {}
            break
          }
          lappend faster [$iterm getInst]
        }
        if {![llength $faster]} {
          set pad [faster_ancestor $source [dict get $latest $clock]]
          if {$pad eq ""} {
            lappend left [$net getName]
            continue
          }
          if {$pad ni $ancestors} {
            set master [[$pad getMaster] getName]
            $pad swapMaster [$db findMaster [lindex $::pad_ladder [expr {[lsearch -exact $::pad_ladder $master] + 2}]]]
            lappend ancestors $pad
            puts $report [format "round %d: delay cell %s above clock net %s made faster (%s)" $round [$pad getName] [$net getName] $master]
          }
        }
      }
    }
    foreach pad $faster {
      set master [[$pad getMaster] getName]
      $pad swapMaster [$db findMaster [lindex $::pad_ladder [expr {[lsearch -exact $::pad_ladder $master] + 2}]]]
    }
    set from [box_center [$source getBBox]]
    set items [lmap iterm $loads {list $iterm {*}[box_center [[$iterm getInst] getBBox]]}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set nearest [lindex [lsort -integer -index 0 [lmap item $items {
      list [expr {abs([lindex $item 1] - [lindex $from 0]) + abs([lindex $item 2] - [lindex $from 1])}] {*}[lrange $item 1 2]
    }]] 0]
    set reach [lindex $nearest 0]
    if {[llength $loads] == 1 || $width + $height <= $reach} {
      set fraction [expr {$reach > 0 ? ($reach + $width + $height) / (2.0 * $reach) : 1.0}]
      set groups [list [list $items [outside_macros {*}[lmap a $from b [lrange $nearest 1 2] {expr {round($a + $fraction * ($b - $a))}}]]]]
    } else {
      set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
      set middle [expr {[llength $sorted] / 2}]
      set groups {}
      foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        set x [expr {round([tcl::mathfunc::double [expr [join [lmap item $half {lindex $item 1}] +]]] / [llength $half])}]
        set y [expr {round([tcl::mathfunc::double [expr [join [lmap item $half {lindex $item 2}] +]]] / [llength $half])}]
        lappend groups [list $half [outside_macros $x $y]]
      }
    }
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { lappend diodes $iterm }
    }
    set outputs {}
    foreach group $groups {
      lassign $group members point
      insert_buffer -net [get_nets [$net getName]] \
        -load_pins [lmap item $members {get_pins [[[lindex $item 0] getInst] getName]/[[[lindex $item 0] getMTerm] getName]}] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [lmap v $point {expr {$v / double($dbu)}}] \
        -buffer_name $name -net_name ${name}_net
      lappend outputs [list [[lindex $members 0 0] getNet] {*}$point]
      incr repeaters
    }
    # the net's antenna diodes go with the repeater nearest to them, beside the loads that they protect
    foreach diode $diodes {
      lassign [box_center [[$diode getInst] getBBox]] x y
      set target [lindex [lsort -integer -index 0 [lmap output $outputs {
        list [expr {abs([lindex $output 1] - $x) + abs([lindex $output 2] - $y)}] [lindex $output 0]
      }]] 0 1]
      $diode disconnect
      $diode connect $target
    }
    puts $report [format "round %d: clock net %s %.3f ns at %d loads, %d repeaters (reach %.0f um, spread %.0f um)" \
      $round [$net getName] $worst [llength $loads] [llength $groups] [expr {$reach / double($dbu)}] [expr {($width + $height) / double($dbu)}]]
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  puts $report "round $round: [llength $slow] clock nets over $clock_slew_target ns, $clones split, $repeaters repeaters; left without either, as their domain's latest sinks lie below them or a net above them was split: $left"
}

# Clock insertion on the routed parasitics. The tree stage balances each domain on its own estimate, and the
# delay cells that it puts ahead of early branches can stand on the latest path once routed: in run r37 the
# latest clk_sys sinks (4.174 ns) sat behind three of them, and the latest clk_ro sinks missed 3.5 ns by 0.03 ns.
# From the second round, when the routed parasitics include the first round's clock repeaters, each delay cell
# that is the nearest to a sink later than clock_insertion_target becomes the next faster cell of pad_ladder, as
# long as its earliest sink stays no earlier than the domain's earliest sink, so that skew does not grow. The
# figures are each step's saving at the slow corner into a tree buffer input. The domain's earliest sink is taken
# on the round's extraction before its edits (round_earliest), since the branches of the round's split nets have no
# parasitics until the next extraction and read early.
set clock_insertion_target 3.45
set pad_ladder {sky130_fd_sc_hd__clkdlybuf4s50_2 0.39 sky130_fd_sc_hd__clkdlybuf4s25_2 0.12
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.24 sky130_fd_sc_hd__clkbuf_4 0}
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}
proc clock_input {inst} {
  foreach term {A CLK A0} {
    set iterm [$inst findITerm $term]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}
# the clock pins that a domain clock reaches through its tree, with their latest arrival of that clock; the
# controllers' own registers (u_clocks), ahead of the tree, are left out
proc domain_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    if {[string match u_clocks/* [get_full_name $pin]]} continue
    lappend sinks [list $pin [get_property $pin arrival_max_rise]]
  }
  return $sinks
}
# the register and macro clock pins below a tree cell, with their arrivals, leaving out those below the cell skip
proc arrivals_below {inst {skip ""}} {
  set arrivals {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending cell]
    if {$cell eq $skip} continue
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[regexp {clkbuf|clkdlybuf|sdlclkp} [$master getName]]} {
          lappend pending [$load getInst]
        } elseif {[$master isBlock] || [[$load getMTerm] getName] eq "CLK"} {
          lappend arrivals [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
        }
      }
    }
  }
  return $arrivals
}
proc trim_pads {round} {
  global block report clock_insertion_target pad_ladder
  set db [ord::get_db]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  foreach clock {clk_sys clk_ro} {
    for {set pass 0} {$pass < 6} {incr pass} {
      set sinks [domain_sinks $clock]
      set arrivals [lmap item $sinks {lindex $item 1}]
      set earliest [dict get $::round_earliest $clock]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$latest <= $clock_insertion_target} break
      set pads [dict create]
      foreach item $sinks {
        lassign $item pin arrival
        if {$arrival <= $clock_insertion_target} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [sta::sta_to_db_pin $pin]
        for {set depth 0} {$depth < 30} {incr depth} {
          set inst [clock_driver $iterm]
          if {$inst eq "NULL"} break
          set master [[$inst getMaster] getName]
          if {[string match *_tree_pad* [$inst getName]] && [dict exists $pad_ladder $master] && [dict get $pad_ladder $master] > 0} {
            dict set pads [$inst getName] $master
            break
          }
          set iterm [clock_input $inst]
          if {$iterm eq "NULL"} break
        }
      }
      set swapped 0
      dict for {name master} $pads {
        set inst [$block findInst $name]
        set saving [dict get $pad_ladder $master]
        set below [arrivals_below $inst]
        if {![llength $below] || [tcl::mathfunc::min {*}$below] - $saving < $earliest} continue
        set next [lindex $pad_ladder [expr {[lsearch -exact $pad_ladder $master] + 2}]]
        $inst swapMaster [$db findMaster $next]
        incr swapped
      }
      puts $report [format "round %d: %s sinks %.3f to %.3f ns, %d delay cells nearest to sinks over %.2f ns, %d made faster" \
        $round $clock $earliest $latest [dict size $pads] $clock_insertion_target $swapped]
      if {!$swapped} break
    }
    set arrivals [lmap item [domain_sinks $clock] {lindex $item 1}]
    puts $report [format "round %d: %s sinks %.3f to %.3f ns after the delay cells" $round $clock \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}
proc insertion_over {} {
  global clock_insertion_target
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set over 0
  foreach clock {clk_sys clk_ro} {
    set latest [tcl::mathfunc::max {*}[lmap item [domain_sinks $clock] {lindex $item 1}]]
    if {$latest > $clock_insertion_target} { set over 1 }
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  return $over
}

# One repair round on the routed database, with the parasitics that are loaded: repairs, legalization,
# incremental route of the nets whose pins changed or moved, detailed route and the antenna rounds.
proc repair_round {round} {
  global block report results unbuffered
  puts $report "round $round"
  record_state $block

  # timing repair on the extracted parasitics
  # The incremental route takes the congestion that the edits leave, for the detailed route to mend. Without
  # that it went on rerouting for 2 h 37 min on run r11 (10,970 nets), where with it the route ended in about
  # 10 minutes.
  remove_fillers
  set_congestion_report $results/reports/eco_${round}_congestion.rpt
  global_route -start_incremental -allow_congestion

  # a buf_4 beside each unbuffered output port drives the port alone; legalization below finds its site
  set core [$block getCoreArea]
  set index 0
  foreach bterm [expr {$round == 1 ? $unbuffered : {}}] {
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] valid x y
    set x [expr {min(max($x, [$core xMin] + 5000), [$core xMax] - 5000)}]
    set y [expr {min(max($y, [$core yMin] + 5000), [$core yMax] - 5000)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] port_buffer_$index]
    set port_net [odb::dbNet_create $block port_buffer_net_$index]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  if {$round == 1} { puts $report "output port buffers: $index ([lmap bterm $unbuffered {$bterm getName}])" }

  repair_clock_slew $round
  if {$round > 1} { trim_pads $round }
  if {[llength $::antenna_left]} {
    puts $report "round $round: [split_antenna_nets $block $::antenna_left] buffers on nets that broke the antenna rule after the round before: $::antenna_left"
  }

  # The x1 buffers are left out of the repairs. In run r10 repair_design put clkbuf_1 repeaters on nets that cross
  # a ring, legalization moved them up to 195 um to the channel rows, and each then drove up to 850 um of wire at
  # a slew of 3.4 ns.
  set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.02 -repair_tns 100

  # A hold buffer that the earlier stages put on a net shared with setup-critical paths becomes a plain
  # buffer (buf_2, same pins), and hold is repaired again without breaking setup; the endpoints it leaves
  # get a delay cell at their own input. The global-route stage of run r08 put a 1.34 ns delay cell on the
  # time_sync input, ahead of every path of the time unit, and the admission time then missed setup by
  # 1.6 ns. Removing the buffer inside the incremental route stopped the round (GRT-0703, run r08).
  set late_holds {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set pin [get_pins -quiet [$inst getName]/X]
    if {$pin ne "" && [get_property $pin slack_max] < 0} { lappend late_holds [$inst getName] }
  }
  puts $report "hold buffers on failing setup paths, made plain buffers: [llength $late_holds] [lrange $late_holds 0 9]"
  foreach name $late_holds {
    [$block findInst $name] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  }
  repair_timing -hold -hold_margin 0.05
  set endpoint_delays 0
  set endpoint_failures 0
  set dbu [$block getDbUnitsPerMicron]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [$path pin]
    if {[get_property $pin slack_max] < 1.0} continue
    set location [lmap v [[[sta::sta_to_db_pin $pin] getInst] getLocation] {expr {$v / double($dbu)}}]
    if {[catch {insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -buffer_name eco_hold -net_name eco_hold_net \
          -location $location} message]} {
      puts $report "no delay cell at [get_full_name $pin]: $message"
      incr endpoint_failures
    } else {
      incr endpoint_delays
    }
  }
  puts $report "hold delay cells at endpoints: $endpoint_delays, not inserted: $endpoint_failures"

  legalize_new_cells $block

  # Repeaters that legalization moved off a ring to a channel row leave longer wires than repair_design planned,
  # so slew and capacitance are repaired once more on the legal places, and the new cells legalized the same way.
  repair_design -slew_margin 10 -cap_margin 10
  legalize_new_cells $block
  check_placement -verbose
  puts $report [format "after the second repair and legalization: %d slew and %d capacitance violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  set rerouted [strip_changed_nets $block]
  puts $report "nets routed again: $rerouted"
  global_route -end_incremental -allow_congestion -congestion_iterations 5

  global_connect
  set drc_report $results/reports/eco_drc.rpt

  set route_log $results/logs/eco_detailed_route.log
  route_again $block $drc_report $route_log


  antenna_rounds $block $drc_report $route_log $results/reports/eco_$round
}

# The parasitics of a round are those of the routed database it starts from, so its repairs do not see the
# wires that its own route leaves: the repeaters that legalization moves and the nets that the incremental
# route takes round. In run r37 the one round of this stage ended with 372 slew violations and a clkbuf_2
# repeater on the joint reset of clk_ro at 227.6 fF and 1.889 ns, which failed recovery by 1.275 ns. After each
# round the stage therefore extracts the routed database again, at the slow and the fast corner as the
# stage's inputs are extracted (flow/views.tcl), times it, and runs another round while slew, capacitance
# or hold fail or a domain's latest sink is over clock_insertion_target, up to eco_rounds rounds.
set eco_rounds 3
proc extract_round {round} {
  global results
  set folder $results/eco_round_$round
  file mkdir $folder
  write_db $folder/eco.odb
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    set ::env(VIEW_CORNER) $corner
    set ::env(VIEW_SPEF_ONLY) 1
    set ::env(VIEW_DB) $folder/eco.odb
    set ::env(VIEW_DIR) $folder
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/views.tcl > $folder/extract_$corner.log 2>@1
    read_spef -corner $corner $folder/ctu_$corner.spef
  }
  file delete $folder/eco.odb
}

for {set round 1} {1} {incr round} {
  repair_round $round
  extract_round $round
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set antennas [check_antennas]
  puts $report [format "after round %d, on its extraction: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations, %d antenna nets" \
    $round [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $cap $antennas]
  set late [insertion_over]
  if {($hold >= 0 && $slew == 0 && $cap == 0 && $antennas == 0 && !$late) || $round >= $eco_rounds} break
}

# npc at the joints of abutting cells
# A cell whose nitride poly cut steps by a few nm at its edge leaves a notch under the 0.27 um spacing (npc.2)
# beside some neighbours; the kit's cell layouts show which pairs (flow/npc_pairs.py). In run r37 an and2_0
# right of an a222oi_1 left the one DRC error of the layout, placed so since the placement stage. The right
# cell of each such pair gets one free site on its left and is legalized with every other cell locked, and its
# nets are routed again.
proc npc_joints {} {
  global block report results
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    if {![string match CORE* [[$inst getMaster] getType]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set joints {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
      if {[lindex $left 1] != [lindex $right 0]} continue
      set a [lindex $left 2]
      set b [lindex $right 2]
      lappend joints [list [[$a getMaster] getName] [$a getOrient] [[$b getMaster] getName] [$b getOrient] \
        [[$a getMaster] getWidth] [[$b getMaster] getWidth]] [$b getName]
    }
  }
  set kinds [lsort -unique [dict keys $joints]]
  set pairs $results/reports/eco_npc_pairs.txt
  set handle [open $pairs w]
  foreach kind $kinds { puts $handle [join $kind " "] }
  close $handle
  exec klayout -zz -rd gds=$::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    -rd pairs=$pairs -rd out=$results/reports/eco_npc_bad.txt -r flow/npc_pairs.py >@ $report 2>@ $report
  set handle [open $results/reports/eco_npc_bad.txt]
  set bad [lmap line [split [string trim [read $handle]] "\n"] {join [split $line] " "}]
  close $handle
  set names {}
  foreach {kind name} $joints {
    if {[join $kind " "] in $bad} { lappend names $name }
  }
  puts $report "npc joints: [expr {[llength $joints] / 2}] abutting pairs of [llength $kinds] kinds, [llength $bad] kinds with npc under 0.27 um, cells moved from: $names"
  return $names
}
set npc_cells [npc_joints]
if {[llength $npc_cells]} {
  set_placement_padding -instances $npc_cells -left 1
  set_congestion_report $results/reports/eco_npc_congestion.rpt
  puts $report "npc joints: [legalize_with_padding $block $npc_cells] cells moved"
  global_connect
  route_again $block $results/reports/eco_drc.rpt $results/logs/eco_detailed_route.log
  antenna_rounds $block $results/reports/eco_drc.rpt $results/logs/eco_detailed_route.log $results/reports/eco_npc
  set left [npc_joints]
  if {[llength $left]} { puts $report "npc joints: [llength $left] still abutting a neighbour with npc under 0.27 um" }
}

fill_and_connect

# The net behind a port buffer keeps the port's name, and the netlist writer then joins it to the port: in
# run r14 scan_out[0] became a loop through its own buffer and equivalence failed. These nets are renamed
# as the last edit, so that no step above sees another name.
set renamed {}
for {set index 0} {[set buffer [$block findInst port_buffer_$index]] ne "NULL"} {incr index} {
  set net [[$buffer findITerm A] getNet]
  if {[$block findBTerm [$net getName]] ne "NULL"} {
    lappend renamed [$net getName]
    $net rename port_driver_net_$index
  }
}
puts $report "nets renamed behind the port buffers: [llength $renamed] $renamed"
close $report

write_db $results/7_eco.odb
write_def $results/7_eco.def
