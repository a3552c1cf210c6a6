# ---------------------------------------------------------------------------
# check_spares.tcl  Spare-cell clusters on a placed or final database
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set setup $::env(FLOW_BLOCK)/setup.tcl
set clock_port clk
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

set failures 0
proc verdict {name ok detail} {
    puts [format "check_floorplan %-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}
proc um {dbu} { expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc members {clusters cluster} {
    expr {[dict exists $clusters $cluster] ? [dict get $clusters $cluster] : {}}
}
proc first {items} { join [lrange $items 0 4] ", " }

read_kit
read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Spare cells by cluster
# ---------------------------------------------------------------------------

set logic [dict create]
set ties [dict create]
set strays {}
set spare_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    lappend spare_cells $inst
    if {[regexp {^spare_(c[0-9]+)_tie[0-9]+$} $name -> cluster]} {
        dict lappend ties $cluster $inst
    } elseif {[regexp {^spare_(c[0-9]+)_[0-9]+$} $name -> cluster]} {
        dict lappend logic $cluster $inst
    } else {
        lappend strays $name
    }
}
set logic_cells [concat {*}[dict values $logic]]
set tie_cells [concat {*}[dict values $ties]]

# A level whose settings place no spares must hold none
if {![info exists spare_reach_um] || $spare_reach_um <= 0} {
    set reach [expr {[info exists spare_reach_um] ? "spare_reach_um $spare_reach_um" : "no spare_reach_um"}]
    verdict spares [expr {![llength $spare_cells]}] \
        "not applicable, since $setup sets $reach; the database holds [llength $spare_cells] spare_* cells"
    puts "check_spares summary no spares on this level ($setup sets $reach)"
    if {$failures} { error "check_spares: $failures checks failed" }
    puts "check_spares: all checks passed"
    exit
}
foreach setting {spare_mix spare_tie_cell spare_tie_fanout} {
    if {![info exists $setting]} { error "check_spares: $setup sets spare_reach_um but not $setting" }
}

# Expected cluster: the mix, and enough tie cells for its inputs at the fanout limit
set per_cluster 0
set inputs_per_cluster 0
dict for {master count} $spare_mix {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "check_spares: spare_mix names $master, which the kit does not have" }
    incr per_cluster $count
    foreach mterm [$cell getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { incr inputs_per_cluster $count }
    }
}
set ties_per_cluster [expr {($inputs_per_cluster + $spare_tie_fanout - 1) / $spare_tie_fanout}]

# ---------------------------------------------------------------------------
# Clusters and their mix
# ---------------------------------------------------------------------------

set clusters [lsort -unique [concat [dict keys $logic] [dict keys $ties]]]
set tie_only [lmap cluster $clusters { expr {[dict exists $logic $cluster] ? [continue] : $cluster} }]
verdict spare_clusters [expr {[dict size $logic] > 0 && ![llength $strays] && ![llength $tie_only]}] \
    "[llength $clusters] clusters, [llength $logic_cells] logic spares and [llength $tie_cells] tie cells;\
    [llength $strays] spare_* cells off the naming pattern [first $strays],\
    [llength $tie_only] clusters of tie cells alone [first $tie_only]"

set totals [dict create]
set uneven {}
foreach cluster $clusters {
    set found [dict create]
    foreach inst [members $logic $cluster] { dict incr found [[$inst getMaster] getName] }
    set wrong {}
    foreach master [concat [dict keys $spare_mix] [lsort [dict keys [dict remove $found {*}[dict keys $spare_mix]]]]] {
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        set want [expr {[dict exists $spare_mix $master] ? [dict get $spare_mix $master] : 0}]
        dict incr totals $master $have
        if {$have != $want} { lappend wrong "$master $have of $want" }
    }
    if {[llength $wrong]} { lappend uneven "$cluster ([join $wrong {, }])" }
}
set total_text [join [lmap master [dict keys $totals] { format "%s %d" $master [dict get $totals $master] }] ", "]
verdict spare_mix [expr {[llength $clusters] > 0 && ![llength $uneven]}] \
    "$per_cluster a cluster in [expr {[llength $clusters] - [llength $uneven]}] of [llength $clusters] clusters,\
    [llength $logic_cells] of [expr {$per_cluster * [llength $clusters]}] in all ($total_text); differing [first $uneven]"

# ---------------------------------------------------------------------------
# Tie cells and tie nets
# ---------------------------------------------------------------------------

# Tie net name to its cluster, for the tie cells that are well formed
set tie_nets [dict create]
set tie_problems {}
set largest 0
foreach cluster $clusters {
    set own [lmap inst [members $logic $cluster] { $inst getName }]
    set cells [members $ties $cluster]
    if {[llength $cells] != $ties_per_cluster} { lappend tie_problems "$cluster has [llength $cells]" }
    foreach inst $cells {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne $spare_tie_cell} {
            lappend tie_problems "$name is [[$inst getMaster] getName]"
            continue
        }
        # The tie net is the cell's name with _net, because a Verilog module cannot hold a net and an
        # instance of one name: Icarus, Yosys and Verilator all reject such a netlist
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || [$net getName] ne "${name}_net"} {
            lappend tie_problems "$name drives [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            continue
        }
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] != 1} { lappend tie_problems "$name has [llength $drivers] drivers" }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set largest [expr {max($largest, [llength $loads])}]
        set foreign [lmap iterm $loads { expr {[[$iterm getInst] getName] in $own ? [continue] : [$iterm getName]} }]
        lappend foreign {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        if {[llength $loads] > $spare_tie_fanout} { lappend tie_problems "$name has [llength $loads] loads" }
        if {[llength $foreign]} { lappend tie_problems "$name reaches [first $foreign]" }
        dict set tie_nets [$net getName] $cluster
    }
}
verdict spare_ties [expr {[llength $clusters] && ![llength $tie_problems]}] \
    "$ties_per_cluster $spare_tie_cell a cluster for its $inputs_per_cluster inputs at $spare_tie_fanout a net on spare_cNN_tieK_net,\
    largest fanout $largest; faults [llength $tie_problems] [first $tie_problems]"

# ---------------------------------------------------------------------------
# Spare pins
# ---------------------------------------------------------------------------

set input_count 0
set loose_inputs {}
set output_count 0
set driving {}
foreach cluster [dict keys $logic] {
    foreach inst [dict get $logic $cluster] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                incr input_count
                if {$net eq "NULL" || ![dict exists $tie_nets [$net getName]] || [dict get $tie_nets [$net getName]] ne $cluster} {
                    lappend loose_inputs "[$iterm getName] ([expr {$net eq "NULL" ? "open" : [$net getName]}])"
                }
            } elseif {[$iterm isOutputSignal]} {
                incr output_count
                if {$net ne "NULL"} { lappend driving "[$iterm getName] ([$net getName])" }
            }
        }
    }
}
verdict spare_inputs [expr {$input_count > 0 && ![llength $loose_inputs]}] \
    "[expr {$input_count - [llength $loose_inputs]}] of $input_count inputs on a tie net of their own cluster [first $loose_inputs]"
verdict spare_outputs [expr {$output_count > 0 && ![llength $driving]}] \
    "[expr {$output_count - [llength $driving]}] of $output_count outputs open [first $driving]"

# Supply pins of every spare and tie cell on a supply net of their kind
set supply_count 0
set unpowered {}
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        incr supply_count
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} { lappend unpowered [$iterm getName] }
    }
}
verdict spare_supply [expr {$supply_count > 0 && ![llength $unpowered]}] \
    "[expr {$supply_count - [llength $unpowered]}] of $supply_count supply pins on VDD or VSS [first $unpowered]"

# Nets reached from a start net. Each link is a cell pattern, an input pin and the output that it drives.
proc reach_nets {start links} {
    set seen [dict create]
    set nets [list $start]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match spare_* [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            foreach {pattern input output} $links {
                if {[string match $pattern $master] && $pin eq $input} { lappend nets [[$inst findITerm $output] getNet] }
            }
        }
    }
    dict values $seen
}
proc spare_pins {nets} {
    set pins {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[string match spare_* [[$iterm getInst] getName]]} { lappend pins [$iterm getName] }
        }
    }
    return $pins
}

set clock_links {sg13g2_buf_* A X sg13g2_inv_* A Y sg13g2_dlygate* A X}
foreach gate $gate_cells { lappend clock_links $gate CLK GCLK }
set clock_nets [reach_nets [[$block findBTerm $clock_port] getNet] $clock_links]
set enable_nets [reach_nets [[$block findBTerm $scan_enable] getNet] {sg13g2_buf_* A X sg13g2_dlygate* A X}]
set chain_nets {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set start [[$block findBTerm "$scan_in_port\[$i\]"] getNet]
    lappend chain_nets {*}[reach_nets $start [list "[string range $scan_flop_cell 0 end-1]*" SCD Q $lockup_cell D Q \
        sg13g2_buf_* A X sg13g2_dlygate* A X $scan_out_gate A X]]
}
set on_clock [spare_pins $clock_nets]
set on_enable [spare_pins $enable_nets]
set on_chain [spare_pins $chain_nets]
set offending [concat $on_clock $on_enable $on_chain]
verdict spare_clock_scan [expr {![llength $offending] && [llength $chain_nets] > $scan_chains}] \
    "spare pins on the clock network [llength $on_clock] ([llength $clock_nets] nets), on $scan_enable [llength $on_enable]\
    ([llength $enable_nets] nets), on the $scan_chains chains [llength $on_chain] ([llength $chain_nets] nets) [first $offending]"

# ---------------------------------------------------------------------------
# Placement and reach
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set statuses [dict create]
set unplaced {}
set spare_total [expr {[llength $logic_cells] + [llength $tie_cells]}]
foreach inst [concat $logic_cells $tie_cells] {
    set status [$inst getPlacementStatus]
    dict incr statuses $status
    set box [$inst getBBox]
    if {$status ni {PLACED FIRM LOCKED FIXED} || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend unplaced "[$inst getName] ($status)"
    }
}
verdict spare_placement [expr {[dict size $statuses] && ![llength $unplaced]}] \
    "[expr {$spare_total - [llength $unplaced]}] of $spare_total spare cells placed inside the core ([join [dict keys $statuses] /] [join [dict values $statuses] /]) [first $unplaced]"

# A cluster's centre is the mean of its logic spares' centres
set centres {}
foreach cluster [dict keys $logic] {
    set points [lmap inst [dict get $logic $cluster] { center $inst }]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    lappend centres [list $cluster $x $y]
}

# Registers are the flip-flops and latches of the design, spares aside
set flops 0
set latches 0
set registers {}
foreach kind {-edge_triggered -level_sensitive} {
    foreach cell [all_registers -cells $kind] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        lappend registers $inst
        if {$kind eq "-edge_triggered"} { incr flops } else { incr latches }
    }
}
set reach [ord::microns_to_dbu $spare_reach_um]
set worst -1
set worst_text "none"
set beyond {}
foreach inst $registers {
    lassign [center $inst] rx ry
    set nearest ""
    foreach centre $centres {
        lassign $centre cluster cx cy
        set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $cluster] }
    }
    if {$nearest eq ""} break
    if {[lindex $nearest 0] > $reach} { lappend beyond [format "%s %.1f um" [$inst getName] [um [lindex $nearest 0]]] }
    if {[lindex $nearest 0] > $worst} {
        set worst [lindex $nearest 0]
        set worst_text [format "%.1f um, %s to cluster %s" [um $worst] [$inst getName] [lindex $nearest 1]]
    }
}
verdict spare_reach [expr {[llength $centres] && [llength $registers] && ![llength $beyond]}] \
    "[llength $registers] registers ($flops flip-flops, $latches latches), [llength $beyond] beyond $spare_reach_um um of a cluster\
    centre; worst $worst_text [first $beyond]"

set worst_summary [expr {$worst < 0 ? "no register measured" : [format "worst register %.1f um from a cluster centre" [um $worst]]}]
puts "check_spares summary [llength $clusters] clusters, [llength $logic_cells] logic spares and [llength $tie_cells] tie cells,\
    $worst_summary (reach $spare_reach_um um)"
if {$failures} { error "check_spares: $failures checks failed" }
puts "check_spares: all checks passed"
