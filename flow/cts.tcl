# ---------------------------------------------------------------------------
# cts.tcl  Clock tree, early SRAM clocks, timing repair
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
source flow/clock_tools.tcl

read_kit
read_db $::env(FLOW_OUT)/placed.odb
read_constraints $sdc_func
set_dont_use $dont_use
unset_case_analysis [get_ports {test_mode scan_en}]
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would balance the SRAM clock pins with the registers. They are taken off
# their gated nets here and hung on the finished tree at an earlier point below.
set sram_branch [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set pin [$inst findITerm A_CLK]
    set branch [$pin getNet]
    set gate ""
    foreach iterm [$branch getITerms] { if {[$iterm isOutputSignal]} { set gate [$iterm getInst] } }
    if {$gate eq "" || [[$gate getMaster] getName] ne $gate_cell} { error "cts: [$inst getName] is not clocked by a clock gate" }
    dict set sram_branch [$inst getName] $gate
    $pin disconnect
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load

# The builder can leave a tree root above the fanout limit
split_clock_fanout $max_fanout $cts_split_buffer
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------------------

# Each SRAM clock pin gets a buffer beside it, fed from the point of its own gated branch whose
# slow-corner arrival is the registers' mean arrival less the planned offset, and whose net
# can take one more load within the fanout limit. The choice is measured and made again with
# the error taken out.
set wire_ns_per_um 0.0004
foreach {name gate} $sram_branch {
    set inst [$block findInst $name]
    set pin [$inst findITerm A_CLK]
    lassign [iterm_center $pin] pin_x pin_y
    set registers [sram_registers $inst]
    set mean 0.0
    foreach register $registers { set mean [expr {$mean + [clock_arrival_ns [$register getName]/CLK]}] }
    set mean [expr {$mean / [llength $registers]}]

    set candidates {}
    foreach driver [clock_drivers [$gate findITerm GCLK]] {
        if {[llength [fanout_loads [$driver getNet]]] >= $max_fanout} continue
        lassign [iterm_center $driver] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        lappend candidates [list [clock_arrival_ns [[$driver getInst] getName]/[[$driver getMTerm] getName]] $distance $driver]
    }

    set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] "${name}_clock_buffer"]
    $buffer setLocation $pin_x [expr {$pin_y < [[$inst getBBox] yMin] + 1000 ? $pin_y - 8000 : $pin_y + 4000}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net

    set correction 0.0
    for {set round 0} {$round < 3} {incr round} {
        set target [expr {$mean - $sram_clock_offset_ns - $sram_buffer_ns - $correction}]
        set best ""
        foreach candidate $candidates {
            lassign $candidate arrival distance driver
            set cost [expr {abs($arrival + $wire_ns_per_um * $distance - $target)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $driver $arrival $distance] }
        }
        lassign $best cost driver arrival distance
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [$driver getNet]
        estimate_parasitics -placement
        set offset [expr {$mean - [clock_arrival_ns $name/A_CLK]}]
        puts [format "cts: %s round %d, tap %s/%s at %.3f ns, %.0f um away, offset %.3f ns" $name $round \
            [[$driver getInst] getName] [[$driver getMTerm] getName] $arrival $distance $offset]
        if {abs($offset - $sram_clock_offset_ns) < 0.05} break
        set correction [expr {$correction + $sram_clock_offset_ns - $offset}]
    }
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Timing repair, with port budgets from the built tree
# ---------------------------------------------------------------------------

read_constraints $sdc_func
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_db $::env(FLOW_OUT)/cts.odb
