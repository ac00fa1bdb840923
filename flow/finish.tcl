source flow/corners.tcl
open_database $results/5_route.odb 1

set block [ord::get_db_block]

# filler cells in every free site
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose

# supplies of every cell added since the floorplan
global_connect
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "unconnected supply pins: [lrange $unconnected 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

# final checks
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
check_antennas -report_file $results/reports/final_antennas.txt
report_design_area > $results/reports/final_area.txt

write_db $results/6_final.odb
write_def $results/6_final.def

# timing on extracted parasitics
# Extraction runs only after the database and DEF are written, because it drops the router's patches.
# Both corners take the max RC here, the views and sign-off extract each corner with its own rules.
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
write_spef $results/6_final_max.spef
read_spef -corner ss_100C_1v60 $results/6_final_max.spef
read_spef -corner ff_n40C_1v95 $results/6_final_max.spef
report_stage_timing final
