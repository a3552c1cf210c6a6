# ---------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters and their tie cells
# ---------------------------------------------------------------------------

# Sourced by flow/scan.tcl after the chains are stitched, so that no spare flop joins a chain.
# Settings: spare_reach_um, spare_mix, spare_tie_cell, spare_tie_fanout (the level's setup.tcl).

set core [$block getCoreArea]
set reach [ord::microns_to_dbu $spare_reach_um]

# ---------------------------------------------------------------------------
# Cluster grid
# ---------------------------------------------------------------------------

# A grid cell no wider or taller than the reach keeps every point of it within the reach
# (Manhattan) of its centre
set columns [expr {int(ceil(double([$core dx]) / $reach))}]
set lines   [expr {int(ceil(double([$core dy]) / $reach))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $lines}]

# Free row area: rows less the placement blockages, as boxes
set free {}
foreach row [$block getRows] {
    set boxes [list [list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax]]]
    foreach blockage [$block getBlockages] {
        set cut [$blockage getBBox]
        set kept {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$cut xMax] <= $x0 || [$cut xMin] >= $x1 || [$cut yMax] <= $y0 || [$cut yMin] >= $y1} {
                lappend kept $box
                continue
            }
            if {[$cut xMin] > $x0} { lappend kept [list $x0 $y0 [$cut xMin] $y1] }
            if {[$cut xMax] < $x1} { lappend kept [list [$cut xMax] $y0 $x1 $y1] }
        }
        set boxes $kept
    }
    lappend free {*}$boxes
}

# Each grid cell that holds free row area gets a cluster at the point of that area nearest its
# centre. A cell wholly under a macro gets none.
set centres {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set cx0 [expr {[$core xMin] + $column * $pitch_x}]
        set cy0 [expr {[$core yMin] + $line * $pitch_y}]
        set cx1 [expr {$cx0 + $pitch_x}]
        set cy1 [expr {$cy0 + $pitch_y}]
        set mid_x [expr {($cx0 + $cx1) / 2}]
        set mid_y [expr {($cy0 + $cy1) / 2}]
        set best ""
        foreach box $free {
            lassign $box x0 y0 x1 y1
            set x0 [expr {max($x0, $cx0)}]
            set y0 [expr {max($y0, $cy0)}]
            set x1 [expr {min($x1, $cx1)}]
            set y1 [expr {min($y1, $cy1)}]
            if {$x1 - $x0 < 20000 || $y1 <= $y0} continue
            set x [expr {min(max($mid_x, $x0 + 10000), $x1 - 10000)}]
            set y [expr {min(max($mid_y, $y0), $y1)}]
            set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
        if {$best ne ""} { lappend centres [lrange $best 1 2] }
    }
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

proc spare_inputs {inst} {
    lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }
}

set cluster 0
set spares 0
set ties 0
set marked {}
foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_c%02d" $cluster]
    set inputs {}
    set members {}
    set index 0
    foreach {master count} $spare_mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [new_inst $master "${prefix}_$index" $x $y]
            lappend inputs {*}[spare_inputs $inst]
            lappend members $inst
            incr index
            incr spares
        }
    }

    # Tie cells, each taking up to the fanout limit of the cluster's inputs in turn
    set tie 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set cell [new_inst $spare_tie_cell "${prefix}_tie$tie" $x $y]
        set net [new_net "${prefix}_tie${tie}_net"]
        [lindex [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] { $iterm connect $net }
        lappend members $cell
        $net setDoNotTouch 1
        incr tie
        incr ties
    }

    lappend marked {*}$members
    incr cluster
}

# Repair must neither use nor remove a spare. The supplies are joined first, since global_connect
# skips a dont_touch cell (ODB-0383). Flops stay free, because the tree builder stops on a
# dont_touch flop (ODB-0370) although it takes none of them as a sink.
global_connect
foreach inst $marked {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
puts "spares: $cluster clusters on a grid of $columns x $lines, [format %.1f [ord::dbu_to_microns $pitch_x]] x\
    [format %.1f [ord::dbu_to_microns $pitch_y]] um, $spares spares and $ties tie cells"

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------

# Every register at its global placement lies within the reach of a cluster centre
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [center $inst] rx ry
    set nearest ""
    foreach centre $centres {
        set distance [expr {abs($rx - [lindex $centre 0]) + abs($ry - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
puts [format "spares: farthest register %s, %.1f um from a cluster, reach %.1f um" $worst_name \
    [ord::dbu_to_microns $worst] $spare_reach_um]
if {$worst > $reach} { error "spares: $worst_name lies beyond the reach of every cluster" }
