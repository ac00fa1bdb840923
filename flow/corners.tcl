# Two-corner session of the stages from the clock tree on: slow and fast cell views, the rings by their
# typical view in both, and procedures that the later stages share.
set_thread_count $::env(THREADS)
set results $::env(RESULTS)

define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(SC_LIB)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB)
read_liberty -corner ff_n40C_1v95 $::env(SC_LIB_FAST)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB)

# the database with the wire parasitics per layer and the flow constraints, and the cells that the flow
# keeps out. Once the tree is built the clocks are propagated and the port budgets count from the mean
# clock arrival.
proc open_database {db tree_built} {
  read_db $db
  source flow/rc.tcl
  # Clock wires from the tree on are timed as the root nets of run r27 were routed and extracted, on met3
  # and met4 with their vias. The short leaf nets, on met1 and met2, take the same figures.
  set_wire_rc -clock -resistance 3.54e-04 -capacitance 2.01e-04
  # Global-route estimates take the layer figures of the clock nets as routed and extracted at max RC in
  # run r27 (scripts/wire_figures.py), about twice the resistance and 1.3 to 1.5 times the capacitance of
  # the rules' plain table. The tree stage balances on them. The signal wire figure above was taken from
  # met2 before, so placement and repair estimates keep theirs.
  set_layer_rc -layer met1 -resistance 1.680e-03 -capacitance 1.75e-04
  set_layer_rc -layer met2 -resistance 1.663e-03 -capacitance 1.65e-04
  set_layer_rc -layer met3 -resistance 2.325e-04 -capacitance 2.09e-04
  set_layer_rc -layer met4 -resistance 2.325e-04 -capacitance 1.75e-04
  if {$tree_built} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
  # conb_1 beside some cells breaks npc.2
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

# worst and total slack at both corners, and the five worst paths of each group, under the stage's name
proc report_stage_timing {stage} {
  set reports $::results/reports
  report_tns -digits 3 > $reports/${stage}_timing.txt
  report_worst_slack -max -digits 3 >> $reports/${stage}_timing.txt
  report_checks -path_delay max -scenes ss_100C_1v60 -format slack_only -digits 3 >> $reports/${stage}_timing.txt
  report_checks -path_delay min -scenes ss_100C_1v60 -format slack_only -digits 3 >> $reports/${stage}_timing.txt
  report_checks -path_delay min -scenes ff_n40C_1v95 -format slack_only -digits 3 >> $reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
