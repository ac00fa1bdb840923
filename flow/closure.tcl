# Closure stage: a second ECO round on the ECO stage's routed database (7_eco), on the flow's own extraction
# of it. The round
#   0. moves the loads that take a signal from the far end of a repeater chain beside its source onto the
#      source's own net (flow/detour_loads.tcl);
#   1. puts repeaters along the routed wires of the nets that miss a slew or capacitance limit
#      (flow/repeaters_on_route.tcl), since repair_design cannot buffer them on the extraction;
#   2. repairs slew, capacitance, setup and hold on the extracted parasitics, legalizes the new and resized
#      cells with every other cell locked, and routes again the nets whose pins changed or moved, and the nets
#      still over a limit;
#   3. runs the antenna rounds of the ECO stage, and puts a buf_16 before each gate still over a ratio, so
#      that the long wire ends on a gate of 1.485 um2 (a mux4 data input has 0.159 um2);
#   4. fills the rows and joins the supplies.
# Ahead of step 0 the hclk tree's root buffers become delay buffers (see below).
# In run r15, on the time counter before the RTL of commit fe960be, the round also rebuilt the admission time
# on time_sync (record of run r15); the RTL now has that structure, and the rebuild left the flow.
source flow/corners.tcl
source flow/eco_steps.tcl
source flow/repeaters_on_route.tcl
source flow/detour_loads.tcl
open_database $results/7_eco.odb 1
read_spef -corner ss_100C_1v60 $::env(CLOSURE_SPEF_SLOW)
read_spef -corner ff_n40C_1v95 $::env(CLOSURE_SPEF_FAST)

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/closure.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/closure_drc.rpt
set route_log $results/logs/closure_detailed_route.log

proc status {label} {
  puts $::report [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the nets on whose pins a slew or capacitance limit is missed lose their wires; returns their number
proc strip_violating_nets {block file} {
  set stripped 0
  foreach net [violating_nets $block $file] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  return $stripped
}

status "before, on the extraction of 7_eco"
puts $report "antenna nets before: [check_antennas -report_file $results/reports/closure_antennas_before.txt]"

# The x1 buffers are left out of the repairs, as in the ECO stage.
set_dont_use {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
remove_fillers
record_state $block
global_route -start_incremental -allow_congestion

# In shift, scan_clk reaches the hclk flops through u_hclk_mux and the hclk tree, about 1.24 ns before the mean of
# its port registers at ss (run r16: 1.2408 ns against the 1.2 ns bar of the clocks check), because the clk_sys and
# clk_ro trees it also drives there are longer. The hclk tree's root buffers, the loads of the mux output that are
# tree buffers (two in run r16, one for each half of the tree), become clkdlybuf4s25_2: on run r16's layout and
# extraction at ss the hclk flops then arrive about 0.47 ns later (mid of early and late at
# u_regs/shadow_mask[481]_reg: 3.003 to 3.478 ns), 0.83 ns before the mean of all registers, and the latest
# register stays within 0.56 ns of it. The whole hclk tree moves together, so hclk's own paths, its port budgets
# (counted from its mean arrival) and its crossings (bounded without latency) do not change.
set hclk_roots {}
foreach iterm [[[sta::sta_to_db_pin [get_pins u_clocks/u_hclk_mux/u_cell/X]] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match hclk_tree_root* [[$iterm getInst] getName]]} {
    lappend hclk_roots [$iterm getInst]
  }
}
if {[llength $hclk_roots] == 0} { error "closure: no hclk tree root buffer on the output of u_hclk_mux" }
foreach hclk_root $hclk_roots {
  puts $report "hclk tree root [$hclk_root getName]: [[$hclk_root getMaster] getName] -> sky130_fd_sc_hd__clkdlybuf4s25_2"
  replace_cell [$hclk_root getName] sky130_fd_sc_hd__clkdlybuf4s25_2
}

set moved [move_detoured_loads]
set over {}
foreach net [violating_nets $block $results/reports/closure_violators_before.txt] {
  if {[$net getName] ni $moved} { lappend over $net }
}
puts $report "nets over a slew or capacitance limit, without those that the detour passes changed: [llength $over]"
puts $report "route repeaters: [repeaters_on_route $block $over $results/7_eco.def $results/reports/closure_repeaters]"
legalize_new_cells $block

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100
repair_timing -hold -hold_margin 0.05
legalize_new_cells $block
repair_design -slew_margin 10 -cap_margin 10
legalize_new_cells $block
check_placement -verbose
status "after the repairs and legalization (new nets without wires)"

set stripped [strip_violating_nets $block $results/reports/closure_violators.txt]
set rerouted [strip_changed_nets $block]
puts $report "nets routed again: $rerouted, of them still over a limit: $stripped"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/closure_congestion.rpt
global_connect
route_again $block $drc_report $route_log

# antenna rounds as in the ECO stage, then a buf_16 before each gate still over a ratio
set antennas [antenna_rounds $block $drc_report $route_log $results/reports/closure]
puts $report "antenna nets after the repair rounds: $antennas"
if {$antennas > 0} {
  set handle [open $results/reports/closure_antennas.txt]
  set pins {}
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [string match *VIOLATED* $line]} { dict set pins $pin 1 }
  }
  close $handle
  record_state $block
  global_route -start_incremental -allow_congestion
  set index 0
  set dbu [$block getDbUnitsPerMicron]
  foreach pin [dict keys $pins] {
    set sta_pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$sta_pin eq ""} { puts $report "antenna gate $pin not found"; continue }
    set location [lmap v [[[sta::sta_to_db_pin $sta_pin] getInst] getLocation] {expr {$v / double($dbu)}}]
    insert_buffer -net [get_nets -of_objects $sta_pin] -load_pins $sta_pin -buffer_cell sky130_fd_sc_hd__buf_16 \
      -buffer_name antenna_gate_$index -net_name antenna_gate_net_$index -location $location
    puts $report "antenna gate buffer antenna_gate_$index before $pin"
    incr index
  }
  legalize_new_cells $block
  puts $report "nets routed again for the antenna gate buffers: [strip_changed_nets $block]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5
  global_connect
  route_again $block $drc_report $route_log
  set antennas [antenna_rounds $block $drc_report $route_log $results/reports/closure_final]
  puts $report "antenna nets after the gate buffers: $antennas"
}

fill_and_connect
close $report

write_db $results/8_closure.odb
write_def $results/8_closure.def
