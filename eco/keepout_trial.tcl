# ---------------------------------------------------------------------------
# keepout_trial.tcl  The 144 MHz grade's fill keep-out rule on a copy of a final database (runs at
# commit 29798f0, eco/keepout.mk)
# ---------------------------------------------------------------------------
#
# Takes fill away from the thinnest setup paths of a final database by flow/fill_keepout.tcl, with the
# rule's three settings read from the 144 MHz grade's setup (specification, section 11.4), and writes
# the result as a new database. The paths are timed on the given slow SPEF with the block's own
# constraints. Nothing but fill is changed. The copy is a trial for the fill probe, not a release: no
# GDS, sign-off run or density figure is made of it.
#
# FLOW_BLOCK the block's flow folder; KEEPOUT_DB the database; KEEPOUT_SPEF its slow SPEF;
# KEEPOUT_OUT the folder of the new final.odb.

foreach name {FLOW_BLOCK KEEPOUT_DB KEEPOUT_SPEF KEEPOUT_OUT} {
    if {![info exists ::env($name)]} { error "keepout_trial: $name is not set" }
}
foreach file [list $::env(KEEPOUT_DB) $::env(KEEPOUT_SPEF)] {
    if {![file exists $file]} { error "keepout_trial: no $file" }
}
source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

set handle [open flow/sarmiento_dpc_144/setup.tcl]
set text [read $handle]
close $handle
foreach name {fill_keepout_slack_ns fill_keepout_layers fill_keepout_um} {
    if {![regexp -line "^set $name +(.+)$" $text -> value]} { error "keepout_trial: $name is not in the grade's setup" }
    set rule($name) [lindex $value 0]
}
if {$rule(fill_keepout_slack_ns) <= 0} { error "keepout_trial: the grade's rule is off" }

read_kit
read_db $::env(KEEPOUT_DB)
source flow/fill_keepout.tcl
set nets [thin_path_nets $::env(KEEPOUT_SPEF) $rule(fill_keepout_slack_ns)]
set removed [clear_fill_near $nets $rule(fill_keepout_layers) $rule(fill_keepout_um)]
puts "keepout_trial: $removed fill shapes removed within $rule(fill_keepout_um) um of the wires of\
    [llength $nets] nets, on $rule(fill_keepout_layers) and their neighbouring levels"
file mkdir $::env(KEEPOUT_OUT)
write_db $::env(KEEPOUT_OUT)/final.odb
