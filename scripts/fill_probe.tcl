# ---------------------------------------------------------------------------
# fill_probe.tcl  Extraction and timing with the metal fill grounded
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set step $::env(FILL_PROBE_STEP)
set out  $::env(FILL_PROBE_OUT)

# ---------------------------------------------------------------------------
# Extraction, with or without the fill
# ---------------------------------------------------------------------------

if {$step eq "extract"} {
    set variant $::env(FILL_PROBE_VARIANT)
    read_db $::env(FILL_PROBE_DB)
    set block [ord::get_db_block]
    set fills [$block getFills]
    if {![llength $fills]} { error "fill_probe: $::env(FILL_PROBE_DB) holds no fill" }

    # Each fill shape becomes a box of a special wire of the ground net, which the extractor
    # counts as a grounded conductor. The fill objects themselves are never extracted.
    if {$variant eq "grounded"} {
        set ground [lindex [lmap net [$block getNets] { expr {[$net getSigType] eq "GROUND" ? $net : [continue]} }] 0]
        set wire [odb::dbSWire_create $ground ROUTED]
        set layers [dict create]
        foreach fill $fills {
            set rect [$fill getRect]
            set layer [$fill getTechLayer]
            odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
            dict incr layers [$layer getName]
            odb::dbFill_destroy $fill
        }
        dict for {name count} $layers { puts "fill_probe: $count fill shapes on $name tied to [$ground getName]" }
    }

    # Cut resistances of the technology LEF, as sign-off sets them; the database holds a tenth
    set tech [ord::get_db_tech]
    set layer ""
    set handle [open $tech_lef]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer [$tech findLayer $name] }
        if {$layer ne "" && $layer ne "NULL" && [$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            $layer setResistance $ohms
        }
    }
    close $handle

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out/$variant.spef

    # Corner copies, capacitance scaled as sign-off scales it
    set handle [open $out/$variant.spef]
    set text [read $handle]
    close $handle
    dict for {corner scale} [dict merge $eco_c_scale {typical 1}] {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} { error "fill_probe: $variant.spef has no C_UNIT of 1 PF" }
        set handle [open $out/${variant}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
    file delete $out/$variant.spef
    exit
}

# ---------------------------------------------------------------------------
# Timing of one corner, mode and variant
# ---------------------------------------------------------------------------

set corner  $::env(FILL_PROBE_CORNER)
set mode    $::env(FILL_PROBE_MODE)
set variant $::env(FILL_PROBE_VARIANT)
set spef    $out/${variant}_$corner.spef
set label   "$corner $mode $variant"

dict set corner_libs typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib]
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(FILL_PROBE_DB)

# A warning while the SPEF is read means parasitics of another database
proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} reason]
    set messages [sta::redirect_string_end]
    sta::set_path_divider /
    puts -nonewline $messages
    if {$failed || [regexp {WARNING|ERROR} $messages]} { error "fill_probe: $spef does not fit the database $reason" }
}

# The SDC sits between two reads of the parasitics: its port budgets need the tree's arrival,
# and its output loads reach the reduced nets only when the SPEF is read again
read_parasitics $spef
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics $spef

foreach {side check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts [format "fill_probe: %s %s %.6f %d %s %s" $label $check [expr {[sta::worst_slack_cmd $side] * 1e9}] \
        [sta::endpoint_violation_count $side] $start $end]
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 4 \
        > $out/${check}_${corner}_${mode}_$variant.rpt
}
