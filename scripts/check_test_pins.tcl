set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)

# An empty CHECK_SPEF takes the placement estimate instead of an extraction, for work on a database that has no
# hand-off views yet. Every result line then says so, because those figures sign nothing off.
if {$spef eq ""} {
  set label "$corner ESTIMATE"
} else {
  set label $corner
}
foreach file [concat $database $spef] {
  if {![file exists $file]} {
    puts "FAIL $label: no file $file"
    exit 1
  }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $database
if {$spef eq ""} {
  source flow/rc.tcl
  estimate_parasitics -placement
  puts "$label: parasitics from the placement estimate at the flow's max RC wire figures, not from an extraction"
} else {
  read_spef $spef
  puts "$label: parasitics from $spef"
}
set ::clock_tree_built 1
read_sdc constraints/ctu_flow.sdc
set_propagated_clock [all_clocks]

# capture clocks of the limits
set capture_clocks {}
set handle [open signoff/ctu.limits.toml r]
set section {}
set entry {}
while {1} {
  set more [expr {[gets $handle line] >= 0}]
  if {!$more || [string match {\[*} $line]} {
    if {$section eq {[[timing.clock]]} && [dict exists $entry modes] && "capture" in [dict get $entry modes]} {
      foreach name [dict get $entry name] {
        dict set capture_clocks $name [list [dict get $entry period_ns] [lindex [dict get $entry uncertainty_ns] 1]]
      }
    }
    if {!$more} break
    set section [string trim $line]
    set entry {}
  } elseif {[regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
    dict set entry $key [regexp -all -inline {[^][",\s]+} $value]
  }
}
close $handle
foreach clock {clk_sys clk_ro scan_clk} {
  if {![dict exists $capture_clocks $clock]} {
    puts "FAIL $label: the limits give no period and uncertainty for $clock in capture"
    exit 1
  }
}

set faults {}
proc fault {text} {
  global faults label
  lappend faults $text
  puts "FAIL $label: $text"
}

# The worst path from a port to each endpoint in ns, taken from the 40 worst paths into that endpoint. A search
# from the port itself (-from or -through) ran for over half an hour without an answer once the port's input
# delay had a reference pin, while the same search takes seconds without one, so the paths are enumerated from
# the endpoints instead. Each endpoint gets its slack, check, whether the path joins a synchronized reset, and the
# delay and setup margin of the port's falling edge. The number of paths seen at each endpoint tells an endpoint
# that the port does not reach in timing from one where other paths crowd it out.
proc paths_from {port pins side} {
  set limit 40
  set found {}
  set seen {}
  set path_ends [find_timing_paths -to $pins -path_delay $side -endpoint_path_count $limit \
    -group_path_count [expr {$limit * [llength $pins]}]]
  foreach path_end $path_ends {
    set pin [get_full_name [$path_end pin]]
    dict incr seen $pin
    set path [$path_end path]
    set start [$path start_path]
    if {[get_full_name [$start pin]] ne $port} continue
    set slack [expr {[$path_end slack] * 1e9}]
    set delay [expr {([$path_end data_arrival_time] - [$start arrival]) * 1e9}]
    if {![dict exists $found $pin]} {
      dict set found $pin [dict create slack $slack role [$path_end check_role] bypass 0 fall_delay {} margin {}]
      if {[$path_end check_role] in {recovery removal}} {
        foreach step [lrange [$path pins] 0 end-1] {
          if {[dict exists $::synchronized_resets [get_full_name $step]]} {
            dict set found $pin bypass 1
            break
          }
        }
      }
    } elseif {$slack < [dict get $found $pin slack]} {
      dict set found $pin slack $slack
    }
    if {[$start edge] eq "v" && ([dict get $found $pin fall_delay] eq "" || $delay > [dict get $found $pin fall_delay])} {
      dict set found $pin fall_delay $delay
      dict set found $pin margin [expr {[$path_end margin] * 1e9}]
    }
  }
  set crowded {}
  set untimed {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $found $name]} continue
    if {[dict exists $seen $name] && [dict get $seen $name] >= $limit} {
      lappend crowded $name
    } else {
      lappend untimed $name
    }
  }
  return [list $found $crowded $untimed]
}

proc endpoint_kind {pin figures} {
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  if {[get_property [get_pins $pin] lib_pin_name] eq "SCE"} {
    return [expr {[string match *sdlclkp* $cell] ? "clock gate SCE" : "scan flop SCE"}]
  }
  if {[dict get $figures role] in {recovery removal} && [dict get $figures bypass]} {
    return "reset through bypass mux"
  }
  if {[regexp {__dlx} $cell]} {
    return "latch D"
  }
  return other
}

# endpoints of each pin
# Clock pins are those of the clock network, which the pins reach through the root mux selects.
set ports {scan_en test_mode}
foreach port $ports {
  set data_pins($port) {}
  set clock_pins($port) {}
  foreach pin [get_fanout -from [get_ports $port] -flat -endpoints_only] {
    if {[llength [get_property $pin clocks]]} {
      lappend clock_pins($port) [get_full_name $pin]
    } else {
      lappend data_pins($port) $pin
    }
  }
  if {![llength $data_pins($port)]} {
    fault "$port reaches no data endpoint"
  }
}

# outputs of the reset synchronizers, which the bypass joins with the reset pins in test mode
set synchronized_resets {}
foreach synchronizer {u_rst_sys u_rst_joint_sys u_rst_joint_ro u_rst_ahb} {
  set output [get_pins -quiet u_clocks/$synchronizer/stage2*/Q]
  if {[llength $output] != 1} {
    fault "no reset synchronizer u_clocks/$synchronizer"
    continue
  }
  foreach pin [get_fanout -from $output -flat] {
    dict set synchronized_resets [get_full_name $pin] 1
  }
}

# shift budget
puts [format "%-26s %-9s %-9s %-26s %9s %9s  %s" corner pin check kind endpoints "worst ns" "worst at"]
foreach port $ports {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    lassign [paths_from $port $data_pins($port) $side] found crowded untimed
    set result($port,$side) $found
    set missed($port,$side) $untimed
    if {[llength $crowded]} {
      fault "$port $check: [llength $crowded] endpoints have 40 worse paths from elsewhere and none from $port, first [lindex $crowded 0]"
    }
    if {![dict size $found]} {
      fault "$port $check: no timed path"
      continue
    }
    array unset kinds
    dict for {pin figures} $found {
      lappend kinds([endpoint_kind $pin $figures]) [list [dict get $figures slack] $pin]
    }
    foreach kind [lsort [array names kinds]] {
      set ranked [lsort -real -index 0 $kinds($kind)]
      lassign [lindex $ranked 0] worst worst_pin
      puts [format "%-26s %-9s %-9s %-26s %9d %9.3f  %s" $label $port $check $kind [llength $ranked] $worst $worst_pin]
      # a latch that takes its data while transparent borrows the time and shows a slack of 0
      if {$kind in {other "latch D"}} {
        puts "  $kind endpoints: [join [lmap item [lrange $ranked 0 3] {lindex $item 1}] {, }]"
      }
      if {$worst < 0} {
        fault [format "%s %s slack %.3f ns at %s (%s)" $port $check $worst $worst_pin $kind]
      }
    }
  }
}

# exceptions
# An endpoint that a pin reaches without a timed path must be one of the cases below, each with its reason.
# The pin sets and reasons are printed, and any other untimed endpoint fails.
set reasons [dict create]
dict set reasons "scan_en synchronizer" "clock groups: the controller samples scan_en through a two-flop\
  synchronizer in its functional clock, which the flow constraints set apart from scan_clk. The pin is\
  asynchronous to that clock by design, and the capture bound counts the synchronizer's periods."
dict set reasons "test_mode synchronizer" "clock groups: the controller samples test_mode through a two-flop\
  synchronizer in its functional clock, which the flow constraints set apart from scan_clk. The pin is\
  asynchronous to that clock by design, and the test sequence allows five functional periods after entry and\
  three after exit (integration notes, Scan test)."
dict set reasons "controller reset" "clock groups: test_mode masks the controller's reset (rst_n | test_mode) on\
  its functional clock. test_mode is low through the first reset after power-up and the reset pins are high\
  through shift (integration notes, Scan test), so test_mode rises with the resets released and its edge changes\
  nothing, and at exit it can only assert the reset, which needs no timing."
dict set reasons "antenna diode" "no check: an antenna diode has no timing arc or check, and its load is in the\
  delays to the pins beside it."
dict set reasons "controller mux select" "no check: OpenSTA sets no timing check on a clock mux select. The test\
  pins change only while scan_clk is low, and the select rises only through the controller latch once the\
  functional gate has closed (integration notes, Scan test), which the clock controller pulse simulation covers\
  on every mode change."
dict set reasons "hclk mux select" "no check: OpenSTA sets no timing check on a clock mux select. test_mode\
  changes only while scan_clk is low, and an hclk pulse cut by the change leaves a state that the first shift\
  loads on entry and the resets clear on exit (integration notes, Scan test)."

set behind_mux {}
foreach {mux group} {u_clocks/u_clkctl_sys/u_mux/u_cell "controller mux select" u_clocks/u_clkctl_ro/u_mux/u_cell "controller mux select" \
                     u_clocks/u_hclk_mux/u_cell "hclk mux select"} {
  set select [get_pins -quiet $mux/S]
  if {![llength $select]} {
    fault "no root mux $mux"
    continue
  }
  set sources [lmap source [get_fanin -to $select -flat -startpoints_only] {get_full_name $source}]
  foreach pin [get_fanout -from [get_pins $mux/X] -flat -endpoints_only] {
    foreach port $ports {
      if {$port in $sources} {
        dict set behind_mux $port [get_full_name $pin] $group
      }
    }
  }
}

proc capture_clocks_of {pin} {
  set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
  set clocks {}
  foreach clock_pin [get_pins -quiet $register/CLK] {
    lappend clocks {*}[lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  }
  return $clocks
}

foreach port $ports {
  set groups {}
  foreach pin [lsort -unique [concat $missed($port,max) $missed($port,min)]] {
    set clocks [capture_clocks_of $pin]
    set name [get_property [get_pins $pin] lib_pin_name]
    if {[string match *__diode_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      dict lappend groups "antenna diode" $pin
    } elseif {"scan_clk" in $clocks || ![llength $clocks]} {
      dict lappend groups unexplained $pin
    } elseif {$name eq "D" && [string match u_clocks/u_clkctl_*/u_${port}_sync/stage1* $pin]} {
      dict lappend groups "$port synchronizer" $pin
    } elseif {$name eq "RESET_B" && $port eq "test_mode" && [string match u_clocks/u_clkctl_*/* $pin]} {
      dict lappend groups "controller reset" $pin
    } else {
      dict lappend groups unexplained $pin
    }
  }
  foreach pin $clock_pins($port) {
    if {[dict exists $behind_mux $port $pin]} {
      dict lappend groups [dict get $behind_mux $port $pin] $pin
    } else {
      dict lappend groups unexplained $pin
    }
  }
  dict for {group pins} $groups {
    if {$group eq "unexplained"} {
      fault "$port: [llength $pins] endpoints untimed without a known reason, first [join [lrange $pins 0 2] {, }]"
      continue
    }
    puts "$label $port untimed, $group: [llength $pins] (first [lindex $pins 0])"
    puts "  [dict get $reasons $group]"
  }
}

# capture bound on scan_en
# clock arrivals in capture, where scan_en low puts the clk_sys and clk_ro roots on their gated clocks and
# test_mode high puts the hclk flops on scan_clk
set scan_en_pins {}
dict for {pin figures} $result(scan_en,max) {
  if {[get_property [get_pins $pin] lib_pin_name] eq "SCE"} {
    lappend scan_en_pins $pin
  }
}
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set groups {}
foreach pin $scan_en_pins {
  set register [get_full_name [get_cells -of_objects [get_pins $pin]]]
  set clock_pin [get_pins -quiet $register/CLK]
  if {![llength $clock_pin]} {
    fault "$pin has no CLK pin beside it"
    continue
  }
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fault "$pin has [llength $clocks] clocks in capture ($clocks)"
    continue
  }
  dict lappend groups [lindex $clocks 0] [list $pin [get_property $clock_pin arrival_min_rise]]
}
set synchronizers {}
foreach {clock controller} {clk_sys u_clkctl_sys clk_ro u_clkctl_ro} {
  set clock_pin [get_pins -quiet u_clocks/$controller/u_scan_en_sync/stage1*/CLK]
  if {[llength $clock_pin] != 1} {
    fault "no single scan_en synchronizer in u_clocks/$controller"
    continue
  }
  dict set synchronizers $clock [get_property $clock_pin arrival_max_rise]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# The integration notes (Scan test, Test sequence) put the first capture pulse at the fourth functional edge
# after scan_en falls, or at the fifth when the fall meets the first edge. The bound is taken from the third
# edge, one period earlier, which is stricter. The fall can reach the synchronizer's first stage just ahead of
# an edge, so the third edge can come two periods after it, and the delay from the port to that flop is left
# out in its favour. The pulse reaches an endpoint at that edge plus the endpoint's clock arrival, measured from
# the same source edge as the synchronizer's, so their difference is added. The endpoint's setup time and the
# limits' setup uncertainty come off. The hclk flops capture on a scan_clk
# pulse, which the test sequence holds off for six periods of each functional clock (96 ns on clk_ro) after the
# fall, and scan_clk at the port counts from the fall itself.
set bounds {}
set periods_before_pulse 2
set quiet_periods 6
dict for {clock members} $groups {
  lassign [dict get $capture_clocks $clock] period uncertainty
  set endpoint_arrival [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set margins [lmap member $members {dict get $result(scan_en,max) [lindex $member 0] margin}]
  set setup [tcl::mathfunc::max 0.0 {*}[lsearch -all -inline -not -exact $margins {}]]
  if {$clock eq "scan_clk"} {
    set window [expr {$quiet_periods * max([lindex [dict get $capture_clocks clk_sys] 0], [lindex [dict get $capture_clocks clk_ro] 0])}]
    set synchronizer_arrival 0.0
  } elseif {[dict exists $synchronizers $clock]} {
    set window [expr {$periods_before_pulse * $period}]
    set synchronizer_arrival [dict get $synchronizers $clock]
  } else {
    fault "$clock endpoints without a synchronizer to count from"
    continue
  }
  set spread [expr {$endpoint_arrival - $synchronizer_arrival}]
  set bound [expr {$window - $uncertainty - $setup + $spread}]
  set worst 0.0
  set worst_pin {}
  set gates 0
  foreach member $members {
    set pin [lindex $member 0]
    set delay [dict get $result(scan_en,max) $pin fall_delay]
    if {$delay eq ""} {
      fault "no path from the fall of scan_en to $pin"
      continue
    }
    if {[string match *sdlclkp* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      incr gates
    }
    if {$delay > $worst} {
      set worst $delay
      set worst_pin $pin
    }
  }
  dict set bounds $clock [list $bound $worst $worst_pin]
  set reference [expr {$clock eq "scan_clk" ? "scan_clk pin" : "synchronizer"}]
  puts [format "%s capture %s: bound %.3f ns = %.3f window - %.3f uncertainty - %.3f setup + %.3f clock spread (endpoints from %.3f ns, %s at %.3f ns)" \
    $label $clock $bound $window $uncertainty $setup $spread $endpoint_arrival $reference $synchronizer_arrival]
  puts [format "%s capture %s: %d SCE pins (%d clock gates), port to pin at most %.3f ns at %s" \
    $label $clock [llength $members] $gates $worst $worst_pin]
  if {$worst > $bound} {
    fault [format "scan_en to %s %.3f ns over the capture bound of %s, %.3f ns" $worst_pin $worst $clock $bound]
  }
}
foreach clock {clk_sys clk_ro scan_clk} {
  if {![dict exists $bounds $clock]} {
    fault "no scan_en endpoint captured by $clock"
  }
}
set gate_pins [llength [lsearch -all $scan_en_pins *u_gate/u_cell/SCE]]
if {!$gate_pins} {
  fault "scan_en reaches no clock gate SCE pin"
}

# lowered case
# The capture bounds cut to a hundredth and the input delay of both pins raised from 12 to 39 ns, which
# leaves nothing of the 40 ns shift period, must both be rejected, so that a run whose main result fails still
# shows that the check can fail. A hundredth puts every bound under 1 ns, below the delay of scan_en across the
# block at any corner.
set fraction 0.01
set rejected {}
set missing {}
dict for {clock figures} $bounds {
  lassign $figures bound worst
  if {$worst > $fraction * $bound} {
    lappend rejected [format "%s bound %.3f ns" $clock [expr {$fraction * $bound}]]
  } else {
    lappend missing "$clock bound"
  }
}
set lowered_delay 39.0
set_input_delay {*}$::shift_outside -max $lowered_delay [get_ports $ports]
foreach port $ports {
  lassign [paths_from $port $data_pins($port) max] found
  set slacks [lmap figures [dict values $found] {dict get $figures slack}]
  if {[llength $slacks] && [tcl::mathfunc::min {*}$slacks] < 0} {
    lappend rejected [format "%s setup %.3f ns" $port [tcl::mathfunc::min {*}$slacks]]
  } else {
    lappend missing "$port setup"
  }
}
if {[llength $missing]} {
  puts "NEGATIVE FAIL $label: lowered case not rejected for [join $missing {, }]"
} else {
  puts "NEGATIVE PASS $label: input delay $lowered_delay ns and a hundredth of the capture bounds rejected ([join $rejected {, }])"
}

if {[llength $faults]} {
  puts "FAIL $label: [llength $faults] faults"
} elseif {![llength $missing]} {
  puts "PASS $label"
}
exit [expr {([llength $faults] ? 1 : 0) + ([llength $missing] ? 2 : 0)}]
