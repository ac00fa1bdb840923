source flow/corners.tcl
open_database $results/5_1_grt.odb 1

set block [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4

# detailed route, met5 carries power only
set drc_report $results/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# antenna violations left by the router are mended with diodes and a new detailed route
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $results/reports/route_antennas_$round.txt]} break
  if {![repair_antennas -ratio_margin 10]} break
  global_connect
  detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
}
check_antennas -report_file $results/reports/route_antennas.txt

write_db $results/5_route.odb
