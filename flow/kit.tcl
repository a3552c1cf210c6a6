# ---------------------------------------------------------------------------
# kit.tcl  IHP SG13G2 views, corners and session setup
# ---------------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef    $platform/lef/sg13g2_tech.lef
set cell_lef    $platform/lef/sg13g2_stdcell.lef
set sram        RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_lef    $platform/lef/$sram.lef
set sram_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# The SRAM's Liberty comes from the kit, because the platform's copy gives A_DOUT a max_capacitance
# of 6.4e-14 pF, which the resizer cannot meet. The kit's copy gives 0.064 pF.
# The SRAM ships no fast view at -40 C. Its -55 C view is paired with the cells' -40 C view,
# which makes the SRAM a little faster than at the cells' temperature, so hold at its pins is
# checked with that small optimism.
set corner_libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]]

# ---------------------------------------------------------------------------
# OpenROAD sessions
# ---------------------------------------------------------------------------

proc read_kit {} {
    global tech_lef cell_lef sram_lef corner_libs
    set_thread_count $::threads
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
}

# Constraints and wire parasitics of a linked design. A warning while the SDC is read means a name
# that matches nothing or a command that did not apply, so it stops the run.
proc read_constraints {sdc} {
    global platform
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} reason]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed || [regexp {WARNING|ERROR} $messages]} { error "read_constraints: $sdc does not apply cleanly $reason" }
    source $platform/setRC.tcl
}

# check_setup in full, where a port or endpoint that only set_max_delay bounds counts as constrained.
# A spare flop's clock pin is tied low until an ECO uses the flop, so it is no finding.
proc bounded {name} {
    set object [get_ports -quiet $name]
    if {$object eq ""} { set object [get_pins -quiet $name] }
    if {$object eq ""} { return 0 }
    set ends [find_timing_paths -from $object -path_delay max]
    if {![llength $ends]} { set ends [find_timing_paths -to $object -path_delay max] }
    foreach end $ends {
        if {![$end is_path_delay]} { return 0 }
    }
    return [llength $ends]
}

# Buffers named PREFIX* that repair_timing strung in series, chains of at least LIMIT, are removed
# and their nets joined again. Returns how many were removed.
proc remove_buffer_chains {prefix limit} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }] 0]
        set driver [lindex [lmap term [$input getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
        if {$driver ne "" && [string match $prefix* [$driver getName]]} continue

        set chain [list [$inst getName]]
        set current $inst
        while {1} {
            set output [lindex [lmap term [$current getITerms] { expr {[$term isOutputSignal] ? [$term getNet] : [continue]} }] 0]
            set next ""
            foreach term [$output getITerms] {
                if {[$term isInputSignal] && [string match $prefix* [[$term getInst] getName]]} { set next [$term getInst] }
            }
            if {$next eq ""} break
            lappend chain [$next getName]
            set current $next
        }
        if {[llength $chain] >= $limit} { lappend names {*}$chain }
    }

    # remove_buffers with no instance would strip every buffer, the clock tree too
    if {[llength $names]} { remove_buffers {*}$names }
    return [llength $names]
}

proc check_constrained {} {
    set clean 1
    foreach finding [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set loose [lmap name [lrange $finding 1 end] { expr {[string match spare_* $name] || [bounded $name] ? [continue] : $name} }]
        if {![llength $loose]} continue
        set clean 0
        puts "[lindex $finding 0]"
        foreach name [lrange $loose 0 19] { puts "  $name" }
    }
    return $clean
}
