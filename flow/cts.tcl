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
# The builder moves the driver of a root net to the centre of its tree: in r05 it took the free
# branch's root buffer 700 um from the clk pin, so that the clk net ran unbuffered across the die,
# and global route put the free branch 0.42 ns later at fast than the sign-off extraction did.
# The root buffers stay beside the pin, and their trunks get repeaters below.
set root_buffers [lmap name {clock_coarse_buffer clock_free_buffer} { $block findInst $name }]
set root_places [lmap inst $root_buffers { $inst getLocation }]
foreach inst $root_buffers { $inst setPlacementStatus FIRM }
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -clk_nets $tree_nets \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load
foreach inst $root_buffers place $root_places {
    if {[$inst getLocation] ne $place} { puts "cts: [$inst getName] moved by the builder to [$inst getLocation], put back at $place" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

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
# Branch balance
# ---------------------------------------------------------------------------

# Each branch is built as a tree of its own, and fine gates and far loads add stages below some of
# its registers, so in r05 the branches' register arrivals at slow spanned 2.2 to 3.4 ns on the
# routed database and the worst hold paths crossed branches. Inside every branch, fine gates whose
# registers all lie well behind the branch's clock_subtree_quantile arrival first take their clock
# from an earlier buffer of the branch; then each subtree whose latest register is
# clock_subtree_min_ns or more ahead of that arrival gets pad buffers in front of its driver, top
# down, so that the subtree moves as a whole and no register passes it. Last, the branches' mean
# arrivals (with the measured correction of the estimate) are brought to the latest branch's mean
# with pad buffers at each branch's root: between the coarse buffer and the coarse gate's CLK pin,
# which also gives the gate's enable more time, and in front of the free branch's root buffer.
# Each step is measured again and corrected.
proc branch_means {map arrivals} {
    set values [dict create]
    dict for {register branch} $map { dict lappend values $branch [dict get $arrivals $register] }
    return [dict map {branch list} $values { list [tcl::mathfunc::min {*}$list] \
        [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::max {*}$list] [llength $list] }]
}
proc show_branches {tag summary} {
    dict for {branch figures} $summary {
        puts [format "cts: %s, branch %-10s %4d registers, %.3f / %.3f / %.3f ns (min / mean / max)" $tag $branch \
            [lindex $figures 3] {*}[lrange $figures 0 2]]
    }
}
set branch_map [clock_branch_of]
set branch_roots [dict create]
foreach branch [clock_branches] { dict set branch_roots [lindex $branch 0] [lindex $branch 1] }
set arrivals [register_arrivals [dict keys $branch_map]]
show_branches "built" [branch_means $branch_map $arrivals]

# Late fine gates first: each one whose earliest register lies clock_pull_min_ns or more behind the
# branch's clock_subtree_quantile arrival takes its clock from an earlier point of its branch
for {set round 0} {$round < $clock_pull_rounds} {incr round} {
    set moved 0
    dict for {branch root} $branch_roots {
        set values [lmap register [dict keys $branch_map] { expr {[dict get $branch_map $register] eq $branch ? [dict get $arrivals $register] : [continue]} }]
        set target [quantile $values $clock_subtree_quantile]
        set count [pull_late_gates $root $arrivals $target $clock_pull_min_ns $sram_tap_um $clock_pull_setup_ns $max_fanout]
        puts [format "cts: pull round %d, branch %s, %d gates moved toward %.3f ns" $round $branch $count $target]
        incr moved $count
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals [dict keys $branch_map]]
    show_branches "pull round $round" [branch_means $branch_map $arrivals]
    if {!$moved} break
}
puts "cts: [remove_loadless_clock_buffers] clock buffers left without a load by the moves, removed"
estimate_parasitics -placement
set arrivals [register_arrivals [dict keys $branch_map]]

for {set round 0} {$round < $clock_subtree_rounds} {incr round} {
    set added 0
    dict for {branch root} $branch_roots {
        set values [lmap register [dict keys $branch_map] { expr {[dict get $branch_map $register] eq $branch ? [dict get $arrivals $register] : [continue]} }]
        set target [quantile $values $clock_subtree_quantile]
        set count [pad_early_subtrees $root $arrivals $target $clock_subtree_min_ns $clock_pad_step_ns $clock_pad_limit $clock_pad_buffer]
        puts [format "cts: subtree round %d, branch %s, %d pad buffers toward %.3f ns" $round $branch $count $target]
        incr added $count
    }
    estimate_parasitics -placement
    set arrivals [register_arrivals [dict keys $branch_map]]
    show_branches "subtree round $round" [branch_means $branch_map $arrivals]
    if {!$added} break
}

# The placement estimate misjudges branches by different amounts, so each branch's mean is judged
# with the measured difference of its routed arrival (clock_branch_correction_ns, setup.tcl) added.
proc corrected_means {map arrivals} {
    set summary [branch_means $map $arrivals]
    dict for {branch correction} $::clock_branch_correction_ns {
        if {![dict exists $summary $branch]} continue
        dict set summary $branch [lreplace [dict get $summary $branch] 1 1 [expr {[lindex [dict get $summary $branch] 1] + $correction}]]
    }
    return $summary
}
for {set round 0} {$round < $clock_root_rounds} {incr round} {
    set summary [corrected_means $branch_map $arrivals]
    set target [tcl::mathfunc::max {*}[lmap {branch figures} $summary { lindex $figures 1 }]]
    set added 0
    dict for {branch figures} $summary {
        set need [expr {$target - [lindex $figures 1]}]
        if {$need < $clock_balance_slack_ns} continue
        set count [expr {max(1, min($clock_pad_limit, int($need / $clock_root_step_ns + 0.5)))}]
        pad_clock_node [dict get $branch_roots $branch] $count $clock_pad_buffer
        puts [format "cts: root round %d, branch %s %.3f ns behind %.3f ns, %d pad buffers at its root" $round $branch $need $target $count]
        incr added $count
    }
    if {!$added} break
    estimate_parasitics -placement
    set arrivals [register_arrivals [dict keys $branch_map]]
    show_branches "root round $round" [branch_means $branch_map $arrivals]
}
puts "cts: $::clock_pad_count pad buffers in all"
puts "cts: [remove_loadless_clock_buffers] clock buffers without a load after the balance, removed"
detailed_placement
estimate_parasitics -placement
set arrivals [register_arrivals [dict keys $branch_map]]
show_branches "balanced" [branch_means $branch_map $arrivals]
show_branches "balanced, corrected" [corrected_means $branch_map $arrivals]

# ---------------------------------------------------------------------------
# Registers beside clock gates
# ---------------------------------------------------------------------------

# On the grade's r18 tree, six registers on one far-load net that also fed a clock gate stayed
# about 0.9 ns ahead of the mean at slow, and only the ECO's sizing step padded them, after routing
if {$clock_gate_net_early_ns > 0} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set count [pad_registers_beside_gates $arrivals $mean $clock_gate_net_early_ns $clock_pad_step_ns $clock_pad_limit \
        $clock_pad_buffer]
    puts "cts: $count pad buffers for registers beside clock gates"
    detailed_placement
    estimate_parasitics -placement
    set arrivals [register_arrivals [dict keys $branch_map]]
    show_branches "beside gates" [branch_means $branch_map $arrivals]
}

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
    set kept ""
    for {set round 0} {$round < $sram_tap_rounds} {incr round} {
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
        if {$kept eq "" || abs($offset - $sram_clock_offset_ns) < abs([lindex $kept 0] - $sram_clock_offset_ns)} {
            set kept [list $offset $driver]
        }
        if {abs($offset - $sram_clock_offset_ns) < $sram_clock_tolerance_ns} break
        set correction [expr {$correction + $sram_clock_offset_ns - $offset}]
    }

    # The taps are few, so the tap nearest the offset is kept, and the clock buffer's size and pad
    # buffers in front of it trim what is left: in r06's first run the taps left the offsets 0.63
    # to 0.77 ns on placement parasitics, and extraction moved them by up to 0.08 ns more, to 0.56
    # and 0.82.
    lassign $kept offset driver
    set input [$buffer findITerm A]
    if {[$input getNet] ne [$driver getNet]} {
        $input disconnect
        $input connect [$driver getNet]
        estimate_parasitics -placement
        set offset [expr {$mean - [clock_arrival_ns $name/A_CLK]}]
    }
    set size [[$buffer getMaster] getName]
    foreach master $sram_clock_sizes {
        replace_cell [$buffer getName] $master
        estimate_parasitics -placement
        set trial [expr {$mean - [clock_arrival_ns $name/A_CLK]}]
        if {abs($trial - $sram_clock_offset_ns) < abs($offset - $sram_clock_offset_ns)} {
            set offset $trial
            set size $master
        }
    }
    replace_cell [$buffer getName] $size
    for {set pads 0} {$pads < 3 && $offset - $sram_clock_offset_ns > $sram_pad_ns / 2} {incr pads} {
        pad_clock_node $buffer 1 $clock_pad_buffer
        estimate_parasitics -placement
        set offset [expr {$mean - [clock_arrival_ns $name/A_CLK]}]
    }
    puts [format "cts: %s offset %.3f ns, tap %s/%s, %s, %d pad buffers" $name $offset [[$driver getInst] getName] \
        [[$driver getMTerm] getName] $size $pads]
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
if {$buffer_chain_limit > 0} {
    puts "cts: [remove_buffer_chains rebuffer $buffer_chain_limit] buffers in chains removed"
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_um
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering -verbose
}

# The coarse gates' enables come from registers at the tree's full depth: in r18 u_repair.arriving
# to u_gate_b's enable was the grade's thinnest path at sign-off (+0.005 ns at slow). They are
# judged after setup repair, whose other moves can take from them, and before hold repair, which
# then sees the earlier launch.
if {$gate_enable_margin_ns > 0} {
    set gates [lmap branch [clock_branches] { expr {[lindex $branch 0] ne "free" ? [lindex $branch 1] : [continue]} }]
    set port_ends [concat [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -flat] \
        [get_fanin -to [get_ports -filter "direction == output" m_axis_*] -startpoints_only -flat]]
    set port_registers [lsort -unique [lmap pin $port_ends { get_full_name [get_cells -quiet -of_objects $pin] }]]
    set count [pull_enable_registers $gates $gate_enable_margin_ns $clock_pull_setup_ns $sram_tap_um $max_fanout \
        $port_registers]
    puts "cts: $count enable registers moved to earlier taps"
    estimate_parasitics -placement
}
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
