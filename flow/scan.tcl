# ---------------------------------------------------------------------------
# scan.tcl  Scan chains stitched by location, repair, legal placement
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_OUT)/global.odb
read_constraints $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# Distance along a Hilbert curve of side 1024 that starts at the south-west corner of the die
# and ends at the south-east corner, where the scan pins are
proc curve_position {x y} {
    set n 1024
    set x [expr {min($n - 1, int($x * $n / $::die_dx))}]
    set y [expr {min($n - 1, int($y * $n / $::die_dy))}]
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

proc new_inst {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Flops by clock branch
# ---------------------------------------------------------------------------

set die [$block getDieArea]
set die_dx [$die dx]
set die_dy [$die dy]

set sync_insts {}
foreach stage $sync_stages {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match "$stage\$*" [$inst getName]] && [[$inst getMaster] getName] eq $scan_flop_cell} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "scan: [llength $found] flops match $stage" }
    lappend sync_insts [lindex $found 0]
}

# A flop's branch is the net on its clock pin. Its coarse branch is the output of the topmost
# clock gate above that net, or the clock net itself for an ungated flop.
proc coarse_branch {net} {
    set branch $net
    while {1} {
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ne $::gate_cell} { return [$branch getName] }
        set branch $net
        set net [[$gate findITerm CLK] getNet]
    }
}

set flops_of  [dict create]
set leaves_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop_cell || $inst in $sync_insts} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $flops_of [$leaf getName]]} { dict lappend leaves_of [coarse_branch $leaf] [$leaf getName] }
    lassign [center $inst] x y
    dict lappend flops_of [$leaf getName] [list [curve_position $x $y] $x $y $inst]
}
set sync_coarse [coarse_branch [[[lindex $sync_insts 0] findITerm CLK] getNet]]

# Flops of a branch in curve order
set groups [dict create]
dict for {coarse leaves} $leaves_of {
    dict set groups $coarse [lmap leaf $leaves { list $leaf [lsort -integer -index 0 [dict get $flops_of $leaf]] }]
}

proc end_distance {flops x y} {
    lassign [lindex $flops 0] position x0 y0
    lassign [lindex $flops end] position x1 y1
    return [expr {min(abs($x0 - $x) + abs($y0 - $y), abs($x1 - $x) + abs($y1 - $y))}]
}

# Index of the candidate, a list of branches, with a branch end nearest a point
proc nearest {candidates x y} {
    set best 0
    set best_distance Inf
    set index 0
    foreach branches $candidates {
        foreach flops $branches {
            set distance [end_distance $flops $x $y]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    return $best
}

# A coarse branch's branches nearest first, each entered from its end nearer the flop ahead
proc append_group {coarse entries} {
    while {[llength $entries]} {
        lassign [lindex $::sequence end] x y
        set pick [nearest [lmap entry $entries { list [lindex $entry 1] }] $x $y]
        lassign [lindex $entries $pick] leaf flops
        set entries [lreplace $entries $pick $pick]
        lassign [lindex $flops 0] position x0 y0
        lassign [lindex $flops end] position x1 y1
        if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} { set flops [lreverse $flops] }
        foreach flop $flops {
            lassign $flop position x y inst
            lappend ::sequence [list $x $y $inst $leaf $coarse]
        }
    }
}

# The synchronizer heads chain 0 with its coarse branch behind it. The other coarse branches
# follow nearest first.
set sequence {}
foreach inst $sync_insts {
    lassign [center $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    lappend sequence [list $x $y $inst [$leaf getName] $sync_coarse]
}
if {[dict exists $groups $sync_coarse]} {
    append_group $sync_coarse [dict get $groups $sync_coarse]
    dict unset groups $sync_coarse
}
while {[dict size $groups]} {
    lassign [lindex $sequence end] x y
    set candidates [lmap entries [dict values $groups] { lmap entry $entries { lindex $entry 1 } }]
    set coarse [lindex [dict keys $groups] [nearest $candidates $x $y]]
    append_group $coarse [dict get $groups $coarse]
    dict unset groups $coarse
}
set total [llength $sequence]
puts "scan: $total flops on [dict size $flops_of] clock branches under [dict size $leaves_of] coarse branches"

# Chain lengths stay within a band of scan_balance of its lower end. Within that band a chain
# ends where the branch changes, at a coarse branch change if there is one, and nearest an even
# split, so that the cut saves a lockup latch.
set min_length [expr {int($total / $scan_chains * (1 - $scan_balance / 2))}]
set max_length [expr {$min_length + int($scan_balance * $min_length)}]
set starts {0}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    set previous [lindex $starts end]
    set rest [expr {$scan_chains - $chain}]
    set from [expr {max($previous + $min_length, $total - $rest * $max_length)}]
    set to   [expr {min($previous + $max_length, $total - $rest * $min_length)}]
    set even [expr {$chain * $total / $scan_chains}]
    set start [expr {min(max($even, $from), $to)}]
    set best_rank 2
    for {set index $from} {$index <= $to} {incr index} {
        lassign [lrange [lindex $sequence [expr {$index - 1}]] 3 4] leaf0 coarse0
        lassign [lrange [lindex $sequence $index] 3 4] leaf1 coarse1
        set rank [expr {$coarse0 ne $coarse1 ? 0 : ($leaf0 ne $leaf1 ? 1 : 2)}]
        if {$rank < $best_rank || ($rank == $best_rank && abs($index - $even) < abs($start - $even))} {
            set start $index
            set best_rank $rank
        }
    }
    lappend starts $start
}
lappend starts $total

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set chain_file [open $::env(FLOW_OUT)/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan.tcl (make scan); chain, stage from scan_in, instance, cell"
puts $chain_file "# A lockup latch shares the stage of the flop ahead of it and adds no shift cycle."

# test_mode as the cells see it: the port's net, or the output of its input buffer
set test_mode_net [[$block findBTerm test_mode] getNet]
set loads [lmap iterm [$test_mode_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set test_mode_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
puts "scan: scan_out gated by [$test_mode_net getName]"

set lockups 0
set coarse_lockups 0
set lengths {}
set chain_cells [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [lindex $starts $chain]
    set last  [expr {[lindex $starts [expr {$chain + 1}]] - 1}]
    lappend lengths [expr {$last - $first + 1}]

    # scan_in buffer at its pin
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set buffer [new_inst $scan_buffer "scan_in_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]]
    connect $buffer A [$port getNet]
    set source [new_net "scan_head_$chain"]
    connect $buffer X $source
    dict lappend chain_cells $chain $buffer

    set previous ""
    set previous_coarse ""
    set stage 0
    foreach entry [lrange $sequence $first $last] {
        lassign $entry x y inst leaf coarse
        set clock [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
            # Lockup latch on the launching flop's clock, transparent while that clock is low
            lassign [center $previous] x0 y0
            lassign [center $inst] x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set latch [new_inst $lockup_cell "scan_lockup_$lockups" $x $y]
            set tie [new_inst $tie_high_cell "scan_lockup_tie_$lockups" $x $y]
            set tie_net [new_net "scan_lockup_high_$lockups"]
            connect $tie L_HI $tie_net
            connect $latch RESET_B $tie_net
            connect $latch GATE_N [[$previous findITerm CLK] getNet]
            connect $latch D $source
            set source [new_net "scan_lockup_out_$lockups"]
            connect $latch Q $source
            puts $chain_file "$chain [expr {$stage - 1}] scan_lockup_$lockups $lockup_cell"
            dict lappend chain_cells $chain $latch
            incr lockups
            if {$coarse ne $previous_coarse} { incr coarse_lockups }
        }
        connect $inst SCD $source
        set source [[$inst findITerm Q] getNet]
        puts $chain_file "$chain $stage [$inst getName] $scan_flop_cell"
        dict lappend chain_cells $chain $inst
        incr stage
        set previous $inst
        set previous_coarse $coarse
    }

    # scan_out loses its tie cell. The chain's last flop reaches the pin through an AND with
    # test_mode and a buffer, so that scan_out stays low in functional use, as in the RTL: a
    # chain can end on a register that loads an SRAM output, which is unknown until first read.
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne "sg13g2_tielo"} { error "scan: [$port getName] is driven by [$driver getName]" }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $old_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set gate [new_inst $scan_out_gate "scan_out_gate_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + 6000}]]
    connect $gate A $source
    connect $gate B $test_mode_net
    set gated [new_net "scan_gated_$chain"]
    connect $gate X $gated
    set buffer [new_inst $scan_buffer "scan_out_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + 2000}]]
    set port_net [new_net "scan_tail_$chain"]
    $port connect $port_net
    connect $buffer A $gated
    connect $buffer X $port_net
    dict lappend chain_cells $chain $gate $buffer
}
close $chain_file

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: chains of $lengths flops, $lockups lockup latches, $coarse_lockups of them between coarse branches"
if {$longest - $shortest > $scan_balance * $longest} { error "scan: chains differ by more than [expr {100 * $scan_balance}]%" }

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

if {$spare_reach_um > 0} { source flow/spares.tcl }

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Chain wire from scan_in to scan_out through the cell centres, as a figure to compare orders by
proc pin_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}
set wire 0
dict for {chain cells} $chain_cells {
    set points [list [pin_center "$scan_in_port\[$chain\]"] {*}[lmap inst $cells { center $inst }] \
        [pin_center "$scan_out_port\[$chain\]"]]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        incr wire [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
}
puts [format "scan: %.0f um of chain wire between cell centres" [ord::dbu_to_microns $wire]]

global_connect
write_db $::env(FLOW_OUT)/placed.odb
write_def $::env(FLOW_OUT)/placed.def
