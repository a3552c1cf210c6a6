# ---------------------------------------------------------------------------
# report.tcl  Slow-corner timing of a placed database by path group
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_DB)
read_constraints $sdc_func
estimate_parasitics -placement

set srams [get_cells -filter "ref_name == $sram" *]
set report $::env(FLOW_REPORT)
set format {-path_delay max -scenes slow -path_group clk -fields {slew capacitance fanout} -digits 3}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks {*}$format -format end -group_path_count 20 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set out [open $report a]
puts $out [format "standard cells %d, area %.0f um2" $cells $cell_area]
close $out

# ---------------------------------------------------------------------------
# Worst path of each group
# ---------------------------------------------------------------------------

proc group {title args} {
    upvar report report format format
    puts "== $title"
    set out [open $report a]
    puts $out "\n=== $title"
    close $out
    report_checks {*}$format {*}$args >> $report
    report_checks {*}$format -format end {*}$args
}

group "SRAM read"                 -from $srams
group "SRAM inputs"               -to $srams
group "Multipliers, into"         -to [get_cells $multiplier_cells]
group "Multipliers, out of"       -from [get_cells $multiplier_cells]
group "Output FIFO"               -to [get_cells $fifo_cells]
group "m_axis_tready"             -from [get_ports m_axis_tready]
group "Band A to band B crossing" -from [get_cells $crossing_from] -to [get_cells $crossing_to]
