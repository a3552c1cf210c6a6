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

# Flops that drive an SRAM's inputs (side inputs) or capture its outputs (side outputs), through buffers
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
                if {![is_buffer $driver]} break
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
                        if {[is_buffer $inst]} { lappend next [[$inst findITerm X] getNet] }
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
            set inst [odb::dbInst_create $block $master $name]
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
