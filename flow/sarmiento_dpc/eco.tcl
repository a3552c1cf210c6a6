# ---------------------------------------------------------------------------
# eco.tcl  Last timing and antenna fixes on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
source flow/clock_tools.tcl

read_kit
read_db $::env(FLOW_OUT)/routed.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers -clock $signal_layers
define_process_corner -ext_model_index 0 nominal

# ---------------------------------------------------------------------------
# Slack on extracted parasitics, test pins free as in every stage
# ---------------------------------------------------------------------------

# extract_parasitics annotates only part of each net in a session with two corners, so its
# result goes through a SPEF file to both
proc extract_both {spef} {
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# The database is written first, because extraction drops the router's patches
write_db $::env(FLOW_OUT)/eco.odb
extract_both $::env(FLOW_OUT)/routed.spef
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
set antennas    [check_antennas]
set wide_clocks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[llength [fanout_loads $net]] > $max_fanout} { incr wide_clocks }
}
puts [format "eco: routed setup %.3f ns, hold %.3f ns, %d antenna nets, %d clock nets over the fanout limit" \
    [expr {$setup_slack * 1e9}] [expr {$hold_slack * 1e9}] $antennas $wide_clocks]

# ---------------------------------------------------------------------------
# Repair round
# ---------------------------------------------------------------------------

# Only a routed database that misses is touched, and only with eco_repair set. Fill cells give
# way to the new buffers and diodes, and the router reworks the nets whose pins changed.
if {$eco_repair && ($setup_slack < 0 || $hold_slack < 0 || $antennas > 0 || $wide_clocks > 0)} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }

    remove_fillers
    global_route -start_incremental
    if {$wide_clocks > 0} { split_clock_fanout $max_fanout $cts_split_buffer }
    if {$setup_slack < 0} { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
    if {$hold_slack < 0}  { repair_timing -hold -hold_margin $hold_margin }
    if {$antennas > 0}    { repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin }
    detailed_placement

    # Nets on new or moved cells lose their detailed wires and are routed again
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }

    # The router also fails to read back its own off-grid jogs at the SRAM and block pins, so
    # those nets are routed again too
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [dict size $touched] nets rerouted"

    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $::env(FLOW_OUT)/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
    write_db $::env(FLOW_OUT)/eco.odb
    extract_both $::env(FLOW_OUT)/eco.spef
    puts [format "eco: after repair setup %.3f ns, hold %.3f ns, %d antenna nets" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] [check_antennas]]
}
