# Second closure round, on the closure stage's routed database (8_closure) and the flow's own extraction of it.
# The first round's route takes some nets on new paths, and its repairs size their buffers without wire
# (EST-0027), so a few hundred pins stay over the slew limit on the extraction (run r17: 348 at ss). This round
#   1. puts repeaters along the routed wires of every net still over a slew or capacitance limit
#      (flow/repeaters_on_route.tcl, on the first round's DEF);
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
open_database $results/8_closure.odb 1
read_spef -corner ss_100C_1v60 $::env(CLOSURE2_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(CLOSURE2_SPEF_FAST)

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/closure2.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/closure2_drc.rpt
set route_log $results/logs/closure2_detailed_route.log

proc status {label} {
  puts $::report [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

status "before, on the extraction of 8_closure"
puts $report "antenna nets before: [check_antennas -report_file $results/reports/closure2_antennas_before.txt]"

# The x1 buffers are left out of the repairs, as in the ECO stage.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
record_state $block
global_route -start_incremental -allow_congestion
set over [violating_nets $block $results/reports/closure2_violators_before.txt]
puts $report "nets over a slew or capacitance limit: [llength $over]"
puts $report "route repeaters: [repeaters_on_route $block $over $results/8_closure.def $results/reports/closure2_repeaters]"
legalize_new_cells $block

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize_new_cells $block
repair_design -slew_margin 10 -cap_margin 10
legalize_new_cells $block
check_placement -verbose
status "after the repairs and legalization (new nets without wires)"

set stripped 0
foreach net [violating_nets $block $results/reports/closure2_violators.txt] {
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr stripped
}
set rerouted [strip_changed_nets $block]
puts $report "nets routed again: $rerouted, of them still over a limit: $stripped"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/closure2_congestion.rpt
global_connect
route_again $block $drc_report $route_log

set antennas [antenna_rounds $block $drc_report $route_log $results/reports/closure2]
puts $report "antenna nets after the repair rounds: $antennas"
if {$antennas > 0} {
  record_state $block
  global_route -start_incremental -allow_congestion
  antenna_gate_buffers $block $results/reports/closure2_antennas.txt closure2_antenna_gate
  legalize_new_cells $block
  puts $report "nets routed again for the antenna gate buffers: [strip_changed_nets $block]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  global_connect
  route_again $block $drc_report $route_log
  set antennas [antenna_rounds $block $drc_report $route_log $results/reports/closure2_final]
  puts $report "antenna nets after the gate buffers: $antennas"
}

fill_and_connect
close $report

write_db $results/9_closure.odb
write_def $results/9_closure.def
