# ---------------------------------------------------------------------------
# grt.tcl  Global route, repair on its parasitics, antenna diodes
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_OUT)/port_hold.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $::env(FLOW_OUT)/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Repair on global-route parasitics
# ---------------------------------------------------------------------------

repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_um
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
if {$buffer_chain_limit > 0} {
    puts "grt: [remove_buffer_chains rebuffer $buffer_chain_limit] buffers in chains removed"
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_um
    repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -skip_buffering
}
repair_timing -hold -hold_margin $route_hold_margin

# Setup repair upsizes loads and hold repair adds delay cells behind drivers, so slew and
# capacitance are repaired again. In r03, whose only repair ran ahead of timing repair, four
# register outputs ended 1 to 26% over the 300 fF limit at slow in the sign-off run.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_um
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ---------------------------------------------------------------------------
# Antenna diodes
# ---------------------------------------------------------------------------

repair_antennas $antenna_cell -iterations 5 -ratio_margin $antenna_margin
global_connect
check_placement -verbose
write_db $::env(FLOW_OUT)/grt.odb
