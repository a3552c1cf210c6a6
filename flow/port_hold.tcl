# ---------------------------------------------------------------------------
# port_hold.tcl  Input-port hold at the fast corner, one mode a session
# ---------------------------------------------------------------------------

# The SDC gives each input its budget from a register at the mean clock arrival. With both
# corners in one session that register is picked for both at once, so the flow's other stages
# read input hold at fast up to 0.1 ns better than sign-off does, one corner at a time (r04:
# s_axis_tuser[0] missed by 7 ps and scan_in[0] in mode shift by 28 ps). This stage loads the
# fast corner alone and the mode's SDC, as sign-off does, and gives every input whose hold slack
# is under port_hold_margin_ns a delay cell in place of its input buffer, the least that meets
# the margin, and further delay cells behind it, up to port_hold_stages in all, where one is not
# enough. Nothing else is changed.

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

dict for {name libs} $corner_libs { if {$name ne "fast"} { dict unset corner_libs $name } }
read_kit
read_db $::env(FLOW_PORT_HOLD_IN)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use
estimate_parasitics -placement

# The SDC picks each input's reference register, the one nearest the mean clock arrival, when it is
# read. Read before the parasitics, it picked that register from arrivals without wires, and the
# port slacks of this stage moved by up to 0.12 ns against sign-off, which reads its SPEF first
# (r05, func: rp_data[2] here, u_egress.entries[835] in sign-off). So it is read again.
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

# Worst hold slack in ns of the paths from a port, or "" where it starts none
proc port_hold_slack {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay min -sort_by_slack -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [expr {[[lindex $paths 0] slack] * 1e9}]
}

set swapped 0
set added 0
set tag "port_hold_[lindex [split [file rootname [file tail $::env(FLOW_SDC)]] _] end]"
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $port in $port_hold_skip} continue
    set slack [port_hold_slack $port]
    if {$slack eq "" || $slack >= $port_hold_margin_ns} continue

    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "port_hold: $port misses hold by [format %.3f $slack] ns and has no input buffer of its own"
    }
    set before [[$buffer getMaster] getName]
    set stage $buffer
    set cells {}
    for {set count 1} {1} {incr count} {
        foreach cell $port_hold_cells {
            replace_cell [$stage getName] $cell
            estimate_parasitics -placement
            set after [port_hold_slack $port]
            if {$after >= $port_hold_margin_ns} break
        }
        lappend cells $cell
        if {$after >= $port_hold_margin_ns || $count == $port_hold_stages} break

        # One more delay cell behind the last, which takes over its loads
        set next [odb::dbInst_create $block [$db findMaster [lindex $port_hold_cells 0]] "${tag}_delay_$added"]
        $next setLocation [[$stage getBBox] xMin] [[$stage getBBox] yMin]
        $next setPlacementStatus PLACED
        set net [odb::dbNet_create $block "${tag}_$added"]
        set output [[$stage findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $net
        }
        [$next findITerm A] connect $output
        [$next findITerm X] connect $net
        set stage $next
        incr added
    }
    puts [format "port_hold: %s hold %.3f ns, %s %s to %s, now %.3f ns" $port $slack [$buffer getName] \
        $before [join $cells " and "] $after]
    if {$after < $port_hold_margin_ns} { puts "port_hold: $port stays under the margin with $port_hold_stages delay cells" }
    incr swapped
}
puts "port_hold: $swapped input buffers replaced with delay cells and $added delay cells added in [file tail $::env(FLOW_SDC)]"

detailed_placement
check_placement -verbose
global_connect
write_db $::env(FLOW_PORT_HOLD_OUT)
