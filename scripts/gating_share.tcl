# ---------------------------------------------------------------------------
# gating_share.tcl  Share of flip-flops behind a clock gate
# ---------------------------------------------------------------------------

set limit       0.90
set gate_cells  {sg13g2_slgcp_1 sg13g2_lgcp_1}
set liberty     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

if {[catch {
    if {![file exists $::env(CHECK_DB)]} { error "$::env(CHECK_DB) is missing" }
    read_db $::env(CHECK_DB)
    read_liberty $liberty
    set block [ord::get_db_block]

    # Flip-flops, macros aside. Spare flip-flops have their clock pin tied, so they are counted
    # apart and left out of the share.
    set flops {}
    set spares 0
    foreach cell [all_registers -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        lappend flops $inst
    }
    if {![llength $flops]} { error "no flip-flops found" }

    # A flip-flop counts as gated when the walk back from its clock pin through buffers and
    # inverters of the tree reaches the GCLK pin of a clock gate
    set gated 0
    set ungated {}
    set gates_used [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        set gate ""
        set steps 0
        while {$net ne "NULL" && $gate eq "" && [incr steps] < 64} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set cell [$driver getInst]
            set master [$cell getMaster]
            if {[$master getName] in $gate_cells} {
                set gate [$cell getName]
                break
            }
            set inputs [lmap mterm [$master getMTerms] {
                expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $mterm : [continue]}
            }]
            if {[llength $inputs] != 1} break
            set net [[$cell findITerm [[lindex $inputs 0] getName]] getNet]
        }
        if {$gate ne ""} {
            incr gated
            dict incr gates_used $gate
        } else {
            lappend ungated [$inst getName]
        }
    }

    set share [expr {double($gated) / [llength $flops]}]
    set figure [format "%.1f%% of %d flip-flops behind %d clock gates (at least %.0f%%), %d spare flip-flops left out" \
        [expr {100 * $share}] [llength $flops] [dict size $gates_used] [expr {100 * $limit}] $spares]
    puts "ungated flip-flops, first 40 of [llength $ungated]:"
    foreach name [lrange [lsort $ungated] 0 39] { puts "  $name" }
} reason]} {
    puts "CHECK gating_share FAIL cannot run: $reason"
    exit 1
}

if {$share >= $limit} {
    puts "CHECK gating_share PASS $figure"
} else {
    puts "CHECK gating_share FAIL $figure"
    exit 1
}
