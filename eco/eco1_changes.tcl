# ---------------------------------------------------------------------------
# eco1_changes.tcl  Registers whose next state the patch changes
# ---------------------------------------------------------------------------

# Each module of a patched file is elaborated from the released and the patched RTL and compared
# register by register. The unproven points name the logic that the ECO must change. A clock gate
# cell is read as GCLK = CLK AND (GATE OR SCE), since the proof needs no latch.

yosys -import

set release  $::env(ECO_RTL_RELEASE)
set patched  $::env(ECO_RTL_PATCHED)
set top      $::env(ECO_TOP)
set modules  $::env(ECO_MODULES)
set report   $::env(ECO_CHANGES)
set sram_lib $::env(ECO_SRAM_LIB)

set gate_model [file rootname $report]_gate.v
set file [open $gate_model w]
puts $file "module sg13g2_slgcp_1 (output wire GCLK, input wire GATE, input wire CLK, input wire SCE);"
puts $file "  assign GCLK = CLK & (GATE | SCE);"
puts $file "endmodule"
close $file

proc elaborate {files module name} {
    global sram_lib gate_model
    read_liberty -lib -ignore_miss_dir $sram_lib
    read_slang --top $module --ignore-assertions $gate_model {*}$files
    hierarchy -top $module
    yosys proc
    flatten
    opt_clean
    yosys rename $module $name
}

# Instance of each module in the top, which read_slang keeps only for a black box
set boxes {}
foreach module $modules { lappend boxes --blackboxed-module $module }
read_liberty -lib -ignore_miss_dir $sram_lib
read_slang --top $top --ignore-assertions {*}$boxes $gate_model {*}$release
hierarchy -top $top
set instances [dict create]
foreach module $modules {
    set found [tee -q -s result.string select -list $top/t:$module]
    if {[llength $found] != 1} { error "eco1_changes: $module has [llength $found] instances in $top" }
    dict set instances $module [string map {\\ ""} [lindex [split [lindex $found 0] /] 1]]
}
yosys design -reset

set lines {}
foreach module $modules {
    elaborate $release $module gold
    yosys design -stash release
    elaborate $patched $module gate
    yosys design -copy-from release -as gold gold
    equiv_make gold gate equiv
    hierarchy -top equiv
    async2sync
    equiv_simple -seq 5
    equiv_induct -seq 5
    set status [tee -q -s result.string equiv_status]
    set instance [dict get $instances $module]
    foreach {all signal bit} [regexp -all -inline -line {Unproven \$equiv \S+: \\(\S+)_gold \[(\d+)\]} $status] {
        lappend lines "changed $instance.$signal\[$bit\]"
    }
    foreach {all signal} [regexp -all -inline -line {Unproven \$equiv \S+: \\(\S+)_gold$} $status] {
        lappend lines "changed $instance.$signal"
    }
    if {![regexp {Found (\d+) \$equiv cells} $status -> cells] || $cells == 0} {
        error "eco1_changes: no comparison points in $module"
    }
    lappend lines "module $module ($instance): $cells points, [llength [regexp -all -inline {Unproven} $status]] unproven"
    yosys design -reset
}

set file [open $report w]
puts $file [join [lsort $lines] "\n"]
close $file
puts [join [lsort $lines] "\n"]
