# ---------------------------------------------------------------------------
# setup.tcl  sarmiento_dpc flow settings by stage
# ---------------------------------------------------------------------------

set design          sarmiento_dpc
set threads         8
set sdc_func        constraints/sarmiento_dpc_func.sdc
set sdc_shift       constraints/sarmiento_dpc_shift.sdc

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set abc_period_ps   8333
set abc_driver      sg13g2_buf_4
set abc_load_ff     6.0
set gate_cell       sg13g2_slgcp_1
set gate_min_flops  8
set flop_cell       sg13g2_dfrbpq_1
set scan_flop_cell  sg13g2_sdfrbpq_1
set scan_enable     scan_en

# dfflibmap and ABC get one flop and no latch, gate or delay cell. The ICG comes from clockgate.
set synth_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set utilization     0.52
set aspect          1.5
set die_margin_x    10.08
set die_margin_y    11.34
set site            CoreSite
set row_height      3.78
set site_width      0.48
set slot_channel    40.0
set row_gap         9.00
set macro_halo      5.0
set pin_layer_h     Metal3
set pin_layer_v     Metal2

# Cells of band B and of the east column; everything else sits in band A
set band_b_units    {u_line_store u_repair}
set east_units      {u_egress}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# VDD and VSS straps alternate 50 um apart, so every 100 um of the block has one of each. The
# chip's TopMetal2 runs horizontally and crosses all of them wherever its straps are placed.
set rail_width      0.44
set strap_layer     TopMetal1
set strap_width     6.0
set strap_pitch     100.0
set strap_offset    20.0
set stripe_width    2.0
set stripe_pitch    18.9

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place_density   0.60
set gate_row        1
set dont_use        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1}
set signal_layers   Metal2-Metal5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains follow a Hilbert curve over the die. Flops of one clock net stay together and are split
# only where the curve leaves them for more than scan_split_um, and a lockup latch sits wherever
# the clock net changes along a chain.
set scan_chains     8
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_stitched   1
set scan_split_um   300.0
set scan_buffer     sg13g2_buf_1
set scan_out_gate   sg13g2_and2_1
set lockup_cell     sg13g2_dllrq_1
set tie_high_cell   sg13g2_tiehi

# The synchronizer's first stage heads chain 0 and feeds only the second stage, in shift too
set sync_stages     {u_reset_sync.first_stage u_reset_sync.second_stage}

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------

# Liberty allows a fanout of 8 on every pin, clock nets included
set max_fanout           8
set cts_buffers          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_cluster_size     $max_fanout
set cts_cluster_diameter 60
set cts_buffer_distance  100
set cts_split_buffer     sg13g2_buf_8

# A gate output with more loads or a longer wire than these gets a buffer
set gate_buffer          sg13g2_buf_8
set gate_max_loads       2
set gate_max_wire_um     40

# Sinks further than far_load_um from their driver get a buffer for each group far_group_um wide
set far_load_buffer      sg13g2_buf_4
set far_load_um          120
set far_group_um         40

# A clock net whose loads all lie further than clock_trunk_um from its driver gets a repeater
# for each clock_trunk_um of its length
set clock_trunk_buffer   sg13g2_buf_8
set clock_trunk_um       300

# At most free_pad_limit buffers at the free branch root, until its mean arrival is within
# free_pad_slack_ns of the gated registers' mean
set free_pad_buffer      sg13g2_buf_4
set free_pad_limit       16
set free_pad_slack_ns    0.10

# SRAM clocks run ahead of their pin registers, so that the SRAM input hold is met at slow
set sram_clock_buffer    sg13g2_buf_4
set sram_clock_offset_ns 0.70
set sram_buffer_ns       0.12
set sram_tap_um          300

# Inputs whose hold slack at fast, one corner and mode a session, is under port_hold_margin_ns
# get the first of port_hold_cells that meets it in place of their input buffer, and more delay
# cells behind it up to port_hold_stages in all. The margin covers what routing and extraction
# move: s_axis_tuser[0] had 0.12 ns of hold slack on placement parasitics in r04's tree database
# and missed by 7 ps in sign-off. The clock is no data input.
set port_hold_margin_ns  0.20
set port_hold_stages     3
set port_hold_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_hold_skip       {clk}

set setup_margin         0.05
set hold_margin          0.05

# Global route repairs with more margin. Extraction moved the input registers' clock about
# 0.5 ns later than the global-route estimate, and the slow corner's maximum RC costs long
# paths about 0.3 ns against the flow's nominal RC.
set route_setup_margin   0.15
set route_hold_margin    0.20

# Slew and capacitance are repaired 20% inside the limits, which sign-off's maximum RC ate into.
# Nets longer than max_wire_um get repeaters: in r04, register outputs whose wires ran about
# 500 um from band A to band B were extracted at up to 0.41 pF and 2.6 ns of slew at slow,
# which the estimates of placement and global route had kept under the margins.
set electrical_margin    20
set max_wire_um          400

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Metal2 and Metal3 carry most of the cells' pin access, so global route leaves them more room
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_iterations  64
set antenna_cell      sg13g2_antennanp
set antenna_margin    30
set antenna_rounds    3
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The ECO repairs a routed database that misses setup, hold, slew, capacitance, antennas or the
# clock fanout limit, and passes one that misses nothing on unchanged (37 s). Its repair round failed
# in r02 (DRT-1010, then DRT-1231, 330,000 markers) because the session had extracted the routed
# database before routing it again, which orders the wires anew. In r06 it repaired a database that
# missed hold at sign-off by 82 ps with 371 delay cells in 10 to 11 minutes, one detailed route of
# about 4 minutes and an antenna round, and the result passed sign-off.
set eco_repair        1

# Sign-off extracts with the flow's rules and scales capacitance for its corners, maximum RC at
# slow and minimum at fast: its SPEFs of r05 are the flow's with C_UNIT 1.12 and 0.88 PF, and
# resistance unscaled. The ECO gives its own extraction the same scale.
set eco_c_scale       {slow 1.12 fast 0.88}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set multiplier_cells {*multiplier*}
set fifo_cells      {u_egress.*}
set crossing_from   {u_correct.*}
set crossing_to     {u_repair.*}
