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

# A clock net whose loads all sit more than trunk_um from its driver gets repeaters on the
# straight line to their centre, one for each trunk_um. Global route put the 1,000 um wire from
# u_gate_a's buffer to its tree 0.9 ns late at slow, where extraction found 0.45 ns, and its hold
# repair then padded paths for a skew that the layout does not have. Short segments keep the
# estimates of placement, global route and extraction close.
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
        set nearest ""
        set x 0
        set y 0
        foreach load $loads {
            lassign [iterm_center $load] load_x load_y
            set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            incr x $load_x
            incr y $load_y
        }
        if {$nearest <= $trunk} continue
        set x [expr {$x / [llength $loads]}]
        set y [expr {$y / [llength $loads]}]
        set length [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        set count [expr {int(ceil(double($length) / $trunk)) - 1}]
        if {$count < 1} continue
        set source $net
        for {set index 0} {$index < $count} {incr index} {
            set fraction [expr {double($index + 1) / ($count + 1)}]
            set inst [odb::dbInst_create $block $master "[$net getName]_trunk_buffer_$index"]
            $inst setLocation [expr {int($driver_x + $fraction * ($x - $driver_x))}] \
                [expr {int($driver_y + $fraction * ($y - $driver_y))}]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block "[$net getName]_trunk_$index"]
            $output setSigType CLOCK
            [$inst findITerm A] connect $source
            [$inst findITerm X] connect $output
            set source $output
        }
        foreach load $loads {
            $load disconnect
            $load connect $source
        }
        puts [format "repeat_clock_trunks: %s, %.0f um to its %d loads, %d repeaters" [$net getName] \
            [expr {$length / 1000.0}] [llength $loads] $count]
        incr added $count
    }
    return $added
}
