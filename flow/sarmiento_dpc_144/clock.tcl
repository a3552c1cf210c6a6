# ---------------------------------------------------------------------------
# clock.tcl  sarmiento_dpc_144 clock root and coarse gates
# ---------------------------------------------------------------------------

# Coarse gates in one row at the root, as in the released block
source flow/sarmiento_dpc/clock.tcl
