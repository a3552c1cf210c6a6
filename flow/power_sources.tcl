# ---------------------------------------------------------------------------
# power_sources.tcl  Assumed TopMetal2 feed points for signoff's drop
# ---------------------------------------------------------------------------

# Prints the [power] sources of signoff/sarmiento_dpc.toml. The chip's TopMetal2 straps are
# assumed horizontal, VDD and VSS alternating every tm2_spacing um from tm2_first um above
# the die's south edge, and each feeds the block where it crosses a TopMetal1 strap of its net.
source $::env(FLOW_BLOCK)/setup.tcl

set tm2_first   50.0
set tm2_spacing 100.0

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

set out [open $::env(FLOW_SOURCES) w]
set first_y [dict create VDD $tm2_first VSS [expr {$tm2_first + $tm2_spacing}]]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
            lappend boxes [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
        }
    }

    # A point counts only where a strap of the net lies under it
    set points {}
    foreach box [lsort -real -index 0 $boxes] {
        lassign $box x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        for {set y [dict get $first_y $name]} {$y < $die_height} {set y [expr {$y + 2 * $tm2_spacing}]} {
            if {$y > $y0 && $y < $y1} { lappend points [format {["%s", %.2f, %.2f]} $strap_layer $x $y] }
        }
    }
    puts $out "sources.$name = \["
    for {set i 0} {$i < [llength $points]} {incr i 4} {
        puts $out "    [join [lrange $points $i [expr {$i + 3}]] {, }],"
    }
    puts $out "\]"
}
close $out
