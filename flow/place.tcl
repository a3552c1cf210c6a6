# ---------------------------------------------------------------------------
# place.tcl  Port buffers, tie cells and global placement
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_OUT)/floorplan.odb
read_constraints $sdc_func
set_dont_use $dont_use

# The test pins are left free here, because the resizer does not buffer a net held by case
# analysis, and scan_en reaches every flop and clock gate
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers
source $::env(FLOW_BLOCK)/clock.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind; every constant pin gets its own beside it instead
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

global_connect
write_db $::env(FLOW_OUT)/global.odb
