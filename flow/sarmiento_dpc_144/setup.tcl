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

# SRAM clocks aim at 0.90 ns of lead, inside the grade's window of 0.6 to 1.0 ns at slow
set sram_clock_offset_ns 0.90

set buffer_chain_limit   4

# Branch corrections of the grade's own tree, measured on run r16's third build (cts.log's
# balanced means against final_clock_slow.rpt), which was balanced with Release 1.3's corrections
# and came out 0.259 ns apart, u_gate_upd early and u_gate_b late
set clock_branch_correction_ns {u_gate_a -0.058 u_gate_b 0.010 u_gate_upd -0.002 free 0.017}

# The third build reached 0.80 to 0.88 ns of SRAM lead on its estimate with taps up to 300 um
# away, short of the 0.90 ns aimed at for two macros; further taps give the tree more choice
set sram_tap_um          450

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The fourth build's ECO stage stopped with a segmentation fault in repair_timing's buffer removal
set eco_setup_options {-skip_buffer_removal}

# The fifth build's repair left one path at -0.034 ns, through NAND gates of the smallest drive
set eco_size_up_rounds 30

# The fifth build's tree left six stream port registers 0.85 ns ahead of the mean at slow, against
# sign-off's 0.5 ns
set eco_port_skew_ns     0.3
