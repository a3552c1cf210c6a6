# ---------------------------------------------------------------------------
# views.tcl  Timing model of the final database at one corner and mode, and the abstract
# ---------------------------------------------------------------------------
#
# One corner a session, so that the fast view does not take the slow clock-to-output (with several
# corners loaded, write_timing_model takes the worst arrival over all of them). The corner's SPEF is
# the view that flow/views_rc.tcl wrote, the one sign-off times that corner with. The constraints are
# flow/views_sdc.tcl's model variant, which sets no driving cell: write_timing_model would count a
# driving cell on clk into every arc, and one on a data input into its setup and hold, and the chip's
# own drivers take their place.
#
# write_timing_model sets the constraints' derates aside, so its setup and hold arcs at the inputs
# are those of a design without on-chip variation: at slow they were 0.14 to 0.28 ns short of the
# block's own setup and 0.17 to 0.23 ns short of its hold, which would hide a hold miss at the top.
# The chip's derates reach the model's delay arcs (clock to output) but not its check arcs. So each
# input's setup and hold arc is computed again here from the block's timing with the derates, as
#   setup = period - setup uncertainty - (worst setup slack + arrival at the input)
#   hold  = arrival at the input - worst hold slack - hold uncertainty
# for a rising and a falling input, and written over the model's. The same sums without the
# derates must give the model's own arc within 1 ps first; an arc where they don't (a bound by
# set_max_delay -ignore_clock_latency, say) is left as the model wrote it, and listed.
#
# FLOW_CORNER slow or fast, FLOW_MODE func or shift. Writes views/sarmiento_dpc_CORNER.lib in mode
# func and views/sarmiento_dpc_shift_CORNER.lib in mode shift, and views_work/NAME_checks.txt with
# each input's arcs; the func slow session also writes views_work/sarmiento_dpc_abstract.lef, to
# which flow/lef_antenna.py adds the pins' antenna areas.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
set views  $::env(FLOW_OUT)/views
set work   $::env(FLOW_OUT)/views_work
set name   [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
file mkdir $views $work

set_thread_count $threads
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_OUT)/final.odb

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $work/${design}_abstract.lef
}

read_spef $views/${design}_$corner.spef
sta::redirect_string_begin
set failed [catch {read_sdc $work/${design}_${mode}_model.sdc} reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {WARNING|ERROR} $messages]} { error "views: the model constraints of $mode do not read cleanly $reason" }

write_timing_model -library_name $name -cell_name $design $work/$name.model.lib

# ---------------------------------------------------------------------------
# Input setup and hold arcs with the derates
# ---------------------------------------------------------------------------

# Period and uncertainty of the clock, as the timer holds them
set handle [open $work/${design}_${mode}_constraints.sdc]
set held [read $handle]
close $handle
set clocks [dict create]
foreach line [split $held \n] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) } $line -> clock period]} { dict set clocks $clock period $period }
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} { dict set clocks $clock $check $value }
}
set ports [lmap port [get_ports *] { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
set clock_ports [lmap clock [all_clocks] { sta::get_full_name [lindex [$clock sources] 0] }]
if {[dict size $clocks] != 1 || [llength $clock_ports] != 1} { error "views: the check arcs are computed for one clock only" }
dict with clocks [lindex [dict keys $clocks] 0] {}

proc worst_slack {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return "" }
    expr {[[lindex $ends 0] slack] * 1e9}
}

# {port {setup|hold {rise|fall value}}} from the session's timing
proc check_arcs {} {
    global ports clock_ports period setup hold
    set arcs [dict create]
    foreach port $ports {
        set label [get_name $port]
        if {$label in $clock_ports} continue
        set pin [sta::get_port_pin_error port $port]
        foreach edge {rise fall} {
            set late [worst_slack -${edge}_from $port -path_delay max]
            if {$late ne ""} {
                dict set arcs $label setup $edge [expr {$period - $setup - ($late + [get_property $pin arrival_max_$edge])}]
            }
            set early [worst_slack -${edge}_from $port -path_delay min]
            if {$early ne ""} {
                dict set arcs $label hold $edge [expr {[get_property $pin arrival_min_$edge] - $early - $hold}]
            }
        }
    }
    return $arcs
}
set derated [check_arcs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set bare [check_arcs]

# The model's arcs, and the same with the derated values where the sums without derates give them
set value_re {(%s_constraint\(scalar\) \{\s*values\(")([^"]+)("\))}
set handle [open $work/$name.model.lib]
set text [read $handle]
close $handle
set table [open $work/${name}_checks.txt w]
puts $table "# port check edge model_ns without_derates_ns with_derates_ns written"
set replaced 0
set kept {}
dict for {port checks} $bare {
    set start [string first "pin(\"$port\") \{" $text]
    if {$start < 0} { error "views: the model has no pin $port" }
    set end [string first "\n    \}" $text $start]
    set block [string range $text $start $end]
    foreach check {setup hold} {
        if {![dict exists $checks $check]} continue
        if {![regexp -indices "timing_type : ${check}_rising;(.*?)\n      \}" $block -> arc]} {
            lappend kept "$port $check (no arc in the model)"
            continue
        }
        set body [string range $block {*}$arc]
        dict for {edge value} [dict get $checks $check] {
            if {![regexp [format $value_re $edge] $body -> head model tail]} {
                lappend kept "$port $check $edge (no arc in the model)"
                puts $table [format "%s %s %s - %.5f %.5f none" $port $check $edge $value [dict get $derated $port $check $edge]]
                continue
            }
            set new [dict get $derated $port $check $edge]
            set fits [expr {abs($model - $value) <= 0.001}]
            if {$fits} {
                regsub [format $value_re $edge] $body "\\1[format %.5f $new]\\3" body
                incr replaced
            } else {
                lappend kept "$port $check $edge"
            }
            puts $table [format "%s %s %s %.5f %.5f %.5f %s" $port $check $edge $model $value $new [expr {$fits ? "derated" : "model"}]]
        }
        set block [string replace $block {*}$arc $body]
    }
    set text [string replace $text $start $end $block]
}
close $table
if {!$replaced} { error "views: no input arc of the model was written with the derates" }

# The model writes the supply ports as plain inputs; the view gives them as supply pins
set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
    set type [$term getSigType]
    if {$type ni {POWER GROUND}} continue
    set pin [$term getName]
    if {![regsub "\n    pin\\(\"$pin\"\\) \\{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \\}" $text \
            "\n    pg_pin(\"$pin\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $pin;\n    }" text]} {
        error "views: the model's supply pin $pin is not a bare input"
    }
    lappend supplies $pin $type
}
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} { error "views: the model gives no nom_voltage" }
set maps [join [lmap {pin type} $supplies { format "  voltage_map (%s, %s);" $pin [expr {$type eq "POWER" ? $volts : 0}] }] \n]
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps\n" text
set handle [open $views/$name.lib w]
puts -nonewline $handle $text
close $handle
file delete $work/$name.model.lib
puts "views: wrote $views/$name.lib, $replaced input arcs with the derates; kept as modelled: [expr {[llength $kept] ? [join $kept {, }] : "none"}]"
