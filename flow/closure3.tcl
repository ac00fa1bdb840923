# Third closure round, on the second round's routed database (9_closure) and the flow's own extraction of it: the
# last setup misses by sizing alone, and the hclk root delay moved ahead of the roots.
# The second round's repair ended at +0.027 ns with its new nets unrouted, and routed at -0.056 ns (run r18, two
# endpoints at sign-off). A third round of the same kind with a setup margin of 0.1 ns (run r19, commit d38d736)
# ended at +0.074 ns unrouted and -0.072 ns routed: the repairs time their new buffers and nets without wire. Sizing
# alone keeps every wire: on run r18's layout, three maj3_1 of the two failing paths became maj3_2 and setup read
# +0.073 ns on the extraction, where the pin swaps that the repair tries first reached +0.021 ns. So this round
#   1. moves the hclk root delay ahead of the roots (below);
#   2. repairs setup by sizing only (no buffers, clones, buffer removal or pin swaps), with a margin of 0.05 ns,
#      and hold as the other rounds do;
#   3. legalizes the changed cells with every other cell locked and routes again the nets whose pins changed or
#      moved, then runs the antenna rounds of the ECO stage where a net breaks a rule;
#   4. fills the rows and joins the supplies.
source flow/corners.tcl
source flow/eco_steps.tcl
open_database $results/9_closure.odb 1
read_spef -corner ss_100C_1v60 $::env(CLOSURE3_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(CLOSURE3_SPEF_FAST)

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/closure3.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/closure3_drc.rpt
set route_log $results/logs/closure3_detailed_route.log

proc status {label} {
  puts $::report [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

status "before, on the extraction of 9_closure"
puts $report "antenna nets before: [check_antennas -report_file $results/reports/closure3_antennas_before.txt]"

set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
record_state $block
global_route -start_incremental -allow_congestion

# 1. The first round made the hclk tree's two root buffers clkdlybuf4s25_2 for the scan_clk port skew in shift
# (flow/closure.tcl). Driving the trunk wire, such a root ended at 0.884 ns of slew at ss in run r18 (own clock
# tree check, hclk_tree_root18215/X). Where the roots are delay buffers, they become clkbuf_16 again and one
# clkdlybuf4s25_2 beside them takes the mux output ahead of both: on run r18's layout and sign-off extraction at
# ss (new nets without wire) the hclk flops then sit 0.76 ns before scan_clk's mean register arrival in shift
# (0.82 ns with the delayed roots, 1.23 ns with neither), and in run r19 the trunk inputs read 0.19 ns routed.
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


# 2. setup by sizing alone
repair_timing -setup -setup_margin 0.05 -repair_tns 100 \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists ::master_before($name)] && $::master_before($name) ne [[$inst getMaster] getName]} {
    puts $report "resized $name: $::master_before($name) -> [[$inst getMaster] getName]"
  }
}
repair_timing -hold -hold_margin 0.05
legalize_new_cells $block
check_placement -verbose
status "after sizing and legalization (changed nets without wires)"

# 3. route of the changed nets, antenna rounds where needed
puts $report "nets routed again: [strip_changed_nets $block]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/closure3_congestion.rpt
global_connect
route_again $block $drc_report $route_log
puts $report "antenna nets after the route: [antenna_rounds $block $drc_report $route_log $results/reports/closure3]"

fill_and_connect
close $report

write_db $results/10_closure.odb
write_def $results/10_closure.def
