source flow/corners.tcl
open_database $results/5_1_grt.odb 1

set block [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4

# detailed route, met5 carries power only
# The router stops after 8 of its repair iterations, to bound the run of a first pass that starts from
# an overflowed global route. The violations it leaves are reported and judged at sign-off.
set drc_report $results/reports/route_drc.rpt
set route_args [list -output_drc $drc_report \
  -droute_end_iter 8 -verbose 1]
detailed_route {*}$route_args

# Antenna violations are reported, not yet repaired: the repair reroutes its nets through the global
# router, which on this overflowed route did not end (run r07).
check_antennas -report_file $results/reports/route_antennas.txt

write_db $results/5_route.odb
