# ---------------------------------------------------------------------------
# check_mode.tcl  One mode's SDC against a stage database
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl

read_kit
read_db $::env(FLOW_DB)
read_constraints $::env(FLOW_SDC)

if {![check_constrained]} { error "check_mode: $::env(FLOW_SDC) leaves timing unconstrained" }
puts "check_mode: $::env(FLOW_SDC) applies cleanly and constrains every endpoint"
