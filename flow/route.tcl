source flow/corners.tcl
open_database $results/5_1_grt.odb 1

set block [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4

# detailed route, met5 carries power only
# The router stops after 24 of its repair iterations, to bound the run of a first pass that starts from
# an overflowed global route. The violations it leaves are reported and judged at sign-off.
set drc_report $results/reports/route_drc.rpt
set route_args [list -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 \
  -droute_end_iter 24 -verbose 1]
detailed_route {*}$route_args

# antenna violations left by the router are mended with diodes and one more detailed route
if {[check_antennas -report_file $results/reports/route_antennas_1.txt]} {
  if {[repair_antennas -ratio_margin 10]} {
    global_connect
    detailed_route {*}$route_args
  }
}
check_antennas -report_file $results/reports/route_antennas.txt

write_db $results/5_route.odb
