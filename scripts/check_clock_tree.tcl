set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set spef $::env(CHECK_SPEF)

if {![file exists $spef]} {
  puts "FAIL $corner $mode: no parasitics at $spef"
  exit 1
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(CHECK_ODB)
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/ctu_$mode.sdc
set_propagated_clock [all_clocks]

# slew limit as the SDC sets it
set written [file join $::env(CHECK_DIR) ${corner}_$mode.sdc]
write_sdc -no_timestamp $written
set sdc_slew {}
set handle [open $written r]
while {[gets $handle line] >= 0} {
  if {[regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+\[current_design\]} $line -> value]} {
    set sdc_slew [expr {$sdc_slew eq "" ? $value : min($sdc_slew, $value)}]
  }
}
close $handle
if {$sdc_slew eq ""} {
  puts "FAIL $corner $mode: the SDC sets no max transition on the design"
  exit 1
}

# The same figures are judged twice, against the limits and against lowered ones that every tree
# misses, so that a run whose main result fails still shows that the check rejects a bad tree.
set limits [dict create \
  insertion [expr {[info exists ::env(CLOCK_INSERTION_MAX_NS)] ? $::env(CLOCK_INSERTION_MAX_NS) : 3.5}] \
  skew [expr {[info exists ::env(CLOCK_SKEW_MAX_NS)] ? $::env(CLOCK_SKEW_MAX_NS) : 0.6}] \
  slew [expr {[info exists ::env(CLOCK_SLEW_MAX_NS)] ? $::env(CLOCK_SLEW_MAX_NS) : $sdc_slew}]]
set lowered [dict create insertion 1.0 skew [dict get $limits skew] slew 0.1]

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# arrival of the edge that the clock's rising source edge gives at this pin
proc arrival {pin inverted} {
  get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}

proc carries {pin clock} {
  expr {$clock in [lmap pin_clock [get_property $pin clocks] { get_name $pin_clock }]}
}

# Walk each clock from its pin through buffers, inverters, clock gates and muxes. Sinks are register clock
# pins, the rings' clk0 and clk1, and clock gate CLK pins, and a gate is followed on to its own registers.
# Antenna diodes and any other load are left out of the tree. Cells ahead of a domain root mux are the pin
# feed, or the controller when they are inside u_clocks.
set block [ord::get_db_block]
set root_muxes {}
foreach mux {u_clocks/u_clkctl_sys/u_mux/u_cell u_clocks/u_clkctl_ro/u_mux/u_cell u_clocks/u_hclk_mux/u_cell} {
  lappend root_muxes [sta::sta_to_db_inst [get_cells $mux]]
}
foreach port {clk_sys clk_ro hclk scan_clk} {
  set tree_pins($port) {}
  set sinks($port) {}
  set cells($port) {}
  set drives_sink($port) {}
  set diodes($port) 0
  set others($port) {}
  set pending [list [list [[$block findBTerm $port] getNet] ahead 0 {}]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net stage inverted driver
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set terminal [[$iterm getMTerm] getName]
      if {[$master getType] eq "CORE_ANTENNACELL" || [string match *__diode_* $cell]} {
        incr diodes($port)
        continue
      }
      set pin [sta_pin $iterm]
      set gate [regexp {sdlclkp|dlclkp} $cell]
      if {[$master isBlock] && $terminal in {clk0 clk1}} {
        set kind macro
      } elseif {$gate && $terminal eq "CLK"} {
        set kind gate
      } elseif {![$master isBlock] && !$gate && [get_property $pin is_register_clock]} {
        set kind register
      } elseif {[$master isBlock] || $gate || ![regexp {buf|inv|mux2} $cell]} {
        lappend others($port) [get_full_name $pin]
        continue
      } else {
        set kind {}
      }
      lappend tree_pins($port) [list $pin $inverted]
      if {$kind ne ""} {
        lappend sinks($port) [list $pin [expr {$stage ne "ahead"}] $inverted $kind]
        dict set drives_sink($port) $driver 1
        if {$kind ne "gate"} continue
      }

      if {$stage eq "ahead"} {
        set level [expr {[string match u_clocks/* [string map {\\ {}} [$inst getName]]] ? "controller" : "feed"}]
        set next_stage [expr {$inst in $root_muxes ? "tree" : "ahead"}]
      } elseif {$gate} {
        set level gate
        set next_stage gated
      } else {
        set level $stage
        set next_stage $stage
      }
      set next_inverted [expr {$inverted ^ [regexp {inv|mux2i} $cell]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_pin [sta_pin $output]
          lappend tree_pins($port) [list $output_pin $next_inverted]
          lappend cells($port) [list [$inst getName] $level $output_pin $next_inverted $pin]
          lappend pending [list [$output getNet] $next_stage $next_inverted [$inst getName]]
        }
      }
    }
  }
  if {[llength $others($port)]} {
    puts "$corner $mode $port: [llength $others($port)] loads outside the tree, first [lindex $others($port) 0]"
  }
}

# insertion, skew and slew per tree level
# Behind the root mux a buffer that drives a sink is a leaf, one named as a region or trunk root is a
# root, and the rest are branches. The window-sum gates and their own trees are listed apart, and sinks
# are the register and ring clock pins.
foreach clock {clk_sys clk_ro} {
  array unset level_arrivals
  array unset level_slews
  foreach entry $cells($clock) {
    lassign $entry name level output inverted input
    if {![carries $output $clock]} continue
    if {$level eq "tree"} {
      if {[dict exists $drives_sink($clock) $name]} {
        set level leaf
      } elseif {[string match *_root* $name]} {
        set level root
      } else {
        set level branch
      }
    }
    lappend level_arrivals($level) [arrival $output $inverted]
    lappend level_slews($level) [get_property $input slew_max] [get_property $output slew_max]
  }
  foreach sink $sinks($clock) {
    lassign $sink pin behind_root inverted kind
    if {!$behind_root || $kind eq "gate" || ![carries $pin $clock]} continue
    lappend level_arrivals(sink) [arrival $pin $inverted]
    lappend level_slews(sink) [get_property $pin slew_max]
  }
  puts [format "%-12s %-7s %-7s %-10s %6s %9s %9s %7s %7s" corner mode clock level pins first last skew slew]
  foreach level {feed controller root branch leaf gate gated sink} {
    if {![info exists level_arrivals($level)]} continue
    set times [lsort -real $level_arrivals($level)]
    puts [format "%-12s %-7s %-7s %-10s %6d %9.3f %9.3f %7.3f %7.3f" $corner $mode $clock $level [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}] \
      [tcl::mathfunc::max {*}$level_slews($level)]]
  }
}

# insertion delay and skew behind each controller
# The figures count the register and ring clock pins. The window-sum gates are built one level up, so that
# their own trees end level with the domain leaves, and their CLK pins are listed beside.
set measured {}
foreach clock {clk_sys clk_ro} {
  set arrivals {}
  set gates {}
  set controller {}
  set macros 0
  set flipped 0
  foreach sink $sinks($clock) {
    lassign $sink pin behind_root inverted kind
    if {![carries $pin $clock]} continue
    if {!$behind_root} {
      lappend controller [arrival $pin $inverted]
    } elseif {$kind eq "gate"} {
      lappend gates [arrival $pin $inverted]
    } else {
      lappend arrivals [arrival $pin $inverted]
      if {$kind eq "macro"} { incr macros }
      if {$inverted} { incr flipped }
    }
  }
  if {![llength $arrivals]} {
    puts "$corner $mode $clock: no sinks behind the controller, [llength $controller] controller sinks"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  dict set measured $clock [list $latest [expr {$latest - $earliest}]]
  puts [format "%s %s %s: %d sinks (%d ring pins, %d on the inverted clock), insertion %.3f to %.3f ns, skew %.3f ns" \
    $corner $mode $clock [llength $arrivals] $macros $flipped $earliest $latest [expr {$latest - $earliest}]]
  if {[llength $gates]} {
    set gates [lsort -real $gates]
    puts [format "%s %s %s: %d clock gate CLK pins at %.3f to %.3f ns" $corner $mode $clock [llength $gates] \
      [lindex $gates 0] [lindex $gates end]]
  }
  if {[llength $controller]} {
    puts [format "%s %s %s: %d controller sinks at up to %.3f ns" $corner $mode $clock [llength $controller] \
      [tcl::mathfunc::max {*}$controller]]
  }
}

# slew at every pin of every tree
set worst_slews {}
foreach port {clk_sys clk_ro hclk scan_clk} {
  set worst 0.0
  set worst_pin ""
  set slews {}
  foreach entry $tree_pins($port) {
    set pin [lindex $entry 0]
    set slew [get_property $pin slew_max]
    lappend slews [list [get_full_name $pin] $slew]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set worst_slews $port [lsort -real -decreasing -index 1 $slews]
  puts [format "%s %s %s: %d tree pins, %d antenna diodes left out, worst slew %.3f ns at %s" $corner $mode $port \
    [llength $tree_pins($port)] $diodes($port) $worst $worst_pin]
}

# faults of the measured figures against one set of limits
proc judge {limits} {
  global measured worst_slews
  set faults {}
  dict for {clock figures} $measured {
    lassign $figures latest skew
    if {$latest > [dict get $limits insertion]} {
      lappend faults [format "%s insertion %.3f ns over %.3f ns" $clock $latest [dict get $limits insertion]]
    }
    if {$skew > [dict get $limits skew]} {
      lappend faults [format "%s skew %.3f ns over %.3f ns" $clock $skew [dict get $limits skew]]
    }
  }
  dict for {port slews} $worst_slews {
    set over 0
    foreach entry $slews {
      lassign $entry name slew
      if {$slew <= [dict get $limits slew]} break
      if {[incr over] <= 5} {
        lappend faults [format "%s tree slew %.3f ns at %s over %.3f ns" $port $slew $name [dict get $limits slew]]
      }
    }
    if {$over > 5} {
      lappend faults [format "%s tree slew over %.3f ns at %d pins in all" $port [dict get $limits slew] $over]
    }
  }
  return $faults
}

set faults [judge $limits]
foreach fault $faults {
  puts "FAIL $corner $mode: $fault"
}

# lowered limits
# Every clock with sinks in this mode must miss the insertion limit and every tree the slew limit.
set missing {}
set rejected [judge $lowered]
foreach clock [dict keys $measured] {
  if {![llength [lsearch -all -glob $rejected "$clock insertion *"]]} { lappend missing "$clock insertion" }
}
foreach port [dict keys $worst_slews] {
  if {![llength [lsearch -all -glob $rejected "$port tree slew *"]]} { lappend missing "$port slew" }
}
if {[llength $missing]} {
  puts "NEGATIVE FAIL $corner $mode: lowered limits not rejected for [join $missing {, }]"
} else {
  puts [format "NEGATIVE PASS %s %s: insertion %.1f ns and slew %.1f ns rejected with %d faults" $corner $mode \
    [dict get $lowered insertion] [dict get $lowered slew] [llength $rejected]]
}

if {[llength $faults]} {
  puts "FAIL $corner $mode: [llength $faults] faults"
}
if {![llength $faults] && ![llength $missing]} {
  puts "PASS $corner $mode"
}
exit [expr {([llength $faults] ? 1 : 0) + ([llength $missing] ? 2 : 0)}]
