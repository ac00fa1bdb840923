set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func shift capture}
set checks {setup hold recovery removal}
set script [file normalize [info script]]

# timing session
# One corner and one SDC per session, as sign-off runs them. The parasitics are read again after the SDC,
# because an SDC that asks for an arrival leaves every net with the reduced model of that moment.
if {[info exists ::env(SLACK_SESSION_SDC)]} {
  set corner $::env(SLACK_SESSION_CORNER)
  set spef [file join $::env(SLACK_SPEF) ctu_$corner.spef]
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(SRAM_LIB)
  read_db $::env(SLACK_ODB)
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$::env(SLACK_SESSION_SDC)
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  read_spef $spef

  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
      set role [$end check_role]
      if {[string match *recovery* $role]} {
        set check recovery
      } elseif {[string match *removal* $role]} {
        set check removal
      } else {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {![info exists worst($check)] || $slack < [lindex $worst($check) 0]} {
        set worst($check) [list $slack [get_full_name [$end pin]]]
      }
    }
  }
  foreach check $checks {
    if {[info exists worst($check)]} {
      puts [format "slack %s %.4f %s" $check {*}$worst($check)]
    } else {
      puts "slack $check none"
    }
  }
  puts "slack end"
  exit 0
}

set odb $::env(SLACK_ODB)
set signoff $::env(SLACK_SIGNOFF)
set out $::env(SLACK_DIR)
set jobs [expr {[info exists ::env(SLACK_JOBS)] ? $::env(SLACK_JOBS) : 3}]
set limit 0.025
file mkdir $out
foreach path [list $odb {*}[lmap corner $corners { file join $::env(SLACK_SPEF) ctu_$corner.spef }]] {
  if {![file exists $path]} {
    puts "FAIL: no $path"
    exit 1
  }
}

# worst slack per check from sign-off's record of a run, which holds every endpoint
# The timing reports list only the five worst paths of each group, which in run r10 left out a func
# recovery path 0.87 ns worse than any listed.
proc read_record {file} {
  if {![file exists $file]} { error "no sign-off record $file" }
  set handle [open $file r]
  set worst {}
  set recorded {}
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack"} {
      lassign $fields - side role port slack
      if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $slack]} {
        close $handle
        error "$file: unread line '$line'"
      }
      if {[string match *recovery* $role]} {
        set check recovery
      } elseif {[string match *removal* $role]} {
        set check removal
      } else {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
      }
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} { dict set worst $check $slack }
    } elseif {[lindex $fields 0] eq "worst"} {
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        close $handle
        error "$file: unread line '$line'"
      }
      dict set recorded [lindex $fields 1] [lindex $fields 2]
    }
  }
  close $handle
  foreach {side pair} {max {setup recovery} min {hold removal}} {
    if {![dict exists $recorded $side]} { error "$file: no worst $side slack" }
    set found [lmap check $pair { if {[dict exists $worst $check]} { dict get $worst $check } else continue }]
    if {![llength $found]} { error "$file: no $side slack line" }
    if {abs([tcl::mathfunc::min {*}$found] - [dict get $recorded $side]) > 1e-6} {
      error "$file: the $side slack lines do not give the recorded worst [dict get $recorded $side] ns"
    }
    dict set worst $side [dict get $recorded $side]
  }
  return $worst
}

# worst slack of one sign-off timing report
proc read_report {file side} {
  if {![file exists $file]} { error "no sign-off report $file" }
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set paths [regexp -all {Startpoint: } $text]
  set slacks [regexp -all -inline {\n\s+(-?[0-9]+\.[0-9]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  set types [regexp -all -inline {Path Type: (max|min)} $text]
  if {!$paths || [llength $slacks] != 2 * $paths || [llength $types] != 2 * $paths} {
    error "$file: $paths paths, [expr {[llength $slacks] / 2}] slacks and [expr {[llength $types] / 2}] path types"
  }
  foreach {- type} $types {
    if {$type ne $side} { error "$file: a $type path in the $side report" }
  }
  tcl::mathfunc::min {*}[lmap {- slack} $slacks { set slack }]
}

# sign-off figures
# The reports must agree with the record on the worst slack of each side.
proc read_signoff {folder} {
  set figures [read_record $folder/sta.tsv]
  foreach {side report} {max setup.rpt min hold.rpt} {
    set reported [read_report $folder/$report $side]
    if {abs($reported - [dict get $figures $side]) > 0.0005} {
      error "$folder: worst $side slack $reported ns in $report and [dict get $figures $side] ns in sta.tsv"
    }
  }
  return $figures
}

# unreadable sign-off output
# A record with a garbled slack, a report with its slack lines cut and a missing folder must all stop the run.
set sample [file join $signoff timing func ss_100C_1v60]
set bad [file join $out bad_signoff]
file mkdir $bad
set rejected 0
foreach file {sta.tsv setup.rpt hold.rpt} {
  if {![file exists $sample/$file]} {
    puts "FAIL: no sign-off output $sample/$file"
    exit 1
  }
}
file copy -force $sample/setup.rpt $sample/hold.rpt $sample/sta.tsv $bad
set handle [open $sample/sta.tsv r]
set text [read $handle]
close $handle
set handle [open $bad/sta.tsv w]
puts -nonewline $handle [regsub {(\nslack\tmax\t[^\t]*\t[^\t]*\t)[^\t]*} $text {\1-0.x}]
close $handle
if {[catch {read_signoff $bad}]} { incr rejected }
file copy -force $sample/sta.tsv $bad
set handle [open $sample/setup.rpt r]
set text [read $handle]
close $handle
set handle [open $bad/setup.rpt w]
puts -nonewline $handle [regsub -all {slack \((MET|VIOLATED)\)} $text {}]
close $handle
if {[catch {read_signoff $bad}]} { incr rejected }
if {[catch {read_signoff [file join $out no_signoff]}]} { incr rejected }
if {$rejected != 3} {
  puts "NEGATIVE FAIL: $rejected of 3 unreadable sign-off outputs rejected"
  exit 2
}
puts "NEGATIVE PASS: a garbled record, a cut report and a missing folder are rejected"

set failures 0
foreach mode $modes {
  foreach corner $corners {
    set folder [file join $signoff timing $mode $corner]
    if {[catch { set signoff_slack($mode,$corner) [read_signoff $folder] } message]} {
      puts "FAIL: $message"
      incr failures
    }
  }
}
if {$failures} { exit 1 }

# sessions, a few at a time
proc finished {channel log key} {
  global running crashed
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  close $log
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} { lappend crashed "$key: $message" }
  incr running -1
}
set queue {}
foreach corner $corners {
  foreach sdc {ctu_flow.sdc ctu_func.sdc ctu_shift.sdc ctu_capture.sdc} {
    lappend queue [list $corner $sdc]
  }
}
set running 0
set crashed {}
while {[llength $queue] || $running} {
  if {[llength $queue] && $running < $jobs} {
    set queue [lassign $queue item]
    lassign $item corner sdc
    set log [open [file join $out ${corner}_[file rootname $sdc].log] w]
    set channel [open |[list env SLACK_SESSION_CORNER=$corner SLACK_SESSION_SDC=$sdc \
      openroad -no_init -no_splash -threads 1 -exit $script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finished $channel $log "$corner $sdc"]
    incr running
    puts "started $corner $sdc"
    continue
  }
  vwait running
}
foreach message $crashed {
  puts "FAIL: session $message"
  incr failures
}

# session figures
foreach corner $corners {
  foreach name {ctu_flow ctu_func ctu_shift ctu_capture} {
    set log [file join $out ${corner}_$name.log]
    set figures {}
    set ended 0
    if {[file exists $log]} {
      set handle [open $log r]
      while {[gets $handle line] >= 0} {
        if {[regexp {^slack (setup|hold|recovery|removal) (-?[0-9.]+|none)} $line -> check value]} {
          dict set figures $check $value
        } elseif {$line eq "slack end"} {
          set ended 1
        }
      }
      close $handle
    }
    if {!$ended || [dict size $figures] != 4} {
      puts "FAIL: $log holds no complete result"
      incr failures
      continue
    }
    set session_slack($name,$corner) $figures
  }
}
if {$failures} { exit 1 }

# table
set flagged 0
set row "%-8s %-13s %-9s %8s %8s %8s %8s %8s  %s"
puts [format $row mode corner check flow own signoff flow-so own-so flag]
foreach mode $modes {
  foreach corner $corners {
    foreach check $checks {
      set flow [dict get $session_slack(ctu_flow,$corner) $check]
      set own [dict get $session_slack(ctu_$mode,$corner) $check]
      set final none
      if {[dict exists $signoff_slack($mode,$corner) $check]} {
        set final [format %.4f [dict get $signoff_slack($mode,$corner) $check]]
      }
      set flags {}
      set differences {}
      foreach {label value} [list flow $flow own $own] {
        if {$value eq "none" && $final eq "none"} {
          lappend differences -
        } elseif {$value eq "none" || $final eq "none"} {
          lappend differences -
          lappend flags "$label only one side"
        } else {
          set difference [expr {$value - $final}]
          lappend differences [format %+.3f $difference]
          if {abs($difference) > $limit} { lappend flags $label }
        }
      }
      if {[llength $flags]} { incr flagged }
      puts [format $row $mode $corner $check $flow $own $final {*}$differences [join $flags {, }]]
    }
  }
}
puts [format "%d of %d rows differ by more than %.0f ps or have a figure on one side only" $flagged \
  [expr {[llength $modes] * [llength $corners] * [llength $checks]}] [expr {$limit * 1000}]]
exit [expr {$flagged ? 1 : 0}]
