# ---------------------------------------------------------------------------
# fill_cells.tcl  Fill cells, with decap cells for Activ density
# ---------------------------------------------------------------------------

# Plain fill first. Where the level asks for Activ (decap_activ_um2), the fill cells of each rule
# of decap_swaps, taken evenly over the rows, become the rule's decap and fill cells side by side,
# until the Activ that the swaps add reaches the target. Decap cells are kit fill cells too, so
# remove_fillers takes them away with the rest before a repair.
proc place_fill_cells {} {
    global fill_cells decap_activ_um2 decap_swaps
    filler_placement $fill_cells
    if {$decap_activ_um2 <= 0} return

    set block [ord::get_db_block]
    set db [ord::get_db]
    set added 0.0
    set number 0
    foreach {from into gain} $decap_swaps {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $from} { lappend found [list {*}[$inst getLocation] $inst] }
        }
        set found [lsort -integer -index 1 [lsort -integer -index 0 $found]]
        set wanted [expr {int(ceil(($decap_activ_um2 - $added) / $gain))}]
        set count [expr {min($wanted, [llength $found])}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $found [expr {$index * [llength $found] / $count}]] x y inst
            set orient [$inst getOrient]
            set status [$inst getPlacementStatus]
            odb::dbInst_destroy $inst
            foreach master $into {
                set cell [odb::dbInst_create $block [$db findMaster $master] "decap_fill_[incr number]"]
                $cell setOrient $orient
                $cell setLocation $x $y
                $cell setPlacementStatus $status
                incr x [[$db findMaster $master] getWidth]
            }
        }
        set added [expr {$added + $count * $gain}]
        puts [format "fill: %d of %d %s swapped for %s, %.0f um2 of Activ added" $count [llength $found] $from \
            [join $into " + "] [expr {$count * $gain}]]
        if {$added >= $decap_activ_um2} break
    }
    if {$added < $decap_activ_um2} {
        error [format "fill: %.0f um2 of Activ added, %.0f um2 wanted" $added $decap_activ_um2]
    }
}
