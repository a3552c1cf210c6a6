# ---------------------------------------------------------------------------
# sram_power.tcl  Power of each SRAM macro in the sweep and full-load windows
# ---------------------------------------------------------------------------
#
# The session of scripts/power_phases.tcl (typical corner, the final database, the func constraints,
# typical parasitics), with each window's activity from that check's workload run, reports each
# SRAM instance's power instead of the groups' totals. The SRAM figures rest on the macro's Liberty
# (state-dependent internal power; its pins name no supply, so VDD and VDDARRAY are not told apart).
#
# SRAM_DB database, SRAM_SAIF_DIR the check's SAIF folder, SRAM_SPEF parasitics, SRAM_OUT the table:
# window, instance, internal, switching, leakage and total power in watts.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set scope    power_harness/power_harness/dut
set windows  {sweep full}

read_db $::env(SRAM_DB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC_FUNC)
read_spef $::env(SRAM_SPEF)

set macros [lsort [lmap inst [get_cells -hierarchical *] {
    expr {[get_property $inst ref_name] eq $sram ? [get_full_name $inst] : [continue]}
}]]
if {![llength $macros]} { error "sram_power: the database has no $sram" }

set table [open $::env(SRAM_OUT) w]
puts $table "# window\tinstance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach window $windows {
    set saif $::env(SRAM_SAIF_DIR)/$window.saif
    if {![file exists $saif]} { error "sram_power: no activity $saif" }
    read_saif -scope $scope $saif
    foreach name $macros {
        set inst [get_cells $name]
        puts $table [join [list $window $name {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
}
close $table
puts "sram_power: [llength $macros] macros in [llength $windows] windows, $::env(SRAM_OUT)"
