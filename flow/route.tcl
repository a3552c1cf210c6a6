# ---------------------------------------------------------------------------
# route.tcl  Fill cells, detailed route, antenna check
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
source flow/fill_cells.tcl

read_kit
read_db $::env(FLOW_OUT)/grt.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

# Fill and decap cells go in before routing, so that the router sees them: decap cells placed
# after routing can break M1.b.
place_fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Antenna repair on the routed nets, in the routing session. In r03 global route's repair left
# no violation and detailed routing made 9; a later session could not route a repair again
# (DRT-1010, DRT-1231). Fill gives way to the diodes and comes back before each new route.
for {set round 1} {[check_antennas] > 0 && $round <= $antenna_rounds} {incr round} {
    puts "route: antenna round $round"
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_placement
    place_fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $::env(FLOW_OUT)/route_antenna.rpt
write_db $::env(FLOW_OUT)/routed.odb
