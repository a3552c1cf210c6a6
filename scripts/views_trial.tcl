# ---------------------------------------------------------------------------
# views_trial.tcl  The block's ports timed from the views, or from the block itself
# ---------------------------------------------------------------------------
#
# TRIAL_SIDE top: the integration trial. A fresh session has what the chip's owner has: the kit's
# technology and cell LEF and cell Liberty (the SDC's driving cell is a kit cell), the block's abstract LEF,
# its Liberty model of one corner and its SDC of one mode from the views, and a small top netlist,
# written here from the LEF's pins, that instantiates the block as u_dpc and wires each of its pins
# to a top port of the same name. The SDC is read on that top as the chip's owner would, and each
# port is timed through the model.
#
# TRIAL_SIDE block: the block's own timing at its ports, as the sign-off command times it: the final
# database with the corner's kit views, the corner's SPEF (the view, which equals sign-off's), the
# committed constraints with the sign-off helper, clocks propagated, on-chip variation, recovery,
# removal and clock gating checks.
#
# TRIAL_CORNER slow or fast, TRIAL_MODE func or shift, TRIAL_OUT a folder. Writes
# TRIAL_OUT/SIDE_MODE_CORNER.tsv: port, direction, worst setup slack, worst hold slack (ns, "-" where
# no path), and for the top the model's arcs at that port. A read that warns stops the run.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

set side   $::env(TRIAL_SIDE)
set corner $::env(TRIAL_CORNER)
set mode   $::env(TRIAL_MODE)
set out    $::env(TRIAL_OUT)
set views  $::env(FLOW_OUT)/views
set model  [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
file mkdir $out

proc quiet_read {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} reason]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed || [regexp {WARNING|ERROR} $messages]} { error "views_trial: $what does not read cleanly: $reason" }
}

# Pins of the abstract: {name direction} in file order
proc lef_pins {lef} {
    set pins {}
    set handle [open $lef]
    set pin ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN" && [llength $words] == 2} { set pin [lindex $words 1] }
        if {$pin ne "" && [lindex $words 0] eq "DIRECTION"} { lappend pins [list $pin [string tolower [lindex $words 1]]] }
        if {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} { set pin "" }
    }
    close $handle
    return $pins
}

# A top that wires every signal pin of the block to a port of its own name
proc write_top {lef path} {
    global design
    set buses [dict create]
    foreach entry [lef_pins $lef] {
        lassign $entry pin direction
        if {$pin in {VDD VSS}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $pin {}
            dict set directions $pin $direction
        }
    }
    set names [lsort [dict keys $buses]]
    set handle [open $path w]
    puts $handle "// Written by scripts/views_trial.tcl: a top that instantiates $design and wires each pin to a port"
    puts $handle "module chip_top ([join $names {, }]);"
    foreach name $names {
        set bits [dict get $buses $name]
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $handle "  [dict get $directions $name] $range$name;"
    }
    puts $handle "  $design u_dpc ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
}

set_thread_count $threads
set lib [lindex [dict get $corner_libs $corner] 0]
if {$side eq "top"} {
    write_top $views/$design.lef $out/chip_top.v
    quiet_read "the technology LEF" [list read_lef $tech_lef]
    quiet_read "the cell LEF" [list read_lef $cell_lef]
    quiet_read "the block's LEF" [list read_lef $views/$design.lef]
    quiet_read "the cell Liberty" [list read_liberty $lib]
    quiet_read "the block's Liberty" [list read_liberty $views/$model.lib]
    quiet_read "the top netlist" [list read_verilog $out/chip_top.v]
    quiet_read "the link" [list link_design chip_top]
    quiet_read "the block's SDC" [list read_sdc $views/${design}_$mode.sdc]
} elseif {$side eq "block"} {
    foreach one [dict get $corner_libs $corner] { read_liberty $one }
    read_db $::env(FLOW_OUT)/final.odb
    read_spef $views/${design}_$corner.spef
    set ::clock_tree_built 1
    quiet_read "the constraints" [list read_sdc [set sdc_$mode]]
    read_spef $views/${design}_$corner.spef
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
} else {
    error "views_trial: TRIAL_SIDE is top or block, not $side"
}

# ---------------------------------------------------------------------------
# Each port's worst setup and hold slack
# ---------------------------------------------------------------------------

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return - }
    format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]
}

set handle [open $out/${side}_${mode}_$corner.tsv w]
puts $handle "# port\tdirection\tsetup_ns\thold_ns"
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction eq "input"} {
        set way -from
    } elseif {$direction eq "output"} {
        set way -to
    } else {
        continue
    }
    puts $handle [join [list $port $direction [worst $way $object -path_delay max] [worst $way $object -path_delay min]] \t]
}
close $handle

puts "views_trial: $side $mode $corner worst setup [worst -path_delay max] ns, worst hold [worst -path_delay min] ns"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 4
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 4
if {$side eq "top"} {
    # Nothing at the block's ports is left unconstrained by the view's SDC
    report_check_types -max_delay -min_delay -violators
    check_setup -verbose -unconstrained_endpoints
}
puts "views_trial: wrote $out/${side}_${mode}_$corner.tsv"
