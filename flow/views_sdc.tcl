# ---------------------------------------------------------------------------
# views_sdc.tcl  Self-contained SDC of one mode, from the constraints and the final database
# ---------------------------------------------------------------------------
#
# The constraints source the sign-off installation's helper (/opt/signoff/sdc.tcl), whose
# at_mean_arrival picks, on the loaded layout, the register clock pin nearest the mean clock
# arrival at every corner, and port budgets count from that pin. The chip's owner has no such
# helper. This script reads the constraints on the final database with the slow, typical and fast
# corners and their sign-off parasitics loaded, so that the helper picks its pin at every corner,
# and writes the constraints again with that pin named and with its arrival at each corner, for a
# session that has the block's Liberty model instead of its netlist. Everything else is the
# constraints' own text. It also writes:
#   views_work/sarmiento_dpc_MODE_model.sdc        the same without a driving cell on the inputs,
#                                                  from which flow/views.tcl writes the timing models
#   views_work/sarmiento_dpc_MODE_constraints.sdc  the constraints as the timer holds them
#                                                  (write_sdc), which flow/views_sdc_check.tcl
#                                                  compares with the view's
#   views_work/sarmiento_dpc_MODE_reference.txt    the reference pin and its arrivals
#
# FLOW_MODE is func or shift.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

set mode   $::env(FLOW_MODE)
set views  $::env(FLOW_OUT)/views
set work   $::env(FLOW_OUT)/views_work
set source [set sdc_$mode]
set stem   $design\_$mode
file mkdir $views $work

proc fail {message} {
    puts "views_sdc: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# The constraints on the final database, at every sign-off corner
# ---------------------------------------------------------------------------

dict set corner_libs typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_lib/${sram}_typ_1p20V_25C.lib]
set spefs [dict create slow $views/${design}_slow.spef typical $work/${design}_typical.spef fast $views/${design}_fast.spef]

set_thread_count $threads
read_db $::env(FLOW_OUT)/final.odb
define_corners {*}[dict keys $spefs]
dict for {corner path} $spefs {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
}
dict for {corner path} $spefs { read_spef -corner $corner $path }

set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $source} reason]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || [regexp {WARNING|ERROR} $messages]} { fail "$source does not read cleanly: $reason" }
# The helper measures arrivals once the drivers and loads are set; read the parasitics again after them
dict for {corner path} $spefs { read_spef -corner $corner $path }
write_sdc -no_timestamp -digits 6 $work/${stem}_constraints.sdc

# ---------------------------------------------------------------------------
# The reference pin of each clock, and its arrival at each corner
# ---------------------------------------------------------------------------

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock label
    set pin $::clock_arrival::chosen($key)
    set vertex [lindex [$pin vertices] 0]
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [dict create]
    foreach side {min max} {
        dict for {found time} [::clock_arrival::edges $vertex rise $side] {
            lassign $found edge_clock corner
            if {$edge_clock eq $clock} { dict set arrivals $corner $side $time }
        }
    }
    foreach corner [dict keys $spefs] {
        if {![dict exists $arrivals $corner min] || ![dict exists $arrivals $corner max] || ![dict exists $means $corner]} {
            fail "no arrival of $clock at $label at corner $corner"
        }
    }
    set object [sta::find_clock $clock]
    dict set references $clock [dict create pin $label arrivals $arrivals means $means \
        period [format %.6g [sta::time_sta_ui [$object period]]] \
        waveform [lmap edge [$object waveform] { format %.6g [sta::time_sta_ui $edge] }]]
}
if {![dict size $references]} { fail "$source asks for no clock arrival reference" }

# Clock uncertainty as the timer holds it, for the model's virtual clock
set uncertainty [dict create]
set handle [open $work/${stem}_constraints.sdc]
foreach line [split [read $handle] \n] {
    if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> check value clock]} {
        dict set uncertainty $clock $check $value
    }
}
close $handle

set table [open $work/${stem}_reference.txt w]
puts $table "# clock pin corner early_ns late_ns mean_ns"
dict for {clock facts} $references {
    dict for {corner sides} [dict get $facts arrivals] {
        puts $table [format "%s %s %s %s %s %s" $clock [dict get $facts pin] $corner [ns [dict get $sides min]] \
            [ns [dict get $sides max]] [ns [dict get $facts means $corner]]]
    }
}
close $table

# ---------------------------------------------------------------------------
# The view: the constraints' text with the reference resolved
# ---------------------------------------------------------------------------

# The lines that set a clock reference: set NAME [at_mean_arrival CLOCK]. They set NAME for the input
# delays and NAME_output for the output delays, which the text below is changed to use.
proc reference_block {variable clock facts uncertainty} {
    global design
    set pin [dict get $facts pin]
    set lines {}
    lappend lines "# Clock arrival reference, resolved on the final database by flow/views_sdc.tcl. Port budgets"
    lappend lines "# count from the mean clock arrival at the block's registers. The register clock pin nearest"
    lappend lines "# that mean at every corner is"
    lappend lines "#"
    lappend lines "#   $pin"
    lappend lines "#"
    lappend lines "# Its arrival at each corner, early and late with the derates above, and the registers' mean"
    lappend lines "# arrival (ns):"
    lappend lines "#"
    lappend lines [format "#   %-8s %8s %8s %8s" corner early late mean]
    dict for {corner sides} [dict get $facts arrivals] {
        lappend lines [format "#   %-8s %8s %8s %8s" $corner [ns [dict get $sides min]] [ns [dict get $sides max]] \
            [ns [dict get $facts means $corner]]]
    }
    lappend lines "#"
    lappend lines "# With the block's netlist loaded, the budgets count from that pin's clock arrival, and the"
    lappend lines "# timer takes its late arrival for every -max delay and its early one for every -min delay."
    lappend lines "# The block's Liberty model has no registers. There the budgets count from two virtual clocks"
    lappend lines "# whose source latency is that pin's arrival at the model's corner, taken as the timer takes"
    lappend lines "# it: ${clock}_reference_in launches the inputs (late in setup, early in hold analysis) and"
    lappend lines "# ${clock}_reference_out captures the outputs (the same arrivals, on the capture side). Port"
    lappend lines "# delays can't differ by corner, so load the model of one corner a session."
    lappend lines "if {\[llength \[get_pins -quiet {$pin}\]\]} {"
    lappend lines "    set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    lappend lines "    set ${variable}_output \$$variable"
    lappend lines "} else {"
    lappend lines "    set corners {}"
    lappend lines "    foreach library \[get_libs -quiet ${design}_*\] {"
    lappend lines "        if {\[regexp {_(slow|fast)$} \[get_name \$library\] -> corner\]} { lappend corners \$corner }"
    lappend lines "    }"
    lappend lines "    if {\[llength \[lsort -unique \$corners\]\] != 1} {"
    lappend lines "        error \"$design: load the netlist, or the Liberty model of one corner (found: \$corners)\""
    lappend lines "    }"
    lappend lines "    lassign \[dict get {[dict map {corner sides} [dict get $facts arrivals] {
        list [ns [dict get $sides min]] [ns [dict get $sides max]] }]} \[lindex \$corners 0\]\] early late"
    # A launching clock's source latency is read as -max -late in setup and -min -early in hold
    # analysis, a capturing clock's as -min -early in setup and -max -late in hold analysis.
    foreach {virtual setup hold} [list ${clock}_reference_in {-max -late} {-min -early} \
                                      ${clock}_reference_out {-min -early} {-max -late}] {
        lappend lines "    create_clock -name $virtual -period [dict get $facts period] -waveform {[dict get $facts waveform]}"
        lappend lines "    set_clock_latency -source $setup \$late \[get_clocks $virtual\]"
        lappend lines "    set_clock_latency -source $hold \$early \[get_clocks $virtual\]"
        foreach check {setup hold} {
            if {![dict exists $uncertainty $clock $check]} { fail "no $check uncertainty on $clock" }
            lappend lines "    set_clock_uncertainty -$check [dict get $uncertainty $clock $check] \[get_clocks $virtual\]"
        }
    }
    lappend lines "    set $variable \[list -clock ${clock}_reference_in\]"
    lappend lines "    set ${variable}_output \[list -clock ${clock}_reference_out\]"
    lappend lines "}"
    return [join $lines \n]
}

set handle [open $source]
set text [read $handle]
close $handle

# The helper itself
set count [regsub -all -line {^source[ \t]+/opt/signoff/sdc\.tcl[ \t]*$} $text \
    "# The sign-off installation's helper is not needed here: the reference below is resolved." text]
if {$count != 1} { fail "$source sources the helper $count times, not once" }

# Each reference
set resolved {}
while {[regexp -line -indices {^set[ \t]+(\w+)[ \t]+\[at_mean_arrival[ \t]+(\w+)\][ \t]*$} $text whole variable clock]} {
    set variable [string range $text {*}$variable]
    set clock [string range $text {*}$clock]
    if {![dict exists $references $clock]} { fail "$source asks for the arrival of $clock, which the helper did not measure" }
    set text [string replace $text {*}$whole [reference_block $variable $clock [dict get $references $clock] $uncertainty]]
    if {![regsub -all -line "^(\\s*set_output_delay\\s+\\{\\*\\}\\\$$variable)\\M" $text "\\1_output" text]} {
        fail "$source sets no output delay from \$$variable"
    }
    lappend resolved $clock
}
if {[lsort $resolved] ne [lsort [dict keys $references]]} { fail "resolved [join $resolved] of [dict keys $references]" }

# The tree is built in the views, so the clocks are propagated without the flow's switch
set count [regsub -all {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock [^\n]+)\n\}} \
    $text "# The views are of a built tree\n\\1" text]
if {$count < 1} { fail "$source has no propagated clock behind ::clock_tree_built" }

foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built clock_arrival} {
    if {[string first $word $text] >= 0} { fail "$source still names $word after resolving" }
}
if {[regexp -line {^\s*(source|read_sdc|include)\s} $text]} { fail "$source still reads another file" }

set head "# Generated by flow/views_sdc.tcl from $source and $::env(FLOW_OUT)/final.odb; not edited by hand.\n"
set handle [open $views/$stem.sdc w]
puts -nonewline $handle $head$text
close $handle

# The timing models' variant: the chip's own drivers replace the constraints' driving cell
set count [regsub -all -line {^(set_driving_cell .*)$} $text \
    "# The timing model is written without a driving cell, which the chip's own drivers replace\n# \\1" model]
if {$count < 1} { fail "$source sets no driving cell" }
set handle [open $work/${stem}_model.sdc w]
puts -nonewline $handle $head$model
close $handle

dict for {clock facts} $references {
    puts "views_sdc: $mode $clock reference [dict get $facts pin]"
}
puts "views_sdc: wrote $views/$stem.sdc and $work/${stem}_model.sdc"
