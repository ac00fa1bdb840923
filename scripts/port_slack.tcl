# worst setup and hold slack of the constrained paths from an input or to an output, "none" without one
proc port_slacks {port direction} {
  set slacks {}
  foreach side {max min} {
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [sta::find_timing_paths $through $port -path_delay $side] {
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "" ? "none" : [format %.6f $worst]}]
  }
  return $slacks
}
