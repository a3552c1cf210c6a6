# ---------------------------------------------------------------------------
# clock_tools.tcl  Clock arrivals, tree drivers and SRAM pin registers
# ---------------------------------------------------------------------------

# Latest rising arrival at a pin over the corners loaded in the session
proc clock_arrival_ns {pin_name} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { error "clock_arrival_ns: no arrival at $pin_name" }
    return [expr {[$path arrival] * 1e9}]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

# A buffer or a hold delay cell, both with input A and output X
proc is_repeater {inst} {
    return [string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]
}

# Output pins of a gate and of every buffer below it, down to the sinks
proc clock_drivers {driver} {
    set net [$driver getNet]
    if {$net eq "NULL"} { return {} }
    set found [list $driver]
    foreach load [$net getITerms] {
        if {[$load isOutputSignal] || ![is_buffer [$load getInst]]} continue
        lappend found {*}[clock_drivers [[$load getInst] findITerm X]]
    }
    return $found
}

# Flops that drive an SRAM's inputs (side inputs) or capture its outputs (side outputs), through
# buffers and hold delay cells
proc sram_registers {sram {side both}} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        if {$side ne "outputs" && [$iterm isInputSignal] && ![string match "A_BIST*" $pin] && $pin ni {A_CLK A_DLY}} {
            for {set depth 0} {$depth < 8} {incr depth} {
                set driver ""
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
                if {$driver eq ""} break
                if {[[$driver getMaster] getName] eq $::scan_flop_cell} { lappend found $driver; break }
                if {![is_repeater $driver]} break
                set net [[$driver findITerm A] getNet]
            }
        }
        if {$side ne "inputs" && [$iterm isOutputSignal]} {
            set nets [list $net]
            for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
                set next {}
                foreach net $nets {
                    foreach load [$net getITerms] {
                        if {[$load isOutputSignal]} continue
                        set inst [$load getInst]
                        if {[[$inst getMaster] getName] eq $::scan_flop_cell} { lappend found $inst }
                        if {[is_repeater $inst]} { lappend next [[$inst findITerm X] getNet] }
                    }
                }
                set nets $next
            }
        }
    }
    return [lsort -unique $found]
}

proc is_diode {inst} {
    return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}

# Loads of a net that count against the fanout limit, antenna diodes aside
proc fanout_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]} }]
}

# A clock net with more loads than the limit gets one buffer per group of loads, grouped from
# west to east, so that every sink behind it sees the same added stage
proc split_clock_fanout {limit buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads [fanout_loads $net]
        if {[llength $loads] <= $limit} continue
        set ordered [lsort -integer -index 0 [lmap iterm $loads { list [lindex [iterm_center $iterm] 0] $iterm }]]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set group_index 0
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lmap entry [lrange $ordered $first [expr {$first + $size - 1}]] { lindex $entry 1 }]
            set x 0
            set y 0
            foreach iterm $group {
                lassign [iterm_center $iterm] ix iy
                incr x $ix
                incr y $iy
            }
            set name "[$net getName]_split_$group_index"
            set inst [odb::dbInst_create $block $master "[$net getName]_split_buffer_$group_index"]
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $branch
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $branch
            incr group_index
        }
        incr split
        puts "split_clock_fanout: [$net getName], [llength $loads] loads in $groups groups"
    }
    return $split
}

# A clock gate whose output net has more than a few loads, or a long wire, gets a buffer beside
# it that takes over the net. The gate's own drive gave clock-pin slews of over 450 ps at typical.
proc buffer_gate_outputs {gate_cell buffer max_loads max_length_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set max_length [ord::microns_to_dbu $max_length_um]
    set buffered 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne $gate_cell} continue
        set output [$gate findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads [fanout_loads $net]
        if {![llength $loads]} continue
        lassign [iterm_center $output] gate_x gate_y
        set length 0
        foreach load $loads {
            lassign [iterm_center $load] x y
            set length [expr {max($length, abs($x - $gate_x) + abs($y - $gate_y))}]
        }
        if {[llength $loads] <= $max_loads && $length <= $max_length} continue
        if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] && $length <= $max_length} continue

        set name "[$gate getName]_clock_buffer"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $gate_x $gate_y
        $inst setPlacementStatus PLACED
        set input [odb::dbNet_create $block "[$gate getName]_gclk"]
        $input setSigType CLOCK
        $output disconnect
        $output connect $input
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        incr buffered
    }
    return $buffered
}

# Flops clocked from a net, through buffers and clock gates
proc branch_registers {net} {
    set found {}
    foreach iterm [fanout_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::scan_flop_cell} {
            lappend found $inst
        } elseif {[is_buffer $inst]} {
            lappend found {*}[branch_registers [[$inst findITerm X] getNet]]
        } elseif {$master eq $::gate_cell} {
            lappend found {*}[branch_registers [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}

# Sinks far from their clock driver get a buffer beside them, one for each group of nearby
# sinks. The tree builder hung flops up to 600 um from a tree node, whose slew then broke the
# clock-pin limit.
proc buffer_far_clock_loads {far_um group_um buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set far [ord::microns_to_dbu $far_um]
    set near [ord::microns_to_dbu $group_um]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} continue
        lassign [iterm_center $driver] driver_x driver_y
        set distant {}
        foreach load [fanout_loads $net] {
            if {[is_buffer [$load getInst]]} continue
            lassign [iterm_center $load] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far} { lappend distant [list $x $y $load] }
        }
        set group_index 0
        while {[llength $distant]} {
            lassign [lindex $distant 0] seed_x seed_y
            set group {}
            set rest {}
            foreach entry $distant {
                lassign $entry x y
                if {abs($x - $seed_x) + abs($y - $seed_y) <= $near} { lappend group $entry } else { lappend rest $entry }
            }
            set distant $rest
            set x 0
            set y 0
            foreach entry $group {
                incr x [lindex $entry 0]
                incr y [lindex $entry 1]
            }
            set name "[$net getName]_far_$group_index"
            set inst [odb::dbInst_create $block $master "[$net getName]_far_buffer_$group_index"]
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            set branch [odb::dbNet_create $block $name]
            $branch setSigType CLOCK
            foreach entry $group {
                set load [lindex $entry 2]
                $load disconnect
                $load connect $branch
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $branch
            incr group_index
            incr added
        }
    }
    return $added
}

# A clock net's loads are grouped by place (each group within trunk_um of its first load), and each
# group whose loads all sit more than trunk_um from the driver gets its own repeaters on the straight
# line to the group's centre, one for each trunk_um. Global route put the 1,000 um wire from
# u_gate_a's buffer to its tree 0.9 ns late at slow, where extraction found 0.45 ns, and its hold
# repair then padded paths for a skew that the layout does not have. Short segments keep the
# estimates of placement, global route and extraction close. Until r10 the whole net got one chain
# toward the centre of all its loads: a free-branch leaf whose far loads lay 650 um to the south-east
# (the reset synchronizer) and 570 um to the north (the ingress registers) got one repeater between
# them and a star wire of about 1 mm, which one routing gave 0.17 pF and another 0.41 pF, and the
# ingress registers 0.52 ns later at slow; port skew then failed.
proc repeat_clock_trunks {trunk_um buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set trunk [ord::microns_to_dbu $trunk_um]
    set added 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        set loads [fanout_loads $net]
        if {$driver eq "" || ![llength $loads]} continue
        lassign [iterm_center $driver] driver_x driver_y
        set rest [lmap load $loads { list {*}[iterm_center $load] $load }]
        set group_index 0
        while {[llength $rest]} {
            lassign [lindex $rest 0] seed_x seed_y
            set group {}
            set others {}
            foreach entry $rest {
                lassign $entry load_x load_y
                if {abs($load_x - $seed_x) + abs($load_y - $seed_y) <= $trunk} { lappend group $entry } else { lappend others $entry }
            }
            set rest $others
            set nearest ""
            set x 0
            set y 0
            foreach entry $group {
                lassign $entry load_x load_y
                set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                incr x $load_x
                incr y $load_y
            }
            if {$nearest <= $trunk} continue
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set count [expr {int(ceil(double($length) / $trunk)) - 1}]
            if {$count < 1} continue
            set source $net
            for {set index 0} {$index < $count} {incr index} {
                set fraction [expr {double($index + 1) / ($count + 1)}]
                set name "[$net getName]_trunk_${group_index}_$index"
                set inst [odb::dbInst_create $block $master "${name}_buffer"]
                $inst setLocation [expr {int($driver_x + $fraction * ($x - $driver_x))}] \
                    [expr {int($driver_y + $fraction * ($y - $driver_y))}]
                $inst setPlacementStatus PLACED
                set output [odb::dbNet_create $block $name]
                $output setSigType CLOCK
                [$inst findITerm A] connect $source
                [$inst findITerm X] connect $output
                set source $output
            }
            foreach entry $group {
                set load [lindex $entry 2]
                $load disconnect
                $load connect $source
            }
            puts [format "repeat_clock_trunks: %s group %d, %.0f um to its %d loads, %d repeaters" [$net getName] \
                $group_index [expr {$length / 1000.0}] [llength $group] $count]
            incr group_index
            incr added $count
        }
    }
    return $added
}

# ---------------------------------------------------------------------------
# Branches and their balance
# ---------------------------------------------------------------------------

# The branches of the tree: each coarse gate (a gate cell with a hierarchical name) and the free
# branch behind clock_free_buffer, as {name root_instance output_net}. Before the tree is built the
# free branch is everything on clk that no coarse gate clocks, with the clk net as its root.
proc clock_branches {} {
    set block [ord::get_db_block]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::gate_cell || ![string match "*.*" [$inst getName]]} continue
        lappend found [list [lindex [split [$inst getName] .] 0] $inst [[$inst findITerm GCLK] getNet]]
    }
    set found [lsort -index 0 $found]
    set free [$block findInst clock_free_buffer]
    if {$free ne "NULL"} {
        lappend found [list free $free [[$free findITerm X] getNet]]
    } else {
        lappend found [list free NULL [$block findNet clk]]
    }
    return $found
}

# Register name to branch name, for every flop that a branch clocks
proc clock_branch_of {} {
    set gated {}
    set map [dict create]
    foreach branch [clock_branches] {
        lassign $branch name root net
        if {$name eq "free"} continue
        foreach register [branch_registers $net] { dict set map [$register getName] $name }
    }
    foreach branch [clock_branches] {
        lassign $branch name root net
        if {$name ne "free"} continue
        foreach register [branch_registers $net] {
            if {![dict exists $map [$register getName]]} { dict set map [$register getName] free }
        }
    }
    return $map
}

# Clock arrival in ns at the CLK pin of each named register
proc register_arrivals {names} {
    set found [dict create]
    foreach name $names { dict set found $name [clock_arrival_ns $name/CLK] }
    return $found
}

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * ([llength $sorted] - 1) + 0.5))}]]
}

# The input pin of a tree node: a buffer's A or a clock gate's CLK
proc clock_node_input {inst} {
    if {[is_buffer $inst]} { return [$inst findITerm A] }
    return [$inst findITerm CLK]
}

proc clock_node_output {inst} {
    if {[is_buffer $inst]} { return [$inst findITerm X] }
    return [$inst findITerm GCLK]
}

# count buffers of master in front of a tree node's input pin, beside the node. Returns the new instances.
proc pad_clock_node {inst count master} {
    set block [ord::get_db_block]
    set input [clock_node_input $inst]
    set source [$input getNet]
    lassign [$inst getLocation] x y
    set added {}
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::clock_pad_count]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_pad_buffer_$number"]
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block "clock_pad_$number"]
        $net setSigType CLOCK
        [$pad findITerm A] connect $source
        [$pad findITerm X] connect $net
        set source $net
        lappend added $pad
    }
    $input disconnect
    $input connect $source
    return $added
}
set ::clock_pad_count 0

# Latest register arrival below each tree node (buffers and clock gates) from root, as a dict
# of instance name to ns; nodes with no register below them are left out
proc subtree_latest {root arrivals latest_name} {
    upvar $latest_name latest
    set best ""
    set net [[clock_node_output $root] getNet]
    if {$net eq "NULL"} { return "" }
    foreach load [fanout_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set value ""
        if {$master eq $::scan_flop_cell && [dict exists $arrivals [$inst getName]]} {
            set value [dict get $arrivals [$inst getName]]
        } elseif {[is_buffer $inst] || $master eq $::gate_cell} {
            set value [subtree_latest $inst $arrivals latest]
        }
        if {$value ne "" && ($best eq "" || $value > $best)} { set best $value }
    }
    if {$best ne ""} { dict set latest [$root getName] $best }
    return $best
}

# Pads every subtree below root whose latest register is at least min_ns ahead of target, top down,
# with as many pad buffers of step_ns as bring that register nearest the target (at most limit),
# so that the whole subtree moves together and no register passes the target. Returns the count.
proc pad_early_subtrees {root arrivals target min_ns step_ns limit master} {
    set latest [dict create]
    subtree_latest $root $arrivals latest
    set added 0
    set queue [list [list $root 0.0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] node extra
        set queue [lrange $queue 1 end]
        set net [[clock_node_output $node] getNet]
        foreach load [fanout_loads $net] {
            set inst [$load getInst]
            if {![dict exists $latest [$inst getName]]} continue
            set room [expr {$target - [dict get $latest [$inst getName]] - $extra}]
            set count 0
            if {$room >= $min_ns} { set count [expr {min($limit, int($room / $step_ns + 0.5))}] }
            if {$count > 0} {
                pad_clock_node $inst $count $master
                incr added $count
            }
            lappend queue [list $inst [expr {$extra + $count * $step_ns}]]
        }
    }
    return $added
}

# Earliest register arrival below each tree node from root, as pad_early_subtrees' latest
proc subtree_earliest {root arrivals earliest_name} {
    upvar $earliest_name earliest
    set best ""
    set net [[clock_node_output $root] getNet]
    if {$net eq "NULL"} { return "" }
    foreach load [fanout_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set value ""
        if {$master eq $::scan_flop_cell && [dict exists $arrivals [$inst getName]]} {
            set value [dict get $arrivals [$inst getName]]
        } elseif {[is_buffer $inst] || $master eq $::gate_cell} {
            set value [subtree_earliest $inst $arrivals earliest]
        }
        if {$value ne "" && ($best eq "" || $value < $best)} { set best $value }
    }
    if {$best ne ""} { dict set earliest [$root getName] $best }
    return $best
}

# Fine gates hung on root's tree whose earliest register lies at least min_ns behind target move
# their clock pin to an earlier point of the same tree (no other gate between), within tap_um and
# below the fanout limit, chosen so that earliest register lands nearest the target. The move is
# cut to the setup slack of the gate's enable less setup_ns. Returns the count moved.
proc pull_late_gates {root arrivals target min_ns tap_um setup_ns limit} {
    set earliest [dict create]
    subtree_earliest $root $arrivals earliest
    set taps {}
    foreach driver [clock_drivers [clock_node_output $root]] {
        lappend taps [list $driver {*}[iterm_center $driver] [clock_arrival_ns [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    }
    set moved 0
    set seen [dict create]
    set wire_ns_per_um 0.0004
    foreach tap $taps {
        set net [[lindex $tap 0] getNet]
        foreach load [fanout_loads $net] {
            set gate [$load getInst]
            if {[[$gate getMaster] getName] ne $::gate_cell || ![dict exists $earliest [$gate getName]]} continue
            if {[dict exists $seen [$gate getName]]} continue
            dict set seen [$gate getName] 1
            set late [expr {[dict get $earliest [$gate getName]] - $target}]
            if {$late < $min_ns} continue
            if {[catch {get_property [get_pins [$gate getName]/GATE] slack_max} slack] || $slack eq ""} continue
            set late [expr {min($late, $slack * 1e9 - $setup_ns)}]
            if {$late < $min_ns} continue
            set input [clock_node_input $gate]
            lassign [iterm_center $input] x y
            set now [clock_arrival_ns [$gate getName]/CLK]
            set want [expr {$now - $late}]
            set best ""
            foreach candidate $taps {
                lassign $candidate driver tap_x tap_y arrival
                if {[$driver getNet] eq $net || [llength [fanout_loads [$driver getNet]]] >= $limit} continue
                set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
                if {$distance > $tap_um} continue
                set estimate [expr {$arrival + $wire_ns_per_um * $distance}]
                if {$estimate > $now - $min_ns / 2} continue
                set cost [expr {abs($estimate - $want)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $driver $estimate] }
            }
            if {$best eq ""} continue
            lassign $best cost driver estimate
            $input disconnect
            $input connect [$driver getNet]
            incr moved
            puts [format "pull_late_gates: %s %.3f ns late, from %.3f to about %.3f ns at %s/%s" [$gate getName] $late $now \
                $estimate [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
    }
    return $moved
}

# Clock buffers whose output drives nothing: a far-load buffer whose loads were all fine gates is
# left so once pull_late_gates moves them to an earlier tap (nine such buffers stayed in r07's and
# r08's trees, each with its input pin still a clock sink). Removed until none is left, since a
# removed buffer can leave its own driver without a load. Returns the count.
proc remove_loadless_clock_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while 1 {
        set found {}
        foreach inst [$block getInsts] {
            if {![is_buffer $inst]} continue
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL"} {
                set input [[$inst findITerm A] getNet]
                if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} { lappend found $inst }
                continue
            }
            if {[$net getSigType] ne "CLOCK"} continue
            if {[llength [fanout_loads $net]] || [llength [$net getBTerms]]} continue
            lappend found $inst
        }
        if {![llength $found]} break
        foreach inst $found {
            set net [[$inst findITerm X] getNet]
            puts "remove_loadless_clock_buffers: [$inst getName]"
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    return $removed
}

# Registers on a clock net that also feeds a clock gate sit a gated level above the gate's own
# registers, so no subtree pad reaches them. Those more than limit_ns ahead of target move behind
# a chain of pad buffers on their net, long enough to bring the earliest within limit_ns / 2 of
# the target (at most pad_limit). Returns the count of pad buffers.
proc pad_registers_beside_gates {arrivals target limit_ns step_ns pad_limit master} {
    set block [ord::get_db_block]
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set gates 0
        set early {}
        foreach iterm [fanout_loads $net] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $::gate_cell} {
                incr gates
            } elseif {[dict exists $arrivals [$inst getName]] && [dict get $arrivals [$inst getName]] < $target - $limit_ns} {
                lappend early $iterm
            }
        }
        if {$gates && [llength $early]} { lappend groups $net $early }
    }
    set pads 0
    foreach {net early} $groups {
        set earliest [tcl::mathfunc::min {*}[lmap iterm $early { dict get $arrivals [[$iterm getInst] getName] }]]
        set count [expr {min($pad_limit, int(ceil(($target - $limit_ns / 2.0 - $earliest) / $step_ns)))}]
        lassign [iterm_center [lindex $early 0]] x y
        set source $net
        for {set index 0} {$index < $count} {incr index} {
            set number [incr ::clock_pad_count]
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_pad_buffer_$number"]
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            set pad_net [odb::dbNet_create $block "clock_pad_$number"]
            $pad_net setSigType CLOCK
            [$pad findITerm A] connect $source
            [$pad findITerm X] connect $pad_net
            set source $pad_net
        }
        foreach iterm $early {
            $iterm disconnect
            $iterm connect $source
        }
        incr pads $count
        puts [format "pad_registers_beside_gates: %d registers of %s, earliest %.3f ns against %.3f ns, behind %d pad buffers" \
            [llength $early] [$net getName] $earliest $target $count]
    }
    return $pads
}

# A coarse gate sits at the clock root, while the registers of its enable are clocked at the
# tree's full depth, so the enable has the period less the whole insertion delay. Registers that
# launch an enable path under margin_ns take their clock from an earlier point of their own
# branch (no gate between, within tap_um, below the fanout limit), by what the path needs but no
# more than their own input slack less setup_ns. Stream port registers stay, since their arrival is
# held near the mean for the port budgets. Returns the count moved.
proc pull_enable_registers {gates margin_ns setup_ns tap_um limit port_registers} {
    set block [ord::get_db_block]
    set moved 0
    foreach gate $gates {
        set enable [get_pins [$gate getName]/GATE]
        set registers [dict create]
        foreach start [get_fanin -to $enable -startpoints_only -flat] {
            set cell [get_cells -quiet -of_objects $start]
            if {$cell eq ""} continue
            set register [sta::sta_to_db_inst $cell]
            if {[string match sg13g2_sdfrbpq_* [[$register getMaster] getName]]} { dict set registers $register $cell }
        }
        dict for {register cell} $registers {
            set name [$register getName]
            if {$name in $port_registers} continue
            set path [find_timing_paths -from $cell -through $enable -path_delay max]
            if {$path eq ""} continue
            set need [expr {$margin_ns - [get_property $path slack]}]
            if {$need <= 0} continue
            set room [expr {[get_property [get_pins -of_objects $cell -filter "name == D"] slack_max] - $setup_ns}]
            set pull [expr {min($need, $room)}]
            if {$pull < 0.05} {
                puts [format "pull_enable_registers: %s left, %.3f ns wanted for %s with %.3f ns of input slack to give" \
                    $name $need [$gate getName] $room]
                continue
            }

            # Taps of the register's own branch: the tree below the nearest gate or root buffer above it
            set clock [$register findITerm CLK]
            set net [$clock getNet]
            while {1} {
                set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
                if {$driver eq "" || ![is_buffer [$driver getInst]] || [[$driver getInst] getName] eq "clock_free_buffer"} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            if {$driver eq ""} continue
            lassign [iterm_center $clock] x y
            set now [clock_arrival_ns [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]]
            set best ""
            foreach tap [clock_drivers $driver] {
                if {[$tap getNet] eq [$clock getNet] || [llength [fanout_loads [$tap getNet]]] >= $limit} continue
                lassign [iterm_center $tap] tap_x tap_y
                set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
                set arrival [clock_arrival_ns [[$tap getInst] getName]/[[$tap getMTerm] getName]]
                if {$distance > $tap_um || $arrival > $now - 0.05} continue
                set cost [expr {abs($now - $pull - $arrival - 0.0004 * $distance)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $tap $arrival] }
            }
            if {$best eq ""} continue
            lassign $best cost tap arrival
            $clock disconnect
            $clock connect [$tap getNet]
            incr moved
            puts [format "pull_enable_registers: %s for %s, %.3f ns wanted, from %.3f to about %.3f ns at %s/%s" $name \
                [$gate getName] $pull $now $arrival [[$tap getInst] getName] [[$tap getMTerm] getName]]
        }
    }
    return $moved
}
