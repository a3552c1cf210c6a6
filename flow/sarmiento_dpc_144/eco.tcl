# ---------------------------------------------------------------------------
# eco.tcl  sarmiento_dpc_144 repair of the routed database
# ---------------------------------------------------------------------------

# Repair of the routed database with the grade's settings and constraints
source flow/sarmiento_dpc/eco.tcl
