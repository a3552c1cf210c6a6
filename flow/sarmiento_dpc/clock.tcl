# ---------------------------------------------------------------------------
# clock.tcl  sarmiento_dpc clock root and coarse gates
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Coarse gates at the root
# ---------------------------------------------------------------------------

# The coarse gates are the ICGs of the dpc_clock_gate wrappers, which keep hierarchical names,
# while the gates that synthesis infers are anonymous. They stand in one row near the south
# edge, centred on the clk pin, and stay fixed so that the tree starts at the root.
set block [ord::get_db_block]
set coarse_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $gate_cell && [string match "*.*" [$inst getName]]} {
        lappend coarse_gates $inst
    }
}
if {![llength $coarse_gates]} { error "clock: no coarse clock gates found" }
set coarse_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $coarse_gates]

set gate_row_y [expr {[[$block getCoreArea] yMin] + $gate_row * [ord::microns_to_dbu $row_height]}]
set clock_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set box [$row getBBox]
    if {[lindex $origin 1] == $gate_row_y && [$box xMin] <= $clock_x && $clock_x <= [$box xMax]} { break }
}

set site_dbu [ord::microns_to_dbu $site_width]
set pitch [expr {[[[lindex $coarse_gates 0] getMaster] getWidth] + 2 * $site_dbu}]
set x [expr {$clock_x - [llength $coarse_gates] * $pitch / 2}]
set x [expr {[lindex $origin 0] + (($x - [lindex $origin 0]) / $site_dbu) * $site_dbu}]
foreach inst $coarse_gates {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $gate_row_y
    $inst setPlacementStatus FIRM
    puts "clock: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $gate_row_y]"
    set x [expr {$x + $pitch}]
}
