source flow/setup.tcl
read_db $results/2_floorplan.odb
source flow/rc.tcl

# constraints must match the netlist
tee -variable sdc_messages [list read_sdc $::env(SDC)]
if {[regexp -line {^.*not found.*$} $sdc_messages line]} {
  error "constraint matches nothing: $line"
}
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $setup_messages] ne ""} {
  error "check_setup is not clean"
}

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# global placement
# Routability-driven at a target density of 0.40. A plain placement at 0.55 packed the trigger datapath
# into the middle of the west band and the global route overflowed there by about 60,000 (runs r04, r05).
# Judged by one global route of the legalized placement with five repair iterations (run r06): plain
# placement at 0.35 left 16,028 overflow and at 0.28 left 5,991; routability-driven at 0.47 left 290
# and at 0.40 left 26. The router's layer adjustments are set for the placer's congestion estimate as
# the global-route stage sets them.
# Timing-driven mode is left off: its first buffering pass on the spread-out starting placement made no
# progress in 11 minutes, while the same repair after a plain placement takes a few minutes.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# fences for this step only (flow/regions.tcl): the east logic over the east strip, the rest over the
# west band, each ending 30 um short of the ring field, and the read-data registers beside their rings
source flow/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set field_lx [$core xMax]
set field_ux [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_lx [expr {min($field_lx, [[$inst getBBox] xMin])}]
    set field_ux [expr {max($field_ux, [[$inst getBBox] xMax])}]
  }
}
set mouth [expr {30 * $dbu}]
proc in_microns {args} { lmap value $args {expr {$value / double($::dbu)}} }
add_fences $block \
  [in_microns [$core xMin] [$core yMin] [expr {$field_lx - $mouth}] [$core yMax]] \
  [in_microns [expr {$field_ux + $mouth}] [$core yMin] [$core xMax] [$core yMax]]
global_placement -density 0.40 -routability_driven -pad_left 1 -pad_right 1
remove_fences $block

write_db $results/3_1_global_place.odb
