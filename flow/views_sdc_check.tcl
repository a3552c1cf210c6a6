# ---------------------------------------------------------------------------
# views_sdc_check.tcl  The SDC view of one mode read in a session that has only the views
# ---------------------------------------------------------------------------
#
# What the chip's owner has: the kit's LEF, and its Liberty of the cells and the SRAM at slow and fast, and from
# the views the netlist, the SPEF of each corner and the SDC. Nothing of the project's folder or the
# sign-off installation is read; the SDC is read from within the views folder. The read must print
# no warning or error, the constraints the timer then holds (write_sdc) must equal those it held
# with the committed constraints on the final database (flow/views_sdc.tcl). Prints each corner's
# worst setup and hold slack, timed as the sign-off command times (on-chip variation, recovery,
# removal and clock gating checks).
#
# FLOW_MODE func or shift. Writes views_work/sarmiento_dpc_MODE_views.sdc (write_sdc) and ends with
# 'views_sdc_check: MODE PASS' or an error.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
if {[info exists ::env(FLOW_THREADS)]} { set threads $::env(FLOW_THREADS) }

set mode  $::env(FLOW_MODE)
set views [file normalize $::env(FLOW_OUT)/views]
set work  [file normalize $::env(FLOW_OUT)/views_work]
set stem  ${design}_$mode

proc quiet {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} reason]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed || [regexp {WARNING|ERROR} $messages]} { error "views_sdc_check: $what does not read cleanly: $reason" }
}

set_thread_count $threads
foreach lef [list $tech_lef $cell_lef $sram_lef] { quiet "the kit's LEF $lef" [list read_lef $lef] }
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs { quiet "the kit's Liberty $lib" [list read_liberty -corner $corner $lib] }
}
quiet "the netlist" [list read_verilog $views/final.v]
quiet "the link" [list link_design $design]
dict for {corner libs} $corner_libs {
    quiet "the SPEF of $corner" [list read_spef -corner $corner $views/${design}_$corner.spef]
}
cd $views
quiet "the SDC" [list read_sdc ${stem}.sdc]
write_sdc -no_timestamp -digits 6 $work/${stem}_views.sdc

# The same constraints as the committed ones on the final database
proc body {path} {
    set handle [open $path]
    set lines [lmap line [split [read $handle] \n] { expr {[string match #* $line] ? [continue] : $line} }]
    close $handle
    return $lines
}
set held [body $work/${stem}_constraints.sdc]
set read [body $work/${stem}_views.sdc]
if {$held ne $read} {
    set count 0
    foreach one $held two $read {
        if {$one ne $two && [incr count] <= 5} { puts "  constraints: $one\n  view:        $two" }
    }
    error "views_sdc_check: the SDC view of $mode holds other constraints than constraints/$stem.sdc"
}
puts "views_sdc_check: $mode holds the committed constraints ([llength $read] lines of write_sdc)"

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach corner [dict keys $corner_libs] {
    foreach side {max min} {
        set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $ends] ? [format %.4f [expr {[[lindex $ends 0] slack] * 1e9}]] : "none"}]
        puts "views_sdc_check: $mode $corner worst [expr {$side eq "max" ? "setup" : "hold"}] $worst ns"
    }
}
puts "views_sdc_check: $mode PASS"
