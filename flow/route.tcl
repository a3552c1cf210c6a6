# ---------------------------------------------------------------------------
# route.tcl  Fill cells, detailed route, antenna check
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_OUT)/grt.odb
set_routing_layers -signal $signal_layers -clock $signal_layers

# Plain fill only, placed before routing so that the router sees it. Decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $::env(FLOW_OUT)/route_antenna.rpt
write_db $::env(FLOW_OUT)/routed.odb
