# ---------------------------------------------------------------------------
# sarmiento_dpc_144_shift.sdc  Scan shift mode constraints, 25 MHz
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------

set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift holds scan_en and test_mode high. scan_en selects SCD on every scan flop and forces
# every clock gate open through SCE, and test_mode lets rst_n bypass its synchronizer.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan pins, south edge, 40% of the shift period each way
set_input_delay  {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

# The stream pins carry no test data in shift and have no port budget there. The tester holds
# their inputs and does not strobe their outputs, so their paths are only bounded to one period.
set_max_delay $period -from [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set_max_delay $period -to [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]

# Reset, south edge. rst_n stays asynchronous in test mode, where it reaches every flop without
# the synchronizer, so its paths are bounded to one shift period and carry no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
