# ---------------------------------------------------------------------------
# fill_keepout.tcl  Metal fill kept away from the thinnest paths
# ---------------------------------------------------------------------------

# Nets of every setup path at slow with less than slack_ns, timed on the ECO's slow extraction
proc thin_path_nets {spef slack_ns} {
    set ::clock_tree_built 1
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner slow $spef
    sta::set_path_divider /
    read_constraints $::sdc_func
    set nets [dict create]
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $slack_ns -group_path_count 1000000 \
        -endpoint_path_count 1]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set net [sta::sta_to_db_net $net]
            if {$net ne "NULL"} { dict set nets $net 1 }
        }
    }
    puts "fill: [llength $ends] setup endpoints under $slack_ns ns at slow, [dict size $nets] nets on their paths"
    return [dict keys $nets]
}

# Fill shapes within distance_um of a wire of the nets on the given layers, or on the layers
# above and below that wire's, are removed. Returns the count removed.
proc clear_fill_near {nets layers distance_um} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $distance_um]
    set bin [ord::microns_to_dbu 20]
    set levels [dict create]
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { dict set levels [$layer getName] [$layer getRoutingLevel] }
    }

    # Keep-out boxes by routing level and bin
    set keepouts [dict create]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia] || [$shape getTechLayer] eq "NULL"} continue
                set level [dict get $levels [[$shape getTechLayer] getName]]
                set box [$shape getBox]
                set x0 [expr {[$box xMin] - $margin}]
                set y0 [expr {[$box yMin] - $margin}]
                set x1 [expr {[$box xMax] + $margin}]
                set y1 [expr {[$box yMax] + $margin}]
                foreach near [list [expr {$level - 1}] $level [expr {$level + 1}]] {
                    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                            dict lappend keepouts "$near,$bx,$by" [list $x0 $y0 $x1 $y1]
                        }
                    }
                }
            }
        }
    }

    set removed 0
    foreach fill [$block getFills] {
        set name [[$fill getTechLayer] getName]
        if {$name ni $layers} continue
        set level [dict get $levels $name]
        set rect [$fill getRect]
        set hit 0
        for {set bx [expr {[$rect xMin] / $bin}]} {!$hit && $bx <= [$rect xMax] / $bin} {incr bx} {
            for {set by [expr {[$rect yMin] / $bin}]} {!$hit && $by <= [$rect yMax] / $bin} {incr by} {
                if {![dict exists $keepouts "$level,$bx,$by"]} continue
                foreach box [dict get $keepouts "$level,$bx,$by"] {
                    lassign $box x0 y0 x1 y1
                    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    return $removed
}
