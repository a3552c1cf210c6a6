# ---------------------------------------------------------------------------
# spare_list.tcl  Spare-cell table of a database for ECOs
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl

set database $::env(SPARE_DB)
set list_file $::env(SPARE_LIST)
set setup $::env(FLOW_BLOCK)/setup.tcl

read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set spares [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set placed [expr {[info exists spare_reach_um] && $spare_reach_um > 0}]
if {$placed && ![llength $spares]} {
    error "spare_list: $setup sets spare_reach_um $spare_reach_um, and $database holds no spare cells"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

# Positions are the lower-left corner of each cell, as DEF gives them. A pin on no net is open.
set header "# spare cells of $database, written by scripts/spare_list.tcl"
if {[llength $spares]} {
    append header "; columns: instance, cell, x_um, y_um, orientation, cluster, pin=net"
} else {
    append header "; none, since $setup places no spares"
}
set lines [list $header]
foreach name $spares {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set cluster [expr {[regexp {^spare_(c[0-9]+)_} $name -> number] ? $number : "-"}]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    }
    lappend lines [format "%-20s %-22s %10.3f %10.3f  %-4s %-6s %s" $name [[$inst getMaster] getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [$inst getOrient] $cluster [join [lsort $pins] " "]]
}

set handle [open $list_file.new w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $list_file.new $list_file
puts "spare_list: [llength $spares] spare cells of $database in $list_file"
