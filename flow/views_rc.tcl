# ---------------------------------------------------------------------------
# views_rc.tcl  Parasitics of the final database at each sign-off corner
# ---------------------------------------------------------------------------
#
# The sign-off command extracts the final layout once and gives each corner that extraction with a
# capacitance scale in the SPEF header (signoff/sta.py): IHP's reference rules are nominal only, so
# the slow corner (maximum RC) gets *C_UNIT 1.12 PF and the fast corner (minimum RC) 0.88; typical
# keeps 1. Resistance is not scaled. Before extracting it sets each cut layer's resistance to the
# technology LEF's (Via1 20 ohm), since the rules hold none and the flow's setRC.tcl leaves a tenth
# of that in the database. This script does the same, so that each view's SPEF is the one that
# sign-off times that corner with.
#
# FLOW_OUT/final.odb in; FLOW_OUT/views/sarmiento_dpc_{slow,fast}.spef and
# FLOW_OUT/views_work/sarmiento_dpc_typical.spef out.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

set views $::env(FLOW_OUT)/views
set work  $::env(FLOW_OUT)/views_work
file mkdir $views $work

# The sign-off command's rules: the kit's, which the platform's copy equals
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set scale [dict create slow 1.12 fast 0.88 typical 1]

# Resistance of each cut layer as the technology LEF states it
proc cut_resistances {lef} {
    set found [dict create]
    set layer ""
    set type ""
    set handle [open $lef]
    while {[gets $handle line] >= 0} {
        regsub {#.*} $line {} line
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
            set layer [lindex $words 1]
            set type ""
        } elseif {$layer ne "" && [lindex $words 0] eq "END" && [lindex $words 1] eq $layer} {
            set layer ""
        } elseif {$layer ne "" && [lindex $words 0] eq "TYPE"} {
            set type [lindex $words 1]
        } elseif {$layer ne "" && $type eq "CUT" && [lindex $words 0] eq "RESISTANCE" && [string is double [lindex $words 1]]} {
            dict set found $layer [lindex $words 1]
        }
    }
    close $handle
    return $found
}

set_thread_count $threads
read_db $::env(FLOW_OUT)/final.odb
set tech [ord::get_db_tech]
set cuts [cut_resistances $tech_lef]
if {![dict size $cuts]} { error "views_rc: $tech_lef gives no cut layer a resistance" }
dict for {layer ohms} $cuts {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} { error "views_rc: the database has no layer $layer" }
    puts [format "views_rc: cut %-8s %6.2f ohm (database %s)" $layer $ohms [$object getResistance]]
    $object setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $work/nominal.spef
write_spef $nominal

# Each corner: the nominal extraction with the corner's capacitance unit
set handle [open $nominal]
set text [read $handle]
close $handle
set header [string first "*C_UNIT 1 PF" $text]
if {$header < 0 || [string first "*D_NET" $text] < 0} { error "views_rc: $nominal has no C_UNIT 1 PF or no net" }
dict for {corner factor} $scale {
    set path [expr {$corner eq "typical" ? "$work/sarmiento_dpc_$corner.spef" : "$views/sarmiento_dpc_$corner.spef"}]
    set handle [open $path w]
    puts -nonewline $handle [string replace $text $header [expr {$header + 11}] "*C_UNIT $factor PF"]
    close $handle
    puts "views_rc: $path with C_UNIT $factor PF"
}
file delete $nominal
