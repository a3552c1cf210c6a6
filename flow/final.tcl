# ---------------------------------------------------------------------------
# final.tcl  Metal fill, final database, netlist, DEF and SPEF
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_OUT)/eco.odb

# The platform's fill rules without TopMetal2, which belongs to the chip. Where the level asks for
# it, fill is then taken away along the thinnest setup paths, since the fill loads their wires.
if {$fill_keepout_slack_ns > 0} {
    source flow/fill_keepout.tcl
    set thin_nets [thin_path_nets $::env(FLOW_OUT)/eco_slow.spef $fill_keepout_slack_ns]
}
density_fill -rules $::env(FLOW_OUT)/fill.json
if {$fill_keepout_slack_ns > 0} {
    set removed [clear_fill_near $thin_nets $fill_keepout_layers $fill_keepout_um]
    puts "fill: $removed fill shapes removed within $fill_keepout_um um of the thinnest paths' wires"
}
global_connect

# The DEF and netlist are written before extraction, which drops the router's patches
write_db      $::env(FLOW_OUT)/final.odb
write_def     $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v
write_verilog -include_pwr_gnd $::env(FLOW_OUT)/final_pg.v

set ::clock_tree_built 1
read_constraints $sdc_func
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUT)/final.spef
