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

# Chains take the flops coarse clock branch by coarse branch and branch by branch, nearest first,
# and each branch's flops along a Hilbert curve over the die. A lockup latch sits wherever the
# clock net changes along a chain, and chains end at such a change where the balance allows.
set scan_chains     8
set scan_balance    0.10
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_stitched   1
set scan_buffer     sg13g2_buf_1
set scan_out_gate   sg13g2_and2_1
set lockup_cell     sg13g2_dllrq_1
set tie_high_cell   sg13g2_tiehi

# Spare-cell clusters (flow/spares.tcl) within spare_reach_um of every register; 0 places none
set spare_reach_um  0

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

# Each group of a clock net's loads (clock_trunk_um across) that lies further than clock_trunk_um
# from the net's driver gets a repeater for each clock_trunk_um of its distance
set clock_trunk_buffer   sg13g2_buf_8
set clock_trunk_um       300

# Branch balance (flow/cts.tcl), after the late fine gates have moved (below). Inside each branch,
# every subtree whose latest register is at least clock_subtree_min_ns ahead of the branch's
# clock_subtree_quantile arrival gets pad buffers in front of its driver, clock_subtree_rounds
# times; then each branch whose mean arrival (with its correction) is more than
# clock_balance_slack_ns behind the latest branch's mean gets pad buffers at its root, up to
# clock_root_rounds times. A pad buffer driving one clock input adds about clock_pad_step_ns at slow
# (measured: the step is corrected by the next round), at most clock_pad_limit in one place.
set clock_pad_buffer       sg13g2_buf_2
set clock_pad_step_ns      0.10
set clock_root_step_ns     0.10
set clock_pad_limit        8
set clock_subtree_quantile 0.75
set clock_subtree_min_ns   0.10
set clock_subtree_rounds   2
set clock_root_rounds      4
set clock_balance_slack_ns 0.06

# Before the pads, a fine gate whose earliest register lies clock_pull_min_ns or more behind the
# branch's clock_subtree_quantile arrival takes its clock from an earlier buffer of its branch
# within sram_tap_um, clock_pull_rounds times, by no more than its enable's setup slack less
# clock_pull_setup_ns.
set clock_pull_min_ns      0.15
set clock_pull_setup_ns    0.30
set clock_pull_rounds      2

# Registers beside a clock gate on one net that lead the mean by more than clock_gate_net_early_ns
# get pad buffers, and registers that launch a coarse gate's enable with less than
# gate_enable_margin_ns of setup take an earlier tap of their branch; 0 turns either off
set clock_gate_net_early_ns 0
set gate_enable_margin_ns   0

# Sign-off minus placement-estimated mean arrival of each branch at slow, less the same over all
# registers, measured on the last routed build and added to each branch's estimated mean when the
# roots are balanced. r06's first build, balanced on the estimate alone to 0.095 ns, came out with
# u_gate_upd 0.28 ns behind the mean at sign-off; its corrections (a -0.071, b -0.045, upd +0.219,
# free -0.056) brought the second build to 0.081 ns at sign-off. The RTL changes after freeze moved
# the branches: r08 and r10, built with that build's corrections (a -0.072, b -0.036, upd +0.171,
# free -0.035), came out 0.228 ns apart at sign-off, with u_gate_b late. A trial with r08's
# measurement (a -0.141, b +0.053, upd +0.157, free -0.050) on the same tree came out 0.062 ns apart.
# Grouped trunk repeaters (clock_tools.tcl) change the tree, and a trial of them with those
# corrections came out 0.205 ns apart; these are that trial's measurement (cts.log's balanced means
# against final_clock_slow.rpt). u_gate_a's and u_gate_upd's corrections held within 0.02 ns over
# the builds of this RTL, u_gate_b's and the free branch's moved by up to 0.13 ns with the tree. The
# RTL with reply turns moved them again: built with those corrections, u_gate_upd came out 0.147 ns
# ahead of the mean at slow, and the residual path from u_correct.product (free) to u_stats.residual
# (u_gate_upd) missed setup by 0.018 ns after the ECO. These are that build's measurement (balanced
# means 2.736, 2.688, 2.470 and 2.590 ns against 2.795, 2.685, 2.519 and 2.674 ns).
set clock_branch_correction_ns {u_gate_a 0.005 u_gate_b -0.057 u_gate_upd -0.005 free 0.030}

# SRAM clocks run ahead of their pin registers, so that the SRAM input hold is met at slow
set sram_clock_buffer    sg13g2_buf_4
set sram_clock_offset_ns 0.70
set sram_buffer_ns       0.12
set sram_tap_um          300
# Taps are tried up to sram_tap_rounds times until the offset is within sram_clock_tolerance_ns;
# the nearest is kept and trimmed with the buffer sizes and pad buffers of about sram_pad_ns
set sram_tap_rounds      4
set sram_clock_tolerance_ns 0.02
set sram_clock_sizes     {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_pad_ns          0.10

# Inputs whose hold slack at fast, one corner and mode a session, is under port_hold_margin_ns
# get the first of port_hold_cells that meets it in place of their input buffer, and more delay
# cells behind it up to port_hold_stages in all. The clock is no data input.
#
# Hold margins, from r05 (sarmiento-dpc specification, section 7.3): the hold slack of every endpoint at
# fast was read with each stage's parasitic estimate and with the sign-off extraction, on the same
# netlist, and each margin is a high percentile of (estimate - sign-off), the amount by which the
# stage's estimate was optimistic:
# - hold_margin, tree stage on placement parasitics: 99th percentile over 14,891 register
#   endpoints, +0.121 ns (median +0.005; 99.9th +0.151); r06's second and final builds +0.114
#   and +0.107 ns
# - port_hold_margin_ns, fast corner alone on placement parasitics: 95th percentile over the 35
#   input-port endpoints of both modes, +0.195 ns (median +0.067; largest +0.224, scan_in[4]);
#   r06's second build +0.208 ns over 34 (largest +0.263), so 0.21; its final build +0.133 ns
# - route_hold_margin, global-route parasitics: 99th percentile over 14,891 register endpoints,
#   +0.144 ns (median +0.011; 99.9th +0.287); r06 +0.146 and +0.135 ns (99.9th +0.184 and
#   +0.166). Most of r05's tail was the free branch's clock, which global route put 0.42 ns late
#   at fast against extraction, the gated branches 0.02 to 0.18 ns (the unbuffered clk wire to a
#   root buffer that the tree builder had moved; flow/cts.tcl)
set port_hold_margin_ns  0.21
set port_hold_stages     3
set port_hold_cells      {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set port_hold_skip       {clk}

set setup_margin         0.05

# Setup repair can string buffers in series on one net: up to 26 on a path of the 144 MHz grade's
# first build, and 40 on u_stats.residual[5] in the first build of the RTL with the released-line
# and reply-turn changes at 120 MHz (-1.285 ns at global route). Chains of buffer_chain_limit or
# more are removed and setup is repaired again without buffering; 0 keeps them.
set buffer_chain_limit   4
set hold_margin          0.12

# Global route repairs setup with more margin: the slow corner's maximum RC costs long paths
# about 0.3 ns against the flow's nominal RC. Hold, see above.
set route_setup_margin   0.15
set route_hold_margin    0.15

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

# Activ that decap cells add in place of fill (flow/fill_cells.tcl); 0 places none
set decap_activ_um2   0

# Metal fill is kept 2 um away from the wires of every setup path under 0.35 ns at slow, on Metal2
# to TopMetal1 and on the levels next to each wire's (flow/fill_keepout.tcl; specification, section
# 11.4). The drawn fill floats; grounded and without keep-outs, it took up to 0.27 ns from the setup
# paths at slow (run r23), so a path with more than 0.35 ns keeps its fill. A slack of 0 keeps all of
# the fill.
set fill_keepout_slack_ns 0.35
set fill_keepout_layers   {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fill_keepout_um       2.0

# The ECO repairs a routed database that misses setup, hold, slew, capacitance, antennas or the
# clock fanout limit, and passes one that misses nothing on unchanged. Its routing round works since
# the session stopped extracting before routing (runs/r06_eco.rst). A slew or capacitance miss sizes
# the pin's driver up: in r07 repair_design buffered 36 long nets for one pin and cost 0.49 ns of
# setup, and in r09 sizing one driver up closed the same miss (runs/r09_eco_slew.rst).
set eco_repair        1

# Options of the ECO's setup repair. Buffer removal (UnbufferMove) stopped the 144 MHz grade's first
# routed repair with a segmentation fault. Rebuffering builds a net's tree from its global route,
# which a routed database holds only as guides, and stopped both grades' first repairs of the RTL with
# reply turns with RSZ-0074 where a guide reaches too few pins (net11220 at 120 MHz, _04183_ at 144
# MHz), also after a fresh global route and with Steiner estimates set. The repair therefore sizes,
# swaps pins and clones only, and the sizing step follows it.
set eco_setup_options {-skip_buffer_removal -skip_buffering}

# Stream port registers whose clock leads the registers' mean by more than this at slow are padded
# in the ECO's sizing step; 0 leaves them
set eco_port_skew_ns     0

# The sizing step delays an SRAM clock that leads its registers by more than eco_sram_offset_ns at
# slow; 0 leaves them
set eco_sram_offset_ns   0

# Clock pins (registers, clock gates, lockup latches and SRAMs) whose slew at slow exceeds
# eco_clock_slew_ns have their net's driver sized up in the ECO's repair; 0 leaves them to the tree.
# Sign-off's limit is 150 ps at typical. The 144 MHz grade's first tree of the RTL with the residual
# change left two leaf nets that also reach a trunk repeater about 410 um away (0.32 pF), and the
# registers near the driver read 177 ps at typical. The slowest clock pins of that build read 1.47
# to 1.69 times their typical slew at slow, so 0.19 ns at slow stands for 112 to 129 ps at typical.
set eco_clock_slew_ns  0.19

# Rounds of size_up_worst_paths in the ECO's sizing step, a session of its own after the repair on
# the repaired database's extraction; 0 leaves the step out. The repair left one path at -0.034 ns
# through NAND gates of the smallest drive in the 144 MHz grade's fifth build, and two endpoints of
# u_stats.residual at -0.012 ns in the 120 MHz grade's first build of the RTL with reply turns.
set eco_size_up_rounds 30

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
