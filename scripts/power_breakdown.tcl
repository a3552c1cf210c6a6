# ---------------------------------------------------------------------------
# power_breakdown.tcl  Typical-corner power of the full and partial windows by unit and class
# ---------------------------------------------------------------------------

# Run like power_phases.tcl: CHECK_DB, CHECK_SAIF_DIR and CHECK_SPEF (empty for the placement or
# extraction estimate). The figures are standard-cell power; the SRAM macros are left out, as in
# power_phases. Each table row is printed as a BREAKDOWN line.
#
# Unit of a cell: the top-level instance of its name (u_ingress. ... u_egress.). A register named
# after a top-level net takes the unit whose output port drives that net (rtl/sarmiento_dpc.v).
# Anonymous cells (synthesized logic, placement and hold buffers, clock tree buffers and gates)
# are shared out equally among the units whose registers or macros they reach: the walk goes back
# from every input pin of a unit's registers and macros through anything that is not a register
# or a macro. What reaches no unit's register is "rest", as are the reset synchronizer and the
# scan lockup latches.
#
# Spare cells (spare_*) are left out, as in power_phases.
#
# Class of a cell: clock buffers and gates (the cells on the clock network from clk), register
# clock pins (internal power of registers with every pin but the clock held still), hold delay
# cells (sg13g2_dlygate*), other sequential (the rest of register power) and combinational.

set windows  {full partial}
set scope    power_harness/power_harness/dut
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set units    {u_ingress u_coef_store u_correct u_update u_stats u_line_store u_repair u_egress u_config rest}
set classes  {clock_network register_clock hold_delay sequential_other combinational}
set top_rtl  rtl/sarmiento_dpc.v

# ---------------------------------------------------------------------------
# Top-level nets driven by a unit's output port
# ---------------------------------------------------------------------------

proc output_ports {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set ports {}
    foreach {- name} [regexp -all -inline {\moutput\s+(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)} $text] {
        lappend ports $name
    }
    return $ports
}

proc net_units {top units} {
    set handle [open $top]
    set lines [split [read $handle] \n]
    close $handle
    set map [dict create]
    set instance ""
    foreach line $lines {
        if {[regexp {^\s*(dpc_\w+)\M} $line -> module]} {
            set instance ""
            set outputs [output_ports [file join [file dirname $top] $module.v]]
        }
        if {$instance eq "" && [regexp {(u_\w+)\s*\($} $line -> name]} {
            set instance $name
        }
        if {$instance in $units && [regexp {^\s*\.(\w+)\s*\(\s*(\w+)\s*\)} $line -> port net]} {
            if {$port in $outputs} { dict set map $net $instance }
        }
    }
    return $map
}

# ---------------------------------------------------------------------------
# Cells, their unit and their class
# ---------------------------------------------------------------------------

proc is_buffer {master} { regexp {^sg13g2_(buf|inv|dlygate)} $master }
proc is_gate {master} { regexp {^sg13g2_(s?lgcp)} $master }

# Unit of a named cell, or "" for an anonymous one
proc name_unit {name units net_map} {
    if {[regexp {^(u_\w+)\.} $name -> prefix]} {
        if {$prefix in $units} { return $prefix }
        if {$prefix eq "u_reset_sync"} { return rest }
        return ""
    }
    if {[string match scan_lockup* $name]} { return rest }
    if {[regexp {^(\w+)(\\\[\d+\\\])?\$_} $name -> net]} {
        if {[dict exists $net_map $net]} { return [dict get $net_map $net] }
        return rest
    }
    return ""
}

proc build_cells {units net_map} {
    set block [ord::get_db_block]
    set registers [dict create]
    foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }

    # Drivers of nets and input nets of cells
    set ::driver [dict create]
    set ::inputs [dict create]
    set ::kind [dict create]
    set ::owner [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        set input_nets {}
        set signal 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set signal 1
            if {[$iterm isOutputSignal]} {
                dict set ::driver [$net getName] $name
            } elseif {[$iterm isInputSignal]} {
                lappend input_nets [$net getName]
            }
        }
        if {!$signal} continue
        dict set ::inputs $name $input_nets
        set master_name [$master getName]
        if {[$master isBlock]} {
            dict set ::kind $name macro
        } elseif {[is_gate $master_name]} {
            dict set ::kind $name gate
        } elseif {[dict exists $registers $name]} {
            dict set ::kind $name register
        } elseif {[string match sg13g2_dlygate* $master_name]} {
            dict set ::kind $name hold
        } else {
            dict set ::kind $name logic
        }
        set unit [name_unit $name $units $net_map]
        if {$unit ne ""} { dict set ::owner $name $unit }
    }

    # Clock network: buffers, inverters and gates reached from clk through their clock input
    set ::clock_cells [dict create]
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {!(([is_buffer $master_name] && $pin eq "A") || ([is_gate $master_name] && $pin eq "CLK"))} continue
                if {[dict exists $::clock_cells [$inst getName]]} continue
                dict set ::clock_cells [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }

    # Anonymous cells take the units whose registers and macros they reach
    set ::shared [dict create]
    foreach unit $units {
        if {$unit eq "rest"} continue
        set queue {}
        dict for {name unit_of} $::owner {
            if {$unit_of eq $unit && [dict get $::kind $name] in {register macro}} {
                lappend queue {*}[dict get $::inputs $name]
            }
        }
        set seen [dict create]
        while {[llength $queue]} {
            set next {}
            foreach net $queue {
                if {[dict exists $seen $net]} continue
                dict set seen $net 1
                if {![dict exists $::driver $net]} continue
                set source [dict get $::driver $net]
                if {[dict get $::kind $source] in {register macro}} continue
                if {![dict exists $::owner $source]} { dict lappend ::shared $source $unit }
                lappend next {*}[dict get $::inputs $source]
            }
            set queue $next
        }
    }
}

# Units and weights of a cell
proc cell_units {name} {
    if {[dict exists $::owner $name]} { return [list [dict get $::owner $name] 1.0] }
    if {[dict exists $::shared $name]} {
        set list [lsort -unique [dict get $::shared $name]]
        set weight [expr {1.0 / [llength $list]}]
        return [concat {*}[lmap unit $list { list $unit $weight }]]
    }
    return {rest 1.0}
}

# ---------------------------------------------------------------------------
# Power of one window
# ---------------------------------------------------------------------------

proc add {key value} {
    if {[dict exists $::sum $key]} {
        dict set ::sum $key [expr {[dict get $::sum $key] + $value}]
    } else {
        dict set ::sum $key $value
    }
}

proc window_power {window} {
    set scene [sta::cmd_scene]
    set ::sum [dict create]
    set held {}
    foreach cell [get_cells *] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[string match spare_* $name]} continue
        if {![dict exists $::kind $name]} {
            # fillers, taps and cells without signal pins: leakage only
            set kind logic
        } else {
            set kind [dict get $::kind $name]
        }
        if {$kind eq "macro"} continue
        set total [lindex [sta::instance_power $cell $scene] 3]
        if {[dict exists $::clock_cells $name] || $kind eq "gate"} {
            set class clock_network
        } elseif {$kind eq "hold"} {
            set class hold_delay
        } elseif {$kind eq "register"} {
            set class sequential_other
            lappend held $cell
        } else {
            set class combinational
        }
        foreach {unit weight} [cell_units $name] {
            add [list $unit $class] [expr {$weight * $total}]
        }
        if {$kind eq "register"} {
            set group [regsub -all {\\?\[\d+\\?\]} [regsub {\$_.*$} $name {}] {[*]}]
            add [list group $group] $total
        }
    }

    # Register clock pins: every other pin of each register held still, then released again,
    # at the duty the window gave them, so that state-dependent power keeps its weights
    # (all duties are read before the first is set, since each setting restarts the propagation)
    set still {}
    set duties {}
    foreach cell $held {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_register_clock]} continue
            lappend still $pin
            set duty [lindex [get_property $pin activity] 1]
            lappend duties [expr {$duty eq "" ? 0.5 : $duty}]
        }
    }
    foreach pin $still duty $duties { sta::set_power_pin_activity $pin 0.0 $duty }
    foreach cell $held {
        set name [[sta::sta_to_db_inst $cell] getName]
        set clock_part [lindex [sta::instance_power $cell $scene] 0]
        foreach {unit weight} [cell_units $name] {
            add [list $unit register_clock] [expr {$weight * $clock_part}]
            add [list $unit sequential_other] [expr {-$weight * $clock_part}]
        }
    }
    foreach pin $still { sta::unset_power_pin_activity $pin }
    return $::sum
}

proc value {sums window key} {
    set sum [dict get $sums $window]
    if {[dict exists $sum $key]} { return [dict get $sum $key] }
    return 0.0
}

proc row {title full partial} {
    set share [expr {$full > 0 ? 100.0 * $partial / $full : 0.0}]
    puts [format "BREAKDOWN %-18s %9.3f %9.3f %7.1f%%" $title [expr {1e3 * $full}] [expr {1e3 * $partial}] $share]
}

# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

if {[catch {
    read_db $::env(CHECK_DB)
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC_FUNC)

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
        set parasitics [file tail $::env(CHECK_SPEF)]
    } elseif {$routed && [file exists $::env(CHECK_SAIF_DIR)/../rcx.spef]} {
        read_spef $::env(CHECK_SAIF_DIR)/../rcx.spef
        set parasitics "nominal extraction"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    set net_map [net_units $top_rtl $units]
    puts "BREAKDOWN [dict size $net_map] top-level nets driven by unit outputs"
    puts "BREAKDOWN [llength [get_cells -quiet spare_*]] spare cells left out of every table"
    build_cells $units $net_map
    set sums [dict create]
    foreach window $windows {
        read_saif -scope $scope $::env(CHECK_SAIF_DIR)/$window.saif
        dict set sums $window [window_power $window]
    }
} reason]} {
    puts "BREAKDOWN cannot run: $reason"
    exit 1
}

puts "BREAKDOWN standard-cell power in mW at typical, parasitics $parasitics"
puts [format "BREAKDOWN %-18s %9s %9s %8s" unit full partial share]
set totals {0.0 0.0}
foreach unit $units {
    set figures {}
    foreach window $windows {
        set sum 0.0
        foreach class $classes { set sum [expr {$sum + [value $sums $window [list $unit $class]]}] }
        lappend figures $sum
    }
    row $unit {*}$figures
    set totals [lmap a $totals b $figures { expr {$a + $b} }]
}
row total {*}$totals

puts [format "BREAKDOWN %-18s %9s %9s %8s" class full partial share]
foreach class $classes {
    set figures {}
    foreach window $windows {
        set sum 0.0
        foreach unit $units { set sum [expr {$sum + [value $sums $window [list $unit $class]]}] }
        lappend figures $sum
    }
    row $class {*}$figures
}

# Unit by class, partial window, and the registers that draw most on it
puts [format "BREAKDOWN %-14s %s" "partial (full)" [join [lmap class $classes { format %-21s $class }] ""]]
foreach unit $units {
    set line [format "BREAKDOWN %-14s " $unit]
    foreach class $classes {
        append line [format "%7.3f (%7.3f)     " [expr {1e3 * [value $sums partial [list $unit $class]]}] \
            [expr {1e3 * [value $sums full [list $unit $class]]}]]
    }
    puts $line
}
set groups {}
dict for {key power} [dict get $sums partial] {
    if {[lindex $key 0] eq "group"} { lappend groups [list [lindex $key 1] $power] }
}
puts "BREAKDOWN registers drawing most in the partial window (whole register power, mW): partial, full"
foreach entry [lrange [lsort -real -decreasing -index 1 $groups] 0 29] {
    lassign $entry group power
    puts [format "BREAKDOWN   %-48s %7.3f %7.3f" $group [expr {1e3 * $power}] \
        [expr {1e3 * [value $sums full [list group $group]]}]]
}
