source flow/corners.tcl
source flow/clock_layers.tcl
open_database $results/5_1_grt.odb 1

set block [ord::get_db_block]

set_routing_layers -signal met1-met4 -clock met3-met4

# the clock nets that the global route laid partly on met1 and met2 go to met3 and met4 (flow/clock_layers.tcl)
clock_guides_up $block 0

# detailed route, met5 carries power only
# Run r07 bounded the router at 8 repair iterations on an overflowed global route. From a global route
# without overflow it runs to 40 iterations; the violations it leaves are reported and judged at
# sign-off.
set drc_report $results/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1

# Antennas were repaired on the global route (flow/grt.tcl); what the detailed route leaves is reported
# here and left to the ECO stage.
check_antennas -report_file $results/reports/route_antennas.txt

write_db $results/5_route.odb
