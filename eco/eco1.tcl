# ---------------------------------------------------------------------------
# eco1.tcl  Settling count restart, edited into the released database
# ---------------------------------------------------------------------------

# The patched RTL gives the settling count a new next state: an open-belt line whose copy of
# CONTROL.statistics was clear sets it to 0. The block has no spare cells, so a metal-only change
# is not possible. The edit adds cells in free sites next to their loads, and every cell of the
# released database keeps its place.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set start   $::env(ECO_START)
set out     $::env(ECO_OUT)
set changes $::env(ECO_CHANGES)

read_kit
read_db $start
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Changed registers
# ---------------------------------------------------------------------------

# The comparison of the released and patched RTL must name the registers that this edit changes
set expected {}
for {set bit 0} {$bit < 8} {incr bit} { lappend expected "u_stats.settle_count\[$bit\]" }
set file [open $changes]
set found [lsort [regexp -all -inline -line {^changed \S+} [read $file]]]
close $file
set found [lmap line $found { lindex $line 1 }]
if {$found ne [lsort $expected]} {
    error "eco1: the changed registers are {$found}, and this edit changes {$expected}"
}

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco1: [$inst getName]/$pin is not connected" }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: [$net getName] has no driving cell"
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A new cell, placed at the given point in microns; legalization moves it to free sites later
set new_cells {}
proc add_cell {master name x y} {
    global db block new_cells
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    return $inst
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc place_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

proc net_terminals {net} {
    set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    return [lsort $terms]
}

proc snapshot_nets {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set found [$net getName] [net_terminals $net]
    }
    return $found
}

# ---------------------------------------------------------------------------
# Released state
# ---------------------------------------------------------------------------

set before_nets [snapshot_nets]
set before_count [llength [$block getInsts]]
remove_fillers
set released_cells [llength [$block getInsts]]

# Metal fill is removed, so that the router does not work round it, and is drawn again at the end
set fills [llength [$block getFills]]
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
puts "eco1: start [file tail $start], $released_cells cells, [expr {$before_count - $released_cells}] fill cells and $fills fill shapes removed"

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---------------------------------------------------------------------------
# Line copy of CONTROL.statistics
# ---------------------------------------------------------------------------

# u_stats.statistics_enable drives 7 of its 8 loads. The new loads go on the buffered copy that
# repair left beside it, which has room for two.
set statistics [[ord::get_db_block] findNet u_stats.statistics_enable]
set copy ""
foreach iterm [$statistics getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
        set copy [pin_net $inst X]
    }
}
if {$copy eq ""} { error "eco1: u_stats.statistics_enable has no buffered copy" }
if {[load_count $copy] + 2 > $max_fanout} { error "eco1: [$copy getName] has no room for two loads" }
puts "eco1: statistics copy [$copy getName], [load_count $copy] loads"

# ---------------------------------------------------------------------------
# Next count: 0 after a line with statistics clear
# ---------------------------------------------------------------------------

# Each flop's D gets an AND with the line copy, which clears the count when the gate opens after
# such a line.
set flops {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend flops [find_inst [format {u_stats.settle_count\[%d\]$_DFF_PN0_} $bit]]
}
set sum_x 0.0
set sum_y 0.0
foreach flop $flops {
    lassign [place_of $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / 8}]
set centre_y [expr {$sum_y / 8}]

set clear_buffer [add_cell sg13g2_buf_2 eco1_statistics_buffer $centre_x $centre_y]
set clear_net    [add_net eco1_statistics]
connect $clear_buffer A $copy
connect $clear_buffer X $clear_net

for {set bit 0} {$bit < 8} {incr bit} {
    set flop  [lindex $flops $bit]
    set count [pin_net $flop D]
    [$flop findITerm D] disconnect
    lassign [place_of $flop] x y
    set gate  [add_cell sg13g2_and2_1 eco1_settle_next_$bit $x $y]
    set next  [add_net eco1_next_count_$bit]
    connect $gate A $clear_net
    connect $gate B $count
    connect $gate X $next
    connect $flop D $next
}

# ---------------------------------------------------------------------------
# Gate enable: a line with statistics clear also opens it at a count of 255
# ---------------------------------------------------------------------------

# The gate's enable is NOR(full, not_done), with full = count of 255. It becomes
# NOR(full AND statistics, not_done), so the gate stays shut at 255 only while statistics is on.
proc clock_gate_of {flop} {
    set net [pin_net $flop CLK]
    while {1} {
        set driver [driver_of $net]
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} { return $driver }
        if {![string match sg13g2_buf_* $master]} { error "eco1: clock of [$flop getName] meets $master" }
        set net [pin_net $driver A]
    }
}
set clock_gate [clock_gate_of [lindex $flops 0]]
foreach flop $flops {
    if {[clock_gate_of $flop] ne $clock_gate} { error "eco1: the count's flops sit behind different clock gates" }
}
set enable [driver_of [pin_net $clock_gate GATE]]
if {[[$enable getMaster] getName] ne "sg13g2_nor2_1"} {
    error "eco1: the enable of [$clock_gate getName] comes from [[$enable getMaster] getName], not a NOR"
}

# The input whose cone reads settle_count[7] is the full count
proc reads {net name depth} {
    if {[$net getName] eq $name} { return 1 }
    if {$depth == 0} { return 0 }
    set driver [driver_of $net]
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[reads [$iterm getNet] $name [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}
set full_pin ""
foreach pin {A B} {
    if {[reads [pin_net $enable $pin] {u_stats.settle_count\[7\]} 2]} { lappend full_pin $pin }
}
if {[llength $full_pin] != 1} { error "eco1: cannot tell the full-count input of [$enable getName] ($full_pin)" }
set full [pin_net $enable $full_pin]
[$enable findITerm $full_pin] disconnect
lassign [place_of $enable] x y
set full_gate [add_cell sg13g2_and2_1 eco1_settle_full $x $y]
set full_net  [add_net eco1_full_with_statistics]
connect $full_gate A $copy
connect $full_gate B $full
connect $full_gate X $full_net
connect $enable $full_pin $full_net
puts "eco1: enable [$enable getName]/$full_pin of [$clock_gate getName] from [$full getName] AND [$copy getName]"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Every released cell is locked until the routing is done, so that legalization, here and in the
# antenna rounds, moves only new cells
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set wanted [dict create]
foreach inst $new_cells { dict set wanted [$inst getName] [place_of $inst] }
detailed_placement
foreach inst $new_cells {
    lassign [dict get $wanted [$inst getName]] x0 y0
    lassign [place_of $inst] x y
    puts [format "eco1: %-24s %-14s at (%.2f, %.2f), %.2f um from its load" [$inst getName] \
        [[$inst getMaster] getName] $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
}
puts "eco1: [llength $new_cells] cells added, [llength $locked] released cells locked"

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

# New nets and nets whose terminals changed lose their wires; every other wire stays
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_terminals $net]} {
        lappend touched $name
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
puts "eco1: [llength $touched] nets to route: [lsort $touched]"
global_route -end_incremental -congestion_report_file $out/eco1_congestion.rpt

# Read back from the database, the clock nets' non-default rules make the router flag 3,824
# spacing violations at the clock pins, where the released wires step down to the default rule, and
# rewrite every clock net. The rules' spacing is set to the layers' own while the router runs and put
# back after it, so the clock nets keep their wires and rules. New wires keep the kit's spacing from
# the clock wires, and the rules' double spacing is not held for them.
set rule_spacing {}
foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} continue
        lappend rule_spacing $layer_rule [$layer_rule getSpacing]
        $layer_rule setSpacing [$layer getSpacing]
    }
}
puts "eco1: spacing of [llength [$block getNonDefaultRules]] non-default rules set to the layers' own for routing"

# The router also writes back every net that it reads, and gives a clock net's tapered pin segments
# its rule. The clock nets' wires are therefore kept aside as unattached copies and put back after
# routing wherever the router left their number of segments and vias as it was.
set held [dict create]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set held [$net getName] [list $copy [[$net getWire] count]]
}
puts "eco1: wires of [dict size $held] clock nets kept aside"

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out/eco1_drc.rpt]]]
puts "eco1: detailed route left $markers markers"

# Antenna rounds as in the block's routing
for {set round 1} {[check_antennas] > 0 && $round <= $antenna_rounds} {incr round} {
    puts "eco1: antenna round $round"
    remove_fillers
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    puts "eco1: [llength [$block getInsts]] cells after antenna repair"
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $out/eco1_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $out/eco1_antenna.rpt
foreach {layer_rule spacing} $rule_spacing {
    $layer_rule setSpacing $spacing
}
puts "eco1: spacing of the non-default rules put back"

set restored 0
dict for {name held_wire} $held {
    lassign $held_wire copy count
    set net [$block findNet $name]
    if {[[$net getWire] count] != $count} {
        puts "eco1: $name was rerouted, and keeps the router's wire"
        odb::dbWire_destroy $copy
        continue
    }
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    incr restored
}
puts "eco1: $restored clock nets have their released wires back"
foreach inst $locked { $inst setPlacementStatus PLACED }

# ---------------------------------------------------------------------------
# Fill and final views
# ---------------------------------------------------------------------------

density_fill -rules $::env(ECO_FILL_RULES)
global_connect

# The DEF and netlist are written before extraction, which drops the router's patches
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

set ::clock_tree_built 1
read_constraints $sdc_func
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/final.spef
puts "eco1: final.odb written, [llength [$block getFills]] fill shapes"
