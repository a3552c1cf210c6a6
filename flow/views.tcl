# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the final database
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set corner $::env(FLOW_CORNER)
set views  $::env(FLOW_OUT)/views
file mkdir $views

# One corner a session, so that the fast view does not take the slow clock-to-output
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_OUT)/final.odb

# Abstract with the slow session only; flow/lef_antenna.py adds the pins' antenna values to it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sarmiento_dpc_abstract.lef
}

set ::clock_tree_built 1
read_constraints $sdc_func

# The chip's drivers replace the SDC's buf_4, so the arcs carry no port driving cell
set_drive 0 [all_inputs]

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views/sarmiento_dpc_$corner.spef
read_spef $views/sarmiento_dpc_$corner.spef

write_timing_model -library_name sarmiento_dpc_$corner -cell_name sarmiento_dpc \
    $views/sarmiento_dpc_$corner.lib
