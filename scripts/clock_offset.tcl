# ---------------------------------------------------------------------------
# clock_offset.tcl  SRAM clock offset, insertion delay and clock slew
# ---------------------------------------------------------------------------

set sram_early      $::env(CHECK_SRAM_EARLY)
# The fast window, where the level's specification gives one; Release 1.2's gives none
set sram_early_fast $::env(CHECK_SRAM_EARLY_FAST)
set tree_fanout     64     ;# more sinks on one clock net than this means no tree was built
set platform        $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram            RM_IHPSG13_1P_512x64_c2_bm_bist
set mode_sdc        [dict create func $::env(CHECK_SDC_FUNC) shift $::env(CHECK_SDC_SHIFT)]

# Cell view, SRAM view and the parasitics file name of each corner
set corners [dict create \
    slow    {slow_1p08V_125C  slow_1p08V_125C  slow_1p08V_125C} \
    typical {typ_1p20V_25C    typ_1p20V_25C    typ_1p20V_25C} \
    fast    {fast_1p32V_m40C  fast_1p32V_m55C  fast_1p32V_m40C}]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) > 1e6} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}

# Clock pins of the registers that own the given pins, ports left out
proc register_clocks {pins} {
    set clocks {}
    foreach pin $pins {
        if {[catch {get_property $pin is_register_clock} register_clock]} continue
        if {$register_clock} {
            lappend clocks $pin
            continue
        }
        foreach clock [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
            lappend clocks $clock
        }
    }
    return [lsort -unique $clocks]
}

# Clock-path slew limit that an SDC sets, or "" when it sets none
proc clock_path_limit {sdc} {
    set limit ""
    foreach line [split [read [set handle [open $sdc]]] "\n"] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match "*-clock_path*" $line]} continue
        if {![regexp {\s([0-9]+(\.[0-9]+)?)(\s|$)} $line -> value]} { error "unparsed line in $sdc: $line" }
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    close $handle
    return $limit
}

# ---------------------------------------------------------------------------
# Driver: one session for each corner and mode
# ---------------------------------------------------------------------------

# Run without CHECK_CORNER, the script starts an OpenROAD session of its own for each corner and
# mode, because arrivals read with several corners loaded are the worst over all of them.

if {![info exists ::env(CHECK_CORNER)]} {
    if {[catch {
        if {![file exists $::env(CHECK_DB)]} { error "$::env(CHECK_DB) is missing" }
        set limits [dict create]
        dict for {mode sdc} $mode_sdc { dict set limits $mode [clock_path_limit $sdc] }
        set sessions {{slow func} {fast func}}
        dict for {mode limit} $limits {
            if {$limit eq ""} continue
            foreach corner [dict keys $corners] {
                if {[list $corner $mode] ni $sessions} { lappend sessions [list $corner $mode] }
            }
        }

        # A routed database without the sign-off parasitics of every corner gets one nominal extraction
        set fresh 1
        dict for {corner views} $corners {
            set spef [expr {[info exists ::env(CHECK_SPEF_DIR)] ? "$::env(CHECK_SPEF_DIR)/[lindex $views 2].spef" : ""}]
            if {$spef eq "" || ![file exists $spef] || [file mtime $spef] < [file mtime $::env(CHECK_DB)]} { set fresh 0 }
        }
        if {!$fresh} {
            read_db $::env(CHECK_DB)
            set routed 0
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getWire] ne "NULL"} {
                    set routed 1
                    break
                }
            }
            if {$routed} {
                set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
                file mkdir $work
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
                write_spef $work/clock_offset_rcx.spef
                set ::env(CHECK_RCX_SPEF) $work/clock_offset_rcx.spef
            }
        }

        set lines {}
        foreach session $sessions {
            lassign $session corner mode
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_MODE) $mode
            set ::env(CHECK_SLEW_LIMIT) [dict get $limits $mode]
            set failed [catch {exec openroad -no_init -exit [info script] 2>@1} output]
            foreach line [split $output "\n"] {
                if {[regexp {^(OFFSET|PORTS|INSERTION|SLEW|PARASITICS|TREE|SESSION) } $line]} {
                    puts $line
                    lappend lines $line
                }
            }
            if {$failed || ![llength [lsearch -all -inline $lines "SESSION $corner $mode done"]]} {
                puts [join [lrange [split $output "\n"] end-15 end] "\n"]
                error "the $corner $mode session stopped"
            }
        }
        unset ::env(CHECK_CORNER)

        # Offsets
        set problems {}
        set summary {}
        foreach corner {slow fast} {
            set offsets [lmap line [lsearch -all -inline $lines "OFFSET $corner *"] { lindex $line 8 }]
            if {[llength $offsets] != 7} { error "[llength $offsets] SRAM offsets at $corner, not 7" }
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            lappend summary [format "%.3f to %.3f ns at %s" $low $high $corner]
            if {$corner eq "slow" && ($low < [lindex $sram_early 0] || $high > [lindex $sram_early 1])} {
                lappend problems [format "SRAM clock %.3f to %.3f ns early at slow, planned %.1f to %.1f" \
                    $low $high {*}$sram_early]
            }
            if {$corner eq "fast" && [llength $sram_early_fast] \
                && ($low < [lindex $sram_early_fast 0] || $high > [lindex $sram_early_fast 1])} {
                lappend problems [format "SRAM clock %.3f to %.3f ns early at fast, planned %.2f to %.2f" \
                    $low $high {*}$sram_early_fast]
            }
        }
        set figure "SRAM clock early by [join $summary {, }]"

        # Port registers and insertion delay, reported for the integration notes
        foreach corner {slow fast} {
            lassign [lindex [lsearch -all -inline $lines "PORTS $corner *"] 0] - - - spread - deviation
            lassign [lindex [lsearch -all -inline $lines "INSERTION $corner *"] 0] - - - low - average - high - spares
            append figure [format "; %s insertion %.3f ns mean (%.3f to %.3f), port registers spread %.3f ns" \
                $corner $average $low $high $spread]
        }
        append figure "; $spares spare flip-flops left out of the insertion delay"

        # Clock-path slew
        set checked 0
        foreach line [lsearch -all -inline $lines "SLEW *"] {
            lassign $line - corner mode worst limit over pins pin
            incr checked
            if {$over > 0} { lappend problems "$over clock pins over $limit ns at $corner $mode, worst $worst at $pin" }
        }
        if {$checked} {
            append figure "; clock-path slew checked at $pins tree pins in $checked corner and mode sessions"
        } else {
            append figure "; the SDCs set no clock-path slew limit"
        }
        set sources [lsort -unique [lmap line [lsearch -all -inline $lines "PARASITICS *"] { lindex $line 3 }]]
        append figure " (parasitics: [join $sources {, }])"
    } reason]} {
        puts "CHECK clock_offset FAIL cannot run: $reason"
        exit 1
    }
    if {[llength $problems]} {
        puts "CHECK clock_offset FAIL [join $problems {; }]; $figure"
        exit 1
    }
    puts "CHECK clock_offset PASS $figure"
    exit 0
}

# ---------------------------------------------------------------------------
# Session: one corner and one mode
# ---------------------------------------------------------------------------

set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
lassign [dict get $corners $corner] cell_view sram_view spef_name

read_db $::env(CHECK_DB)
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
read_liberty $sram_views/${sram}_$sram_view.lib
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]

set spef ""
if {[info exists ::env(CHECK_SPEF_DIR)]} { set spef $::env(CHECK_SPEF_DIR)/$spef_name.spef }
if {$spef ne "" && [file exists $spef] && [file mtime $spef] >= [file mtime $::env(CHECK_DB)]} {
    read_spef $spef
    puts "PARASITICS $corner $mode [file tail $spef]"
} elseif {[info exists ::env(CHECK_RCX_SPEF)]} {
    read_spef $::env(CHECK_RCX_SPEF)
    puts "PARASITICS $corner $mode nominal-extraction"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS $corner $mode placement-estimate"
}

# Clock tree pins, from the clk port through buffers, inverters and clock gates
set block [ord::get_db_block]
set tree_pins {}
set largest 0
set nets [list [[$block findBTerm clk] getNet]]
set seen [dict create]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName]]
        if {$pin eq ""} continue
        lappend tree_pins $pin
        if {![$iterm isInputSignal]} continue
        incr sinks
        set cell [get_property [get_cells -of_objects $pin] liberty_cell]
        if {$cell eq ""} continue
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]
            && [get_property $cell name] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_pins [get_pins [$output getName]]
                lappend nets [$output getNet]
            }
        }
    }
    set largest [expr {max($largest, $sinks)}]
}
set tree_pins [lsort -unique $tree_pins]
puts "TREE $corner $mode [llength $tree_pins] pins, largest fanout $largest"
if {$largest > $tree_fanout} { error "a clock net drives $largest sinks, so the database has no clock tree" }

if {$mode eq "func"} {
    # SRAM clock against its own registers
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set clock [get_pins $name/A_CLK]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set drivers [register_clocks [get_fanin -to $inputs -startpoints_only -flat]]
        set captures [register_clocks [get_fanout -from $outputs -endpoints_only -flat]]
        set registers [lsearch -all -inline -not [concat $drivers $captures] $clock]
        if {![llength $drivers] || ![llength $captures]} { error "$name has no driving or capturing registers" }
        set average [mean [lmap pin $registers { arrival $pin }]]
        set own [arrival $clock]
        puts [format "OFFSET %s %s sram %.4f registers %.4f offset %.4f drivers %d captures %d" $corner $name \
            $own $average [expr {$average - $own}] [llength $drivers] [llength $captures]]
    }

    # Registers on port paths
    set port_registers [register_clocks [concat \
        [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}] -startpoints_only -flat]]]
    set arrivals [lmap pin $port_registers { arrival $pin }]
    set average [mean $arrivals]
    set deviation [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $average)} }]]
    puts [format "PORTS %s spread %.4f deviation %.4f registers %d" $corner \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $deviation [llength $arrivals]]

    # Insertion delay at every register. Spare flip-flops have their clock pin tied and no arrival.
    set clock_pins {}
    set spares 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match spare_* [get_full_name $pin]]} {
            incr spares
        } else {
            lappend clock_pins $pin
        }
    }
    set arrivals [lmap pin $clock_pins { arrival $pin }]
    puts [format "INSERTION %s min %.4f mean %.4f max %.4f spares %d" $corner [tcl::mathfunc::min {*}$arrivals] \
        [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] $spares]
}

# Slew at every pin of the tree
set limit $::env(CHECK_SLEW_LIMIT)
if {$limit ne ""} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree_pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} { incr over }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "SLEW %s %s %.4f %s %d %d %s" $corner $mode $worst $limit $over [llength $tree_pins] $worst_pin]
}
puts "SESSION $corner $mode done"
