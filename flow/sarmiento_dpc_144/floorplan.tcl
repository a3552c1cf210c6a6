# ---------------------------------------------------------------------------
# floorplan.tcl  sarmiento_dpc_144 macro rows, keep-outs, pins and grid
# ---------------------------------------------------------------------------

# The grade is a drop-in for the 120 MHz macro, so its macro rows, keep-outs, pins and grid are
# the released block's, found by the same queries
source flow/sarmiento_dpc/floorplan.tcl
