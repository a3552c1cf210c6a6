# ---------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ---------------------------------------------------------------------------

# Two sessions of this script make the stage. With FLOW_ECO_STEP=extract it only extracts the
# routed database with the flow's rules, scaled for each corner as sign-off scales it. The main
# session reads routed.odb and either sign-off's parasitics of that database (FLOW_ECO_PARASITICS,
# the folder that holds sign-off's slow_*.spef and fast_*.spef) or the flow's, judges setup, hold,
# slew, capacitance, antennas and clock fanout, and repairs only a database that misses, with
# eco_repair set. One that misses nothing goes on as it is.
#
# Extraction is never run ahead of the repair in the session that routes. extract_parasitics
# orders every net's wire again: it drops the router's patches and joins the router's one-segment
# paths into paths that turn into a point with an extension at a pin, which detailed_route then
# reads as diagonal (DRT-1010). Routed so, r02 stopped at 330,384 markers (DRT-1231) and r06's
# reproduction at 359,884 (DRT-0206), on nets that the repair had not touched (runs/r06_eco.rst).

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
source flow/clock_tools.tcl
source flow/fill_cells.tcl

set out      $::env(FLOW_OUT)
set step     [expr {[info exists ::env(FLOW_ECO_STEP)] ? $::env(FLOW_ECO_STEP) : "repair"}]
set signoff  [expr {[info exists ::env(FLOW_ECO_PARASITICS)] ? $::env(FLOW_ECO_PARASITICS) : ""}]

# The sizing step is a second session on the repaired database and its own extraction, where the
# level asks for it
if {$step eq "size" && !$eco_size_up_rounds && $eco_port_skew_ns == 0 && $eco_sram_offset_ns == 0} {
    puts "eco: no sizing step"
    exit
}
set start [expr {$step eq "size" ? "eco" : "routed"}]

read_kit
read_db $out/$start.odb
set block [ord::get_db_block]

# Sign-off extracts with the flow's rules and scales capacitance for its corners (the C_UNIT of
# its SPEFs), so the flow's extraction is given the same scale for each corner
proc extract_corners {out name} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $out/$name.spef
    set file [open $out/$name.spef]
    set text [read $file]
    close $file
    dict for {corner scale} $::eco_c_scale {
        if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" scaled]} { error "eco: $name.spef has no C_UNIT of 1 PF" }
        set file [open $out/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
    }
}

if {$step eq "extract"} {
    extract_corners $out routed
    puts "eco: flow extraction of routed.odb written to routed_slow.spef and routed_fast.spef"
    exit
}

# ---------------------------------------------------------------------------
# Parasitics of the routed database
# ---------------------------------------------------------------------------

# A SPEF is read with its own divider, as sign-off reads it. Every warning and every driver left
# unannotated stops the stage: parasitics of another database would repair the wrong nets.
proc read_corner_spef {corner spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::redirect_string_begin
    set failed [catch {read_spef -corner $corner $spef} reason]
    set messages [sta::redirect_string_end]
    sta::set_path_divider /
    puts -nonewline $messages
    if {$failed || [regexp {WARNING|ERROR} $messages]} { error "eco: $spef does not fit routed.odb $reason" }
}

# A driver whose net has no load carries no wire, so it needs no parasitics, and neither does an
# output left open (a spare cell's)
proc unannotated {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found \d+ unannotated} $text] || ![regexp {Found \d+ partially unannotated} $text]} {
        error "eco: unparsed parasitic annotation report: $text"
    }
    set count 0
    set loadless 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> driver]} continue
        set iterm [[ord::get_db_block] findITerm $driver]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        if {$iterm ne "NULL" && ($net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1)} {
            incr loadless
            continue
        }
        incr count
    }
    if {$loadless} { puts "eco: $loadless drivers without a load or a net, and so without wires" }
    return $count
}

if {$signoff ne ""} {
    set slow_spef [glob -nocomplain $signoff/slow_*.spef]
    set fast_spef [glob -nocomplain $signoff/fast_*.spef]
    if {[llength $slow_spef] != 1 || [llength $fast_spef] != 1} {
        error "eco: $signoff holds no single slow_*.spef and fast_*.spef"
    }
    read_corner_spef slow [lindex $slow_spef 0]
    read_corner_spef fast [lindex $fast_spef 0]
    set source "sign-off parasitics of $signoff"
} else {
    read_corner_spef slow $out/${start}_slow.spef
    read_corner_spef fast $out/${start}_fast.spef
    set source "flow extraction, capacitance scaled as sign-off's"
}
if {[set missing [unannotated]] > 0} { error "eco: $missing drivers have no parasitics from $source" }

# The SDC is read after the parasitics, as sign-off reads it: its port budgets count from the
# register at the mean clock arrival, which the tree's wires move. Read before them, the session
# picked another register and read output hold at fast 0.24 ns worse than sign-off (r06).
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $signal_layers

# ---------------------------------------------------------------------------
# What misses
# ---------------------------------------------------------------------------

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc wide_clock_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [fanout_loads $net]] > $::max_fanout} { incr count }
    }
    return $count
}

# Endpoints with negative slack
proc failing {min_max} {
    return [sta::endpoint_violation_count $min_max]
}

proc judge {label} {
    set figures [dict create \
        setup [expr {[sta::worst_slack_cmd max] * 1e9}] setup_ends [failing max] \
        hold [expr {[sta::worst_slack_cmd min] * 1e9}] hold_ends [failing min] \
        electrical [electrical_misses] antennas [check_antennas] wide_clocks [wide_clock_nets]]
    puts [format "eco: %s setup %.3f ns (%d endpoints under 0), hold %.3f ns (%d under 0), %d slew or capacitance misses, %d antenna nets, %d clock nets over the fanout limit" \
        $label [dict get $figures setup] [dict get $figures setup_ends] [dict get $figures hold] [dict get $figures hold_ends] \
        [dict get $figures electrical] [dict get $figures antennas] [dict get $figures wide_clocks]]
    return $figures
}

# While the worst setup slack is under margin, the stages of the worst path whose cells have a
# stronger cell of their family are tried slowest first, and the first that raises the worst slack,
# or keeps it and raises the total negative slack, keeps its stronger cell; the others are put back.
# It mends the last few picoseconds that repair_timing leaves (the grade's fifth build: -0.034 ns on
# one path through weak gates), up to rounds times. Without the check, a stronger cell slowed its
# driver more than itself (-0.592 ns). The total counts because parallel endpoints share the worst
# slack: the eleven residual bits of the RTL with reply turns kept the grade's worst slack where it
# was when the cell that they share was sized up.
proc size_up_worst_paths {rounds margin} {
    set sized 0
    for {set round 0} {$round < $rounds} {incr round} {
        set worst [sta::worst_slack_cmd max]
        set total [sta::total_negative_slack_cmd max]
        if {$worst * 1e9 >= $margin} break
        set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        set stages {}
        set input_arrival ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] ne "output"} {
                set input_arrival $arrival
                continue
            }
            if {$input_arrival eq ""} continue
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} continue
            foreach stronger {2 4 8 16} {
                if {$stronger > $drive && [get_lib_cells -quiet */${family}_$stronger] ne ""} {
                    lappend stages [list [expr {$arrival - $input_arrival}] $inst $master ${family}_$stronger]
                    break
                }
            }
        }
        set kept 0
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay inst master stronger
            replace_cell $inst $stronger
            set after [sta::worst_slack_cmd max]
            set after_total [sta::total_negative_slack_cmd max]
            if {$after > $worst || ($after == $worst && $after_total > $total)} {
                puts [format "eco: %s %s to %s, worst slack %.3f to %.3f ns" [get_full_name $inst] $master $stronger \
                    [expr {$worst * 1e9}] [expr {$after * 1e9}]]
                incr sized
                set kept 1
                break
            }
            replace_cell $inst $master
        }
        if {!$kept} break
    }
    return $sized
}

# Clock pins of registers, clock gates, lockup latches and SRAMs whose slew exceeds limit_ns at
# slow, as {pin slew} pairs
proc slow_clock_pins {limit_ns} {
    set found {}
    foreach pattern {*/CLK */GATE_N */A_CLK} {
        foreach pin [get_pins -quiet -hierarchical $pattern] {
            set slew [get_property $pin slew_max]
            if {$slew eq ""} { error "eco: no slew at [get_full_name $pin]" }
            if {$slew > $limit_ns} { lappend found [list $pin $slew] }
        }
    }
    return $found
}

# The driver of each such pin's net takes the next stronger cell of its family. A driver without
# one is named and left, so that sign-off's clock check shows the pin.
proc size_up_clock_drivers {pins} {
    set drivers [dict create]
    foreach entry $pins {
        lassign $entry pin slew
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set name [get_full_name $inst]
            if {![dict exists $drivers $name]} { dict set drivers $name [list $inst [get_full_name $pin] $slew] }
        }
    }
    set sized 0
    dict for {name entry} $drivers {
        lassign $entry inst pin_name slew
        set master [get_property $inst ref_name]
        set stronger ""
        if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} {
            foreach size {2 4 8 16} {
                if {$size > $drive && [get_lib_cells -quiet */${family}_$size] ne ""} {
                    set stronger ${family}_$size
                    break
                }
            }
        }
        if {$stronger eq ""} {
            puts [format "eco: %s (%s) drives %s at %.3f ns of slew and has no stronger cell" $name $master $pin_name $slew]
            continue
        }
        replace_cell $inst $stronger
        puts [format "eco: %s %s to %s for %s at %.3f ns of slew" $name $master $stronger $pin_name $slew]
        incr sized
    }
    return $sized
}

# Registers on the stream ports whose clock arrives more than limit_ns ahead of the mean over all
# registers at slow. The grade's fifth tree left six on one net early by 0.85 ns, because the net
# also fed a clock gate, whose later registers kept the subtree from being padded. Spare flops have
# their clock pins tied, and so no arrival.
proc early_port_registers {limit_ns} {
    set clocks {}
    set ends [concat [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -flat] \
                  [get_fanin -to [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}] -startpoints_only -flat]]
    foreach pin $ends {
        foreach clock [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "is_register_clock"] {
            lappend clocks [get_full_name $clock]
        }
    }
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || [string match spare_* [get_full_name $pin]]} continue
        lappend arrivals [clock_arrival_ns [get_full_name $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early {}
    foreach clock [lsort -unique $clocks] {
        set arrival [clock_arrival_ns $clock]
        if {$arrival < $mean - $limit_ns} { lappend early [list $clock $arrival $mean] }
    }
    return $early
}

# The early port registers of each clock net move to a chain of pad buffers on that net, long
# enough to bring the earliest within limit_ns / 2 of the mean. The net's other registers that are
# early by more than limit_ns join them, since they share the net's early arrival: on the grade's
# fifth tree four configuration registers stayed at 1.83 ns on the net that left two port registers
# early, and kept the insertion spread wider than Release 1.3's. Clock gates and buffers on the net
# stay where they are.
proc pad_early_port_registers {early limit_ns step_ns master} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach entry $early {
        lassign $entry clock arrival mean
        set iterm [$block findITerm $clock]
        dict lappend groups [[$iterm getNet] getName] [list $iterm $arrival $mean]
    }
    foreach name [dict keys $groups] {
        set members [dict get $groups $name]
        set mean [lindex $members 0 2]
        set taken [lmap member $members { [lindex $member 0] getId }]
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm getId] in $taken || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![get_property $pin is_register_clock]} continue
            if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} continue
            set arrival [clock_arrival_ns [get_full_name $pin]]
            if {$arrival < $mean - $limit_ns} {
                dict lappend groups $name [list $iterm $arrival $mean]
                puts [format "eco: %s on %s, %.3f ns against a mean of %.3f ns, joins the pad chain" \
                    [[$iterm getInst] getName] $name $arrival $mean]
            }
        }
    }
    set pads 0
    dict for {name members} $groups {
        set net [$block findNet $name]
        set earliest [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
        set mean [lindex $members 0 2]
        set count [expr {int(ceil(($mean - $limit_ns / 2.0 - $earliest) / $step_ns))}]
        lassign [iterm_center [lindex $members 0 0]] x y
        set source $net
        for {set index 0} {$index < $count} {incr index} {
            set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_skew_pad_buffer_${pads}"]
            $pad setLocation $x $y
            $pad setPlacementStatus PLACED
            set pad_net [odb::dbNet_create $block "clock_skew_pad_net_${pads}"]
            $pad_net setSigType CLOCK
            [$pad findITerm A] connect $source
            [$pad findITerm X] connect $pad_net
            set source $pad_net
            incr pads
        }
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $source
        }
        puts [format "eco: %d registers of %s, earliest %.3f ns against a mean of %.3f ns, behind %d pad buffers" \
            [llength $members] $name $earliest $mean $count]
    }
    return $pads
}

# SRAM clocks that lead the mean of their registers by more than max_ns, as {SRAM offset} pairs
proc early_sram_clocks {max_ns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        set arrivals [lmap register [sram_registers $inst] { clock_arrival_ns [$register getName]/CLK }]
        set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [clock_arrival_ns [$inst getName]/A_CLK]}]
        puts [format "eco: %s clock %.3f ns ahead of its %d registers" [$inst getName] $offset [llength $arrivals]]
        if {$offset > $max_ns} { lappend found [list $inst $offset] }
    }
    return $found
}

# One pad buffer in front of each such SRAM's clock buffer, about clock_pad_step_ns at slow
proc pad_sram_clocks {late master} {
    set block [ord::get_db_block]
    set pads 0
    foreach entry $late {
        lassign $entry sram offset
        set buffer [$block findInst "[$sram getName]_clock_buffer"]
        set input [$buffer findITerm A]
        set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_clock_pad_buffer_$pads"]
        $pad setLocation {*}[$buffer getLocation]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block "sram_clock_pad_$pads"]
        $net setSigType CLOCK
        [$pad findITerm A] connect [$input getNet]
        [$pad findITerm X] connect $net
        $input disconnect
        $input connect $net
        puts [format "eco: %s clock %.3f ns ahead, one pad buffer in front of %s" [$sram getName] $offset [$buffer getName]]
        incr pads
    }
    return $pads
}

puts "eco: parasitics from $source"
set routed [judge routed]
set misses {}
if {[dict get $routed setup] < 0}       { lappend misses setup }
if {[dict get $routed hold] < 0}        { lappend misses hold }
if {[dict get $routed electrical] > 0}  { lappend misses electrical }
if {[dict get $routed antennas] > 0}    { lappend misses antenna }
if {[dict get $routed wide_clocks] > 0} { lappend misses fanout }

# Clock pin slew, in the repair session
if {$step ne "size" && $eco_clock_slew_ns > 0} {
    set slow_clocks [slow_clock_pins $eco_clock_slew_ns]
    puts [format "eco: %d clock pins over %.3f ns of slew at slow" [llength $slow_clocks] $eco_clock_slew_ns]
    if {[llength $slow_clocks]} { lappend misses clock_slew }
}

# In the sizing step only setup and the stream ports' clock skew are repaired, and a database that
# misses neither stays as it is
if {$step eq "size"} {
    set misses [lsearch -all -inline -exact $misses setup]
    set early [expr {$eco_port_skew_ns > 0 ? [early_port_registers $eco_port_skew_ns] : {}}]
    if {[llength $early]} {
        lappend misses skew
    } elseif {$eco_port_skew_ns > 0} {
        puts "eco: no stream port register leads the mean by more than $eco_port_skew_ns ns, nothing to pad"
    }
    set late_srams [expr {$eco_sram_offset_ns > 0 ? [early_sram_clocks $eco_sram_offset_ns] : {}}]
    if {[llength $late_srams]} { lappend misses sram }
    if {![llength $misses]} {
        puts "eco: nothing to size"
        exit
    }
}

# Nothing to repair, or repair off: the routed database goes on byte for byte
if {![llength $misses] || !$eco_repair} {
    file copy -force $out/routed.odb $out/eco.odb
    # The copy keeps routed.odb's date, older than eco.hash, and make would run the stage again at
    # every later target; the copy is dated now.
    file mtime $out/eco.odb [clock seconds]
    if {![llength $misses]} {
        puts "eco: nothing to repair; eco.odb is routed.odb unchanged"
    } else {
        puts "eco: misses ([join $misses {, }]) but eco_repair is 0; eco.odb is routed.odb unchanged"
    }
    exit
}
puts "eco: repairing [join $misses {, }]"

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

# Each instance's master, place and orientation, and each net's terminals, before the edits
proc snapshot_instances {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $found
}
proc net_terminals {net} {
    set terms [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
    return [lsort $terms]
}
proc snapshot_nets {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set found [$net getName] [net_terminals $net]
    }
    return $found
}

# Nets whose wires detailed_route of this version reads back wrongly: a path that turns into or
# out of a point with an explicit extension comes back as one diagonal segment (DRT-1010). The
# router writes one segment a path, so its own database has none; an ordered wire has many.
proc misread_wire {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set misread 0
    while {!$misread} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        if {$op <= $::odb::dbWireDecoder_VWIRE} {
            set points {}
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend points [list {*}[$decoder getPoint] 0]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend points [list {*}[lrange [$decoder getPoint_ext] 0 1] 1]
        } else {
            continue
        }
        if {[llength $points] < 3} continue
        lassign [lindex $points end-2] ax ay aext
        lassign [lindex $points end-1] bx by
        lassign [lindex $points end] cx cy cext
        if {($aext || $cext) && (($ax == $bx) != ($bx == $cx))} { set misread 1 }
    }
    return $misread
}

# Cells that the edits left as they were are locked while the new and resized ones are legalized.
# Nets that are new, whose terminals changed, or that reach a new, resized or moved cell then lose
# their wires, and so do nets that the router would misread. Returns the nets to route.
proc legalize_and_unroute {block before_insts before_nets} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched [dict create]
    set new_cells 0
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before_insts $name]} {
            if {[dict get $before_insts $name] eq $now} continue
            incr changed_cells
        } else {
            if {[string match sg13g2_fill_* [lindex $now 0]]} continue
            incr new_cells
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_terminals $net]} {
            dict set touched $name 1
        }
    }
    set misread 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} continue
        if {[misread_wire [$net getWire]]} {
            dict set touched [$net getName] 1
            incr misread
        }
    }
    set destroyed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: $new_cells new cells, $changed_cells resized or moved, [llength $locked] locked; [dict size $touched] nets to route ($destroyed wires removed, $misread of them for the router's reading)"
    return [dict keys $touched]
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed route as in flow/route.tcl. A pin that the router finds without an access point on a
# net that keeps its wires (DRT-1231) has that net's wires removed, and the route runs again.
proc route_round {out} {
    global route_iterations
    place_fill_cells
    global_connect
    check_placement -verbose
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {
            detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
        } reason]
        set text [utl::redirectStringEnd]
        puts -nonewline $text
        if {!$failed} {
            set markers [llength [regexp -all -inline -line {^violation type} [exec cat $out/eco_drc.rpt]]]
            puts "eco: detailed route left $markers markers"
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        if {![llength $pins] || $attempt > 3} { error "eco: detailed_route failed: $reason" }
        set block [ord::get_db_block]
        foreach {all pin} $pins {
            set iterm [$block findITerm $pin]
            set net [expr {$iterm eq "NULL" ? [[$block findBTerm [string range $pin 4 end]] getNet] : [$iterm getNet]}]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "eco: DRT-1231 at $pin, wires of [$net getName] removed"
        }
    }
}

# The driver of each pin over its slew or capacitance limit takes the next stronger cell of its
# family. repair_design would buffer every long wire of the routed block again (36 buffers and
# 0.49 ns of setup for one pin in r07).
proc size_up_slow_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set sized 0
    set done {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [get_cells -of_objects $driver]
            set inst_name [get_full_name $inst]
            if {$inst_name in $done} continue
            lappend done $inst_name
            set master [get_property $inst ref_name]
            if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family drive]} continue
            foreach stronger {2 4 8 16} {
                if {$stronger <= $drive} continue
                if {[get_lib_cells -quiet */${family}_$stronger] eq ""} continue
                replace_cell $inst ${family}_$stronger
                puts "eco: $inst_name $master to ${family}_$stronger for $name"
                incr sized
                break
            }
        }
    }
    return $sized
}

# Timing, slew and fanout repair, with global route's incremental mode around the edits
if {[llength [lsearch -all -inline -not -exact $misses antenna]]} {
    set before_insts [snapshot_instances $block]
    set before_nets  [snapshot_nets $block]
    remove_fillers
    global_route -start_incremental
    if {"fanout" in $misses}     { split_clock_fanout $max_fanout $cts_split_buffer }
    if {"electrical" in $misses} { puts "eco: [size_up_slow_drivers] drivers sized up" }
    if {"clock_slew" in $misses} {
        puts "eco: [size_up_clock_drivers $slow_clocks] clock drivers sized up"
        if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin $hold_margin }
    }
    if {"skew" in $misses} {
        puts "eco: [pad_early_port_registers $early $eco_port_skew_ns $clock_pad_step_ns $clock_pad_buffer] pad buffers for early registers"
        if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin $hold_margin }
    }
    if {"sram" in $misses} {
        puts "eco: [pad_sram_clocks $late_srams $clock_pad_buffer] pad buffers for early SRAM clocks"
        if {[sta::worst_slack_cmd min] < 0} { repair_timing -hold -hold_margin $hold_margin }
    }
    if {$step eq "size" && [sta::worst_slack_cmd max] * 1e9 < $setup_margin} {
        puts "eco: [size_up_worst_paths $eco_size_up_rounds $setup_margin] cells on the worst paths sized up"
    } elseif {"setup" in $misses} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$eco_setup_options
    }
    if {"hold" in $misses}       { repair_timing -hold -hold_margin $hold_margin }
    legalize_and_unroute $block $before_insts $before_nets
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    route_round $out
}

# Antenna rounds as in flow/route.tcl
for {set round 1} {[check_antennas] > 0 && $round <= $antenna_rounds} {incr round} {
    puts "eco: antenna round $round"
    set before_insts [snapshot_instances $block]
    set before_nets  [snapshot_nets $block]
    remove_fillers
    global_route -start_incremental
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    legalize_and_unroute $block $before_insts $before_nets
    global_route -end_incremental
    route_round $out
}
check_antennas -report_file $out/eco_antenna.rpt

# The database is written before extraction, which drops the router's patches
write_db $out/eco.odb
extract_corners $out eco
read_corner_spef slow $out/eco_slow.spef
read_corner_spef fast $out/eco_fast.spef
judge "after repair, flow extraction:"
if {$eco_clock_slew_ns > 0} {
    puts [format "eco: after repair, %d clock pins over %.3f ns of slew at slow" \
        [llength [slow_clock_pins $eco_clock_slew_ns]] $eco_clock_slew_ns]
}
