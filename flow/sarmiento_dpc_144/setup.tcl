# ---------------------------------------------------------------------------
# setup.tcl  sarmiento_dpc_144 flow settings, 144 MHz grade
# ---------------------------------------------------------------------------

# The grade keeps the released block's settings and outline, and changes what follows from the
# 6.944 ns period. Only the values below differ from flow/sarmiento_dpc/setup.tcl.
source flow/sarmiento_dpc/setup.tcl

set threads         7
set sdc_func        constraints/sarmiento_dpc_144_func.sdc
set sdc_shift       constraints/sarmiento_dpc_144_shift.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set abc_period_ps   6944

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# SRAM clocks lead their pin registers by the middle of the grade's window, 0.8 to 1.0 ns at slow
set sram_clock_offset_ns 0.90

set buffer_chain_limit   4
