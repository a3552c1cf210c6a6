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
# Spare cells
# ---------------------------------------------------------------------------

# Revision B (specification, section 11.2): one cluster per grid cell of at most the reach, each
# with its own tie cells, every input tied and every output open
set spare_reach_um   720
set spare_mix {
    sg13g2_sdfrbpq_1     2
    sg13g2_and2_1        4
    sg13g2_nand2_1       4
    sg13g2_nor2_1        4
    sg13g2_inv_1         4
    sg13g2_or2_1         2
    sg13g2_mux2_1        2
    sg13g2_xor2_1        2
    sg13g2_a21oi_1       1
    sg13g2_o21ai_1       1
    sg13g2_buf_2         2
    sg13g2_dlygate4sd3_1 1
}
set spare_tie_cell   sg13g2_tielo
set spare_tie_fanout 8

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# SRAM clocks aim at 0.90 ns of lead, inside the grade's window of 0.6 to 1.0 ns at slow
set sram_clock_offset_ns 0.90

# Revision B (specification, sections 11.5 and 11.6): the tree pads registers beside clock gates
# as the ECO's sizing step did, and the coarse gates' enable registers get earlier clocks
set clock_gate_net_early_ns 0.3
set gate_enable_margin_ns   1.0

# Branch corrections of the grade's own tree (cts.log's balanced means against
# final_clock_slow.rpt, less the same over all registers). Run r16's third build, balanced with
# Release 1.3's corrections, came out 0.259 ns apart, u_gate_upd early and u_gate_b late; its
# measurement (a -0.058, b +0.010, upd -0.002, free +0.017) served r16 to r22. Built with it, the
# RTL with reply turns (r22) came out with u_gate_a 0.081 ns behind the mean and u_gate_upd 0.029 ns
# ahead at slow, and the residual path from u_correct.product (u_gate_a) to u_stats.residual
# (u_gate_upd) missed setup. These are r22's measurement (balanced means 2.772, 2.750, 2.662 and
# 2.696 ns against 2.837, 2.744, 2.726 and 2.743 ns).
set clock_branch_correction_ns {u_gate_a 0.023 u_gate_b -0.048 u_gate_upd 0.022 free 0.005}

# The third build reached 0.80 to 0.88 ns of SRAM lead on its estimate with taps up to 300 um
# away, short of the 0.90 ns aimed at for two macros; further taps give the tree more choice
set sram_tap_um          450

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Revision B (specification, section 11.3): Activ for a global density of 35.2%, first from every
# fill_4 and then from fill_8s taken evenly; the gains are the kit cells' Activ inside their outlines
set decap_activ_um2 74830
set decap_swaps {
    sg13g2_fill_4 {sg13g2_decap_4}               1.048
    sg13g2_fill_8 {sg13g2_decap_8 sg13g2_fill_1} 1.459
}

# The fifth build's tree left six stream port registers 0.85 ns ahead of the mean at slow, against
# sign-off's 0.5 ns
set eco_port_skew_ns     0.3

# Revision B's third build left u_line_buf1's clock 1.009 ns ahead of its registers at slow on the
# sign-off extraction, over the window's 1.0 ns, where the tree stage's estimate had given 0.93 ns
set eco_sram_offset_ns   0.97
