# Clock ECO on the second slew round's routed database (12_closure): the clock repeaters out of the clk_sys root
# hop to trunk17800 again.
# The first slew round (flow/slew_round.tcl, stage closure4) put three clkbuf_16 repeaters along that hop's routed
# wire, which runs round the ring field by the north edge (clk_sys_tree_root_net17800, 0.827 ns of slew at ss in
# run r20). At ss in shift the hop's delay from clk_sys_tree_root17801/X to clk_sys_tree_trunk17800/X rose from
# 0.942 ns (run r20) to 1.845 ns, the trunk17800 subtree's registers came 0.8 ns later (u_store/u_accept/
# mark_now[13]_reg at 5.573 ns against the mean register arrival of 4.359 ns), and sign-off's port skew of
# scan_clk in shift read 1.2136 ns against 1.2 ns on 9 registers (run r23). Taking out the first repeater alone
# gained 13 ps (1.2018 ns, run r24): root17801 then drives the first 1,400 um itself, which costs what the
# repeater did. So all three go, and root17801 drives the hop as in run r20, over the slew limit on that net.
# The step: each repeater's loads move to its input net, the repeater goes, the net is routed again, then the
# antenna rounds of the ECO stage, fill and supplies.
source flow/corners.tcl
source flow/eco_steps.tcl
open_database $results/12_closure.odb 1

set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
set report [open $results/reports/closure6.txt w]
fconfigure $report -buffering line
set drc_report $results/reports/closure6_drc.rpt
set route_log $results/logs/closure6_detailed_route.log

remove_fillers
record_state $block
global_route -start_incremental -allow_congestion

set root [$block findInst clk_sys_tree_root17801]
if {$root eq "NULL"} { error "clk_sys_tree_root17801 not found" }
set net_in [[$root findITerm X] getNet]
set removed 0
while 1 {
  set repeater ""
  foreach iterm [$net_in getITerms] {
    if {[$iterm isInputSignal] && [string match closure4_clock_repeater_* [[$iterm getInst] getName]]} {
      set repeater [$iterm getInst]
    }
  }
  if {$repeater eq ""} break
  set net_out [[$repeater findITerm X] getNet]
  set loads {}
  foreach iterm [$net_out getITerms] {
    if {[$iterm getInst] eq $repeater} continue
    lappend loads $iterm
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net_in
  }
  puts $report "removed [$repeater getName] ([[$repeater getMaster] getName]) from [$net_in getName]; its [llength $loads] loads [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] moved from [$net_out getName]"
  foreach iterm [$repeater getITerms] { $iterm disconnect }
  odb::dbInst_destroy $repeater
  if {[$net_out getWire] ne "NULL"} { odb::dbWire_destroy [$net_out getWire] }
  odb::dbNet_destroy $net_out
  incr removed
}
if {$removed == 0} { error "no closure4 clock repeater after clk_sys_tree_root17801" }

puts $report "nets routed again: [strip_changed_nets $block]"
global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $results/reports/closure6_congestion.rpt
global_connect
route_again $block $drc_report $route_log
puts $report "antenna nets after the route: [antenna_rounds $block $drc_report $route_log $results/reports/closure6]"

fill_and_connect
close $report

write_db $results/13_closure.odb
write_def $results/13_closure.def
