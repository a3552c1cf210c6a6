# ---------------------------------------------------------------------------
# sarmiento_dpc_144_func.sdc  Functional mode constraints, 144 MHz
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set period 6.944
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Test pins are held low in functional use. test_mode low keeps rst_n behind its synchronizer,
# and scan_en low selects D on every scan flop and leaves each clock gate to its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Variation and port electrical
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# ---------------------------------------------------------------------------
# Interfaces, from the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input stream, west edge
set stream_in [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 2.75 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in

# Output stream, east edge
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 3.5 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out
set_input_delay  {*}$outside -max 3.5 [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_axis_tready]

# Scan pins, south edge. They carry no data in functional use and have no port budget in this
# mode, so the chain heads are only bounded to one period. Each scan_out pin is an AND of its
# chain's last flop with test_mode, so it is held low here and carries no path.
set_max_delay $period -from [get_ports {scan_in[*]}]

# Reset, south edge. rst_n is asynchronous to clk. It asserts at once and its release is
# resampled by the two-stage synchronizer, so its paths are bounded to one period and carry
# no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
