# ---------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set failures 0
proc verdict {name ok detail} {
    puts [format "check_floorplan %-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc near {a b} { expr {abs($a - $b) < 0.001} }

# Targets of the specification
set target_utilization 0.52
set utilization_band   0.01
set target_aspect      1.5
set scan_chains        8
set chain_balance      0.10
set highest_layer      TopMetal1
set slots {
    u_coef_bank0  north  west  R0
    u_coef_bank1  north  east  R0
    u_coef_bank2  upper  west  MX
    u_coef_bank3  upper  east  MX
    u_line_buf0   lower  west  R0
    u_line_buf1   lower  east  R0
    u_line_buf2   south  west  MX
}

read_kit

# ---------------------------------------------------------------------------
# Utilization and outline, at the floorplan
# ---------------------------------------------------------------------------

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOW_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_band}] \
    [format "%.4f of the core at the floorplan, target %.2f +- %.2f, %d spare cells left out" $utilization \
    $target_utilization $utilization_band $spares]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) < 0.005}] [format "core %.2f x %.2f um, aspect %.4f" \
    [um [$core dx]] [um [$core dy]] $aspect]
odb::dbDatabase_destroy $floorplan_db

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------

read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set site_dbu [ord::microns_to_dbu $site_width]
set row_dbu [ord::microns_to_dbu $row_height]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
verdict macro_count [expr {[llength $srams] == [llength $slots] / 4}] "[llength $srams] macros, [expr {[llength $slots] / 4}] slots"

set macro_x {}
set macro_y {}
foreach {unit row slot orientation} $slots {
    set found [lmap inst $srams { expr {[string match "*$unit*" [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        verdict $unit 0 "[llength $found] macros match *$unit*"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 \
        && ([$box xMin] - [$core xMin]) % $site_dbu == 0 && ([$box yMin] - [$core yMin]) % $row_dbu == 0}]
    verdict $unit [expr {[$inst getOrient] eq $orientation && $placed && $inside && $on_grid}] \
        [format "%s at %.2f %.2f, %s, inside core %d, on site grid %d (wanted %s)" [$inst getOrient] \
        [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus] $inside $on_grid $orientation]
    dict lappend macro_x $slot [$box xMin]
    dict lappend macro_y $row [$box yMin]
    set boxes($unit) $box
}

# Slots and rows
set west [lsort -unique [dict get $macro_x west]]
set east [lsort -unique [dict get $macro_x east]]
set sram_w [[[lindex $srams 0] getMaster] getWidth]
set sram_h [[[lindex $srams 0] getMaster] getHeight]
set channel [um [expr {[lindex $east 0] - [lindex $west 0] - $sram_w}]]
verdict west_slot [expr {[llength $west] == 1 && $west == [$core xMin]}] "west slot at [um [lindex $west 0]], core west edge [um [$core xMin]]"
verdict east_slot [expr {[llength $east] == 1 && $channel >= $slot_channel && $channel < $slot_channel + $site_width}] \
    [format "channel %.2f um" $channel]
set north_gap [um [expr {[$core yMax] - [lindex [dict get $macro_y north] 0] - $sram_h}]]
set south_gap [um [expr {[lindex [dict get $macro_y south] 0] - [$core yMin]}]]
verdict north_row [expr {$north_gap >= 0 && $north_gap < $row_height}] [format "%.2f um below the north edge (less than a row)" $north_gap]
verdict south_row [expr {$south_gap == 0}] [format "%.2f um above the south edge" $south_gap]
set back_gap [um [expr {[lindex [dict get $macro_y upper] 0] - [lindex [dict get $macro_y lower] 0] - $sram_h}]]
verdict back_to_back [expr {$back_gap >= 0 && $back_gap <= 2 * $macro_halo}] [format "gap %.2f um between the middle rows" $back_gap]

# Overlaps
set overlaps 0
foreach a [array names boxes] {
    foreach b [array names boxes] {
        if {$a >= $b} continue
        if {[$boxes($a) xMin] < [$boxes($b) xMax] && [$boxes($b) xMin] < [$boxes($a) xMax] \
            && [$boxes($a) yMin] < [$boxes($b) yMax] && [$boxes($b) yMin] < [$boxes($a) yMax]} { incr overlaps }
    }
}
verdict macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

set gap_y0 [expr {[lindex [dict get $macro_y lower] 0] + $sram_h}]
set gap_y1 [lindex [dict get $macro_y upper] 0]
set hard 0
set soft 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        if {[$box getDX] >= [ord::microns_to_dbu $slot_channel] - $site_dbu && [$box getDY] == $sram_h} { incr soft }
    } elseif {[$box yMin] <= $gap_y0 && [$box yMax] >= $gap_y1 && [$box xMin] <= [$core xMin]} {
        incr hard
    }
}
verdict hard_blockage [expr {$hard >= 1}] "$hard hard blockages cover the back-to-back gap"
verdict soft_blockage [expr {$soft >= 3}] "$soft soft blockages in the macro channels"

set halo [ord::microns_to_dbu $macro_halo]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] \
            && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} { lappend intruders [$inst getName] }
    }
}
verdict halo [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------

set band_a [list [expr {[lindex [dict get $macro_y upper] 0] + $sram_h}] [lindex [dict get $macro_y north] 0]]
set band_b [list [expr {[lindex [dict get $macro_y south] 0] + $sram_h}] [lindex [dict get $macro_y lower] 0]]
set free_x [list [lindex $east 0] [expr {[lindex $east 0] + $sram_w}]]

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] == [$die xMin]} { return [list west [$box yCenter]] }
    if {[$box xMax] == [$die xMax]} { return [list east [$box yCenter]] }
    if {[$box yMin] == [$die yMin]} { return [list south [$box xCenter]] }
    if {[$box yMax] == [$die yMax]} { return [list north [$box xCenter]] }
    return [list none 0]
}

set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [side_of $bterm] side where
    switch -glob $name {
        s_axis_* { set ok [expr {$side eq "west" && [lindex $band_a 0] <= $where && $where <= [lindex $band_a 1]}] }
        m_axis_* { set ok [expr {$side eq "east" && [lindex $band_b 0] <= $where && $where <= [lindex $band_b 1]}] }
        default  { set ok [expr {$side eq "south" && [lindex $free_x 0] <= $where && $where <= [lindex $free_x 1]}] }
    }
    if {!$ok} { lappend misplaced "$name ($side)" }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge or range [lrange $misplaced 0 5]"

# ---------------------------------------------------------------------------
# Layers and supplies
# ---------------------------------------------------------------------------

set ceiling [[$tech findLayer $highest_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $ceiling} { lappend above [$net getName] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $ceiling} { lappend above [$bterm getName] }
        }
    }
}
lassign [split $signal_layers -] low_layer high_layer
verdict layers [expr {![llength $above] && [[$tech findLayer $high_layer] getRoutingLevel] <= $ceiling \
    && [[$tech findLayer $strap_layer] getRoutingLevel] <= $ceiling}] \
    "[llength [lsort -unique $above]] nets or pins above $highest_layer, signals on $signal_layers, straps on $strap_layer"

set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_pins "[$bterm getName]:[[$box getTechLayer] getName]" }
    }
}
set supply_pins [lsort -unique $supply_pins]
verdict supply_pins [expr {$supply_pins eq [list VDD:$highest_layer VSS:$highest_layer]}] "$supply_pins"

set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating [$iterm getName] }
    }
}
verdict supply_connection [expr {![llength $floating]}] "[llength $floating] supply pins on no net [lrange $floating 0 4]"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
proc driver_net_of {net} {
    # Follows buffers and delay cells from a net back to the net of the port or gate that drives it
    while {1} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm ne ""} { return $net }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return $net }
        set inst [$driver getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] && ![string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# Spare flops stay off the chains with their scan pins tied, so they are left out of every count
set plain {}
set loose {}
set flops 0
set spare_flops 0
set self 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        if {[string match "sg13g2_*dfrbp*" $master]} { incr spare_flops }
        continue
    }
    if {[string match "sg13g2_*dfrbp*" $master] || [string match "sg13g2_dfrbp*" $master]} {
        incr flops
        if {![string match "sg13g2_sdf*" $master]} { lappend plain [$inst getName]; continue }
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [driver_net_of $enable] ne $scan_enable_net} { lappend loose [$inst getName] }
        set data [[$inst findITerm SCD] getNet]
        if {$data ne "NULL" && [driver_net_of $data] eq [[$inst findITerm Q] getNet]} { incr self }
    }
    if {$master eq $gate_cell} {
        set enable [[$inst findITerm SCE] getNet]
        if {$enable eq "NULL" || [driver_net_of $enable] ne $scan_enable_net} { lappend loose [$inst getName] }
    }
}
verdict scan_flops [expr {$flops > 0 && ![llength $plain]}] \
    "$flops flops, $spare_flops spare flops left out, [llength $plain] without a scan twin [lrange $plain 0 4]"
verdict scan_enable [expr {![llength $loose]}] "[llength $loose] scan flops or clock gates not on $scan_enable [lrange $loose 0 4]"

set ports 0
for {set i 0} {$i < $scan_chains} {incr i} {
    if {[$block findBTerm "scan_in\[$i\]"] ne "NULL" && [$block findBTerm "scan_out\[$i\]"] ne "NULL"} { incr ports }
}
verdict scan_ports [expr {$ports == $scan_chains}] "$ports of $scan_chains scan_in and scan_out pairs"

# Chains are traced from scan_in through buffers and lockup latches to scan_out. Between two
# chain stages there can be an input buffer, the input-port hold cells, repeaters of long nets and
# hold delay cells; repeater_depth bounds the search. At 6 the r05 final database read three
# chains as empty and two as open, while the shift simulation of its netlist flushed all eight.
set repeater_depth 32
if {$scan_stitched} {
    set lengths {}
    set unlocked 0
    set bad_ends {}
    set open_ends {}
    for {set i 0} {$i < $scan_chains} {incr i} {
        set net [[$block findBTerm "$scan_in_port\[$i\]"] getNet]
        set length 0
        set seen {}
        set last_flop ""
        set last_clock ""
        set latched 0
        set end ""
        while {1} {
            # The successor is the one SCD or lockup D pin behind this net and its buffers
            set next ""
            set nets [list $net]
            for {set depth 0} {$depth < $repeater_depth && $next eq "" && [llength $nets]} {incr depth} {
                set further {}
                foreach n $nets {
                    foreach bterm [$n getBTerms] { if {[$bterm getName] eq "$scan_out_port\[$i\]"} { set end $bterm } }
                    foreach iterm [$n getITerms] {
                        if {[$iterm isOutputSignal]} continue
                        set pin [[$iterm getMTerm] getName]
                        set master [[[$iterm getInst] getMaster] getName]
                        if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_cell)} { set next [$iterm getInst] }
                        # hold delay cells on the chain after the tree count as buffers, and so
                        # does the AND with test_mode in front of each scan_out pin
                        if {$pin eq "A" && ([string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]
                                || $master eq $scan_out_gate)} {
                            lappend further [[[$iterm getInst] findITerm X] getNet]
                        }
                    }
                }
                set nets $further
            }
            if {$next eq "" || [$next getName] in $seen} break
            lappend seen [$next getName]
            set master [[$next getMaster] getName]
            # resized scan flops count too
            if {[string match "[string range $scan_flop_cell 0 end-1]*" $master]} {
                # the branch, not the leaf net, since the tree splits every branch into leaves
                set clock [driver_net_of [[$next findITerm CLK] getNet]]
                if {$last_clock ne "" && $clock ne $last_clock && !$latched} { incr unlocked }
                set last_clock $clock
                set last_flop [$next getName]
                set latched 0
                incr length
            } else {
                set latched 1
            }
            set end ""
            set net [[$next findITerm Q] getNet]
        }
        if {$end eq ""} { lappend open_ends $i }
        if {[string match "[lindex $sync_stages 0]\$*" $last_flop]} { lappend bad_ends $i }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict scan_chains [expr {$shortest > 0 && ($longest - $shortest) <= $chain_balance * $longest && [tcl::mathop::+ {*}$lengths] == $flops}] \
        "lengths $lengths of $flops flops"
    verdict scan_ends [expr {![llength $open_ends] && ![llength $bad_ends]}] \
        "chains not reaching their scan_out: [llength $open_ends] [lrange $open_ends 0 7], ending on [lindex $sync_stages 0]: [llength $bad_ends]"
    verdict scan_lockups [expr {$unlocked == 0}] "$unlocked clock changes along the chains without a lockup latch"
} else {
    verdict scan_chains [expr {$self == $flops}] "not stitched in this flow yet: $self of $flops SCD pins read their own Q"
}

if {$failures} { error "check_floorplan: $failures checks failed" }
puts "check_floorplan: all checks passed"
