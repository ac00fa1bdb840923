# A later closure round on a closure round's routed database, with the flow's own extraction of it:
# CLOSURE_ROUND_IN and CLOSURE_ROUND_OUT name the databases, CLOSURE_ROUND_SPEF_SLOW and _FAST the extraction, and
# CLOSURE_ROUND_SETUP_MARGIN the margin of the setup repair in ns. The second round (flow/closure2.tcl) is this
# sequence without its step 0, with 8_closure, 9_closure and a margin of 0.02 ns. In run r18 that margin did not
# survive the route: the second round's repair ended at +0.027 ns with the new nets unrouted, and the routed
# result read -0.056 ns at sign-off on two endpoints. The round
#   0. moves the delay of the hclk tree's roots ahead of them (see below), where the first round left it in them;
#   1. puts repeaters along the routed wires of every net still over a slew or capacitance limit
#      (flow/repeaters_on_route.tcl, on the input database's DEF);
#   2. repairs slew, capacitance, setup and hold on the extracted parasitics, legalizes the new and resized
#      cells with every other cell locked, and routes again the nets whose pins changed or moved, and the nets
#      still over a limit;
#   3. runs the antenna rounds of the ECO stage, and puts a buf_16 before each gate still over a ratio
#      (flow/antenna_gates.tcl);
#   4. fills the rows and joins the supplies.
source flow/corners.tcl
source flow/eco_steps.tcl
source flow/repeaters_on_route.tcl
source flow/antenna_gates.tcl
set round_in $::env(CLOSURE_ROUND_IN)
set round_out $::env(CLOSURE_ROUND_OUT)
set prefix $results/reports/${round_out}_round
open_database $results/$round_in.odb 1
read_spef -corner ss_100C_1v60 $::env(CLOSURE_ROUND_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(CLOSURE_ROUND_SPEF_FAST)

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $prefix.txt w]
fconfigure $report -buffering line
set drc_report ${prefix}_drc.rpt
set route_log $results/logs/${round_out}_round_detailed_route.log

proc status {label} {
  puts $::report [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

status "before, on the extraction of $round_in"
puts $report "antenna nets before: [check_antennas -report_file ${prefix}_antennas_before.txt]"

# The x1 buffers are left out of the repairs, as in the ECO stage.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
record_state $block
global_route -start_incremental -allow_congestion
# The first round made the hclk tree's two root buffers clkdlybuf4s25_2 for the scan_clk port skew in shift
# (flow/closure.tcl). Driving the trunk wire, such a root ended at 0.884 ns of slew at ss in run r18 (own clock
# tree check, hclk_tree_root18215/X). Where the roots are delay buffers, they become clkbuf_16 again and one
# clkdlybuf4s25_2 beside them takes the mux output ahead of both: on run r18's layout and sign-off extraction at
# ss (new nets without wire) the hclk flops then sit 0.76 ns before scan_clk's mean register arrival in shift
# (0.82 ns with the delayed roots, 1.23 ns with neither) and the trunk inputs' slew is 0.19 ns.
set mux_pin [get_pins u_clocks/u_hclk_mux/u_cell/X]
set delayed_roots {}
foreach iterm [[[sta::sta_to_db_pin $mux_pin] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match hclk_tree_root* [$inst getName]]
      && [string match *clkdlybuf* [[$inst getMaster] getName]]} {
    lappend delayed_roots $inst
  }
}
if {[llength $delayed_roots]} {
  set dbu [$block getDbUnitsPerMicron]
  set root_pins {}
  set x 0.0
  set y 0.0
  foreach root $delayed_roots {
    replace_cell [$root getName] sky130_fd_sc_hd__clkbuf_16
    lappend root_pins [get_pins [$root getName]/A]
    lassign [$root getLocation] root_x root_y
    set x [expr {$x + $root_x / double($dbu) / [llength $delayed_roots]}]
    set y [expr {$y + $root_y / double($dbu) / [llength $delayed_roots]}]
  }
  insert_buffer -net [get_nets -of_objects $mux_pin] -load_pins $root_pins -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_2 \
    -buffer_name hclk_root_delay -net_name hclk_root_delay_net -location [list $x $y]
  puts $report "hclk tree roots [lmap root $delayed_roots {$root getName}]: clkbuf_16 again, one clkdlybuf4s25_2 ahead of them at ([format %.1f $x], [format %.1f $y]) um"
}

set over [violating_nets $block ${prefix}_violators_before.txt]
puts $report "nets over a slew or capacitance limit: [llength $over]"
puts $report "route repeaters: [repeaters_on_route $block $over $results/$round_in.def ${prefix}_repeaters]"
legalize_new_cells $block

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(CLOSURE_ROUND_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize_new_cells $block
repair_design -slew_margin 10 -cap_margin 10
legalize_new_cells $block
check_placement -verbose
status "after the repairs and legalization (new nets without wires)"

set stripped 0
foreach net [violating_nets $block ${prefix}_violators.txt] {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr stripped
}
set rerouted [strip_changed_nets $block]
puts $report "nets routed again: $rerouted, of them still over a limit: $stripped"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file ${prefix}_congestion.rpt
global_connect
route_again $block $drc_report $route_log

set antennas [antenna_rounds $block $drc_report $route_log $prefix]
puts $report "antenna nets after the repair rounds: $antennas"
if {$antennas > 0} {
  record_state $block
  global_route -start_incremental -allow_congestion
  antenna_gate_buffers $block ${prefix}_antennas.txt antenna_gate_$round_out
  legalize_new_cells $block
  puts $report "nets routed again for the antenna gate buffers: [strip_changed_nets $block]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  global_connect
  route_again $block $drc_report $route_log
  set antennas [antenna_rounds $block $drc_report $route_log ${prefix}_final]
  puts $report "antenna nets after the gate buffers: $antennas"
}

fill_and_connect
close $report

write_db $results/$round_out.odb
write_def $results/$round_out.def
