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

# The coarse gates take the clock straight from a root buffer beside the clk pin, and
# everything else on clk moves to a free branch. Left to the builder, the gates became leaves
# of a tree over the whole die, 2 ns deep, and every branch was padded to match.
set coarse_gates [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $gate_cell && [string match "*.*" [$inst getName]] ? $inst : [continue]}
}]
set root_net [$block findNet clk]
set root [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
proc root_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}
set gate_y [[[lindex $coarse_gates 0] getBBox] yMax]
set coarse_net [root_buffer clock_coarse $cts_root_buffer $root [expr {$gate_y + 4000}] $root_net]
set free_net   [root_buffer clock_free $cts_root_buffer $root [expr {$gate_y + 8000}] $root_net]
foreach iterm [fanout_loads $root_net] {
    set inst [$iterm getInst]
    if {[$inst getName] in {clock_coarse_buffer clock_free_buffer}} continue
    $iterm disconnect
    if {[lsearch -exact $coarse_gates $inst] >= 0} { $iterm connect $coarse_net } else { $iterm connect $free_net }
}

# Every gate's output net and the free branch get a tree
set tree_nets [list [$free_net getName]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [fanout_loads $net]]} { lappend tree_nets [$net getName] }
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $tree_nets \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load

# Gate outputs and far sinks get buffers, for the clock-pin slew
puts "cts: [buffer_gate_outputs $gate_cell $gate_buffer $gate_max_loads $gate_max_wire_um] gate outputs buffered"
puts "cts: [buffer_far_clock_loads $far_load_um $far_group_um $far_load_buffer] buffers for far clock loads"
puts "cts: [repeat_clock_trunks $clock_trunk_um $clock_trunk_buffer] repeaters on long clock trunks"

# The builder can leave a tree root above the fanout limit
split_clock_fanout $max_fanout $cts_split_buffer
detailed_placement

set ::clock_tree_built 1
read_constraints $sdc_func
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Free branch delay
# ---------------------------------------------------------------------------

# The free branch has no coarse gate stage, so its registers can lead the gated ones. Buffers at
# its root bring its mean arrival up to theirs, which keeps the port registers within their
# skew limit.
proc mean_arrival {registers} {
    set sum 0.0
    foreach register $registers { set sum [expr {$sum + [clock_arrival_ns [$register getName]/CLK]}] }
    return [expr {$sum / [llength $registers]}]
}
set free_registers [branch_registers $free_net]
set gated_registers {}
foreach gate $coarse_gates { lappend gated_registers {*}[branch_registers [[$gate findITerm GCLK] getNet]] }
set target [mean_arrival $gated_registers]
set pad_master [$db findMaster $free_pad_buffer]
set free_buffer [$block findInst clock_free_buffer]
for {set stage 0} {$stage < $free_pad_limit} {incr stage} {
    set free_mean [mean_arrival $free_registers]
    puts [format "cts: free branch %d stages, %d registers at %.3f ns, gated %d at %.3f ns" $stage \
        [llength $free_registers] $free_mean [llength $gated_registers] $target]
    if {$free_mean >= $target - $free_pad_slack_ns} break
    set input [$free_buffer findITerm A]
    set net [$input getNet]
    set pad [odb::dbInst_create $block $pad_master "clock_free_pad_buffer_$stage"]
    lassign [$free_buffer getLocation] x y
    $pad setLocation [expr {$x + 4000 * ($stage + 1)}] $y
    $pad setPlacementStatus PLACED
    set pad_net [odb::dbNet_create $block "clock_free_pad_$stage"]
    $pad_net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $pad_net
    $input connect $pad_net
    estimate_parasitics -placement
}
detailed_placement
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
    set latest [expr {$mean - $sram_clock_offset_ns - $sram_buffer_ns + 0.1}]
    set near [lmap candidate $candidates {
        lassign $candidate arrival distance
        expr {$distance <= $sram_tap_um && $arrival <= $latest ? $candidate : [continue]}
    }]
    if {[llength $near]} { set candidates $near }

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
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_um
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
