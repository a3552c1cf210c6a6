# ---------------------------------------------------------------------------
# power_phases.tcl  Typical-corner power of each workload window
# ---------------------------------------------------------------------------

set idle_limit      0.15
set partial_limit   0.65
set least_annotated 0.95
set windows         {sweep full partial idle}
set scope           power_harness/power_harness/dut
set platform        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram            RM_IHPSG13_1P_512x64_c2_bm_bist

# Total power of each report group, in watts
proc group_power {} {
    sta::redirect_string_begin
    report_power -digits 6 -format json
    set text [sta::redirect_string_end]
    set power [dict create]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-0-9.eE+\]+)" $text -> value]} {
            error "report_power gave no total for $group"
        }
        dict set power $group $value
    }
    return $power
}

if {[catch {
    read_db $::env(CHECK_DB)
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC_FUNC)

    # Parasitics from sign-off, else extracted here from the routing, else estimated from placement
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "[file tail $::env(CHECK_SPEF)]"
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        write_spef $::env(CHECK_SAIF_DIR)/../rcx.spef
        read_spef $::env(CHECK_SAIF_DIR)/../rcx.spef
        set parasitics "nominal extraction"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # Spare cells draw leakage only, and it is left out of the cells' power of every window
    set spares [get_cells -quiet spare_*]
    set scene [sta::cmd_scene]

    # One window at a time. Every pin the netlist shares with the run is annotated again, so
    # nothing is left over from the window before.
    set power [dict create]
    foreach window $windows {
        read_saif -scope $scope $::env(CHECK_SAIF_DIR)/$window.saif
        sta::redirect_string_begin
        report_activity_annotation
        set annotation [sta::redirect_string_end]
        if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
            error "unparsed activity annotation report: $annotation"
        }
        set total [expr {$annotated + $missing}]
        set share [expr {double($annotated) / $total}]
        puts [format "ANNOTATED %s %d of %d pins (%.1f%%)" $window $annotated $total [expr {100 * $share}]]
        if {$share < $least_annotated} { error "$window: only [format %.1f [expr {100 * $share}]]% of pins have activity" }

        # Standard-cell power is the total without the SRAM macros and the spare cells, clock tree included
        set groups [group_power]
        set spare_power 0.0
        foreach cell $spares { set spare_power [expr {$spare_power + [lindex [sta::instance_power $cell $scene] 3]}] }
        set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad] - $spare_power}]
        set total [expr {[dict get $groups Total] - $spare_power}]
        dict set power $window cells $cells
        dict set power $window clock [dict get $groups Clock]
        dict set power $window sram [dict get $groups Macro]
        dict set power $window total $total
        dict set power $window spares $spare_power
        puts [format "WINDOW %-7s cells %8.3f mW  clock %8.3f mW  SRAM %8.3f mW (estimate)  total %8.3f mW (estimate)\
            spares %8.4f mW" $window [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Clock]}] \
            [expr {1e3 * [dict get $groups Macro]}] [expr {1e3 * $total}] [expr {1e3 * $spare_power}]]
    }

    set full [dict get $power full cells]
    set idle_ratio [expr {[dict get $power idle cells] / $full}]
    set partial_ratio [expr {[dict get $power partial cells] / $full}]
    set partial_total_ratio [expr {[dict get $power partial total] / [dict get $power full total]}]
    set sweep_sram [dict get $power sweep sram]
    set full_sram [dict get $power full sram]
    set figure [format "idle %.1f%% (at most %.0f%%), partial %.1f%% (at most %.0f%%) of full-load cell power %.2f mW;\
        with SRAMs partial %.1f%% of %.2f mW (estimate); SRAM sweep %.2f mW against full load %.2f mW (estimate);\
        parasitics %s; %d spare cells left out, %.4f mW at full load" [expr {100 * $idle_ratio}] [expr {100 * $idle_limit}] \
        [expr {100 * $partial_ratio}] [expr {100 * $partial_limit}] [expr {1e3 * $full}] [expr {100 * $partial_total_ratio}] \
        [expr {1e3 * [dict get $power full total]}] [expr {1e3 * $sweep_sram}] [expr {1e3 * $full_sram}] $parasitics \
        [llength $spares] [expr {1e3 * [dict get $power full spares]}]]
} reason]} {
    puts "CHECK power_phases FAIL cannot run: $reason"
    exit 1
}

set problems {}
if {$idle_ratio > $idle_limit} { lappend problems "idle over its limit" }
if {$partial_ratio > $partial_limit} { lappend problems "partial load over its limit" }
if {$sweep_sram >= $full_sram} { lappend problems "the sweep draws more SRAM power than full load" }
if {[llength $problems]} {
    puts "CHECK power_phases FAIL [join $problems {, }]: $figure"
    exit 1
}
puts "CHECK power_phases PASS $figure"
