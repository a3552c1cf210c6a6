# ---------------------------------------------------------------------------
# spare_reach.tcl  Wire length a spare can drive in one stage
# ---------------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period      6.944
set uncertainty 0.25
set skew        0.59
set share       [expr {($period - $uncertainty - $skew) / 2}]
set flop        sg13g2_sdfrbpq_1
set step        10
set longest     3000

# Spare types that drive logic: input pins and output pin
set spare_types {
    sg13g2_nand2_1  {A B}       Y
    sg13g2_nor2_1   {A B}       Y
    sg13g2_and2_1   {A B}       X
    sg13g2_mux2_1   {A0 A1 S}   X
    sg13g2_xor2_1   {A B}       X
    sg13g2_a21oi_1  {A1 A2 B1}  Y
    sg13g2_inv_1    {A}         Y
    sg13g2_buf_2    {A}         X
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# One chain for each input pin: launch register, spare, capture register. The reference pair gives
# the launching register's clock-to-output without the long wire.
set chains {}
set netlist "module reach (input clk);\n"
append netlist "  wire ref_q;\n"
append netlist "  $flop launch_ref (.CLK(clk), .Q(ref_q));\n"
append netlist "  $flop capture_ref (.CLK(clk), .D(ref_q));\n"
foreach {type inputs output} $spare_types {
    foreach input $inputs {
        set k [llength $chains]
        lappend chains [list $k $type $input $output]
        append netlist "  wire out_$k, back_$k;\n"
        append netlist "  $flop launch_$k (.CLK(clk), .Q(out_$k));\n"
        append netlist "  $type spare_$k (.${input}(out_$k), .${output}(back_$k));\n"
        append netlist "  $flop capture_$k (.CLK(clk), .D(back_$k));\n"
    }
}
append netlist "endmodule\n"

set channel [file tempfile netlist_file spare_reach.v]
puts $channel $netlist
close $channel

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $netlist_file
link_design reach
file delete $netlist_file

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $uncertainty [get_clocks clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

proc place {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}
proc pin_xy {inst_name pin} {
    lassign [[[[ord::get_db_block] findInst $inst_name] findITerm $pin] getAvgXY] ok x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Capture register abutted east of the launching one, one chain every 20 um
set flop_width [ord::dbu_to_microns [[[ord::get_db] findMaster $flop] getWidth]]
place launch_ref 0 0
place capture_ref $flop_width 0
foreach chain $chains {
    set y [expr {20.0 * ([lindex $chain 0] + 1)}]
    place launch_[lindex $chain 0] 0 $y
    place capture_[lindex $chain 0] $flop_width $y
}

# Spare placed east so that the shorter of its two wires is exactly length um
proc place_spare {chain length} {
    lassign $chain k type input output
    set y [expr {20.0 * ($k + 1)}]
    set x [expr {$length + 40.0}]
    place spare_$k $x $y
    set wire_in  [distance [pin_xy launch_$k Q] [pin_xy spare_$k $input]]
    set wire_out [distance [pin_xy spare_$k $output] [pin_xy capture_$k D]]
    place spare_$k [expr {$x + $length - min($wire_in, $wire_out)}] $y
}

# ---------------------------------------------------------------------------
# Reach of each spare type
# ---------------------------------------------------------------------------

proc arrival {pin} {
    set pin [get_pins $pin]
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# The spare's part is the stage from the launching clock to the capture's setup, less the
# launching register's own clock-to-output. The wire's load on that register counts as the spare's.
proc spare_part {k} {
    global period uncertainty
    set end [lindex [find_timing_paths -to [get_pins capture_$k/D]] 0]
    if {$end eq ""} { error "spare_reach: no path to capture_$k/D" }
    set setup [expr {$period - $uncertainty - [$end data_required_time] * 1e9}]
    expr {[$end data_arrival_time] * 1e9 + $setup - [arrival launch_ref/Q]}
}

proc worst_slew {k input output} {
    set slew 0.0
    foreach pin [list launch_$k/Q spare_$k/$input spare_$k/$output capture_$k/D] {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    return $slew
}

proc fits {k} {
    expr {[spare_part $k] <= $::share && [sta::max_slew_violation_count] == 0
          && [sta::max_capacitance_violation_count] == 0}
}

foreach chain $chains { place_spare $chain $step }
estimate_parasitics -placement
set clock_to_output [arrival launch_ref/Q]
foreach chain $chains {
    if {![fits [lindex $chain 0]]} { error "spare_reach: [lindex $chain 1] misses at $step um" }
}

set reach [dict create]
foreach chain $chains {
    lassign $chain k type input output
    set length $step
    while {$length < $longest} {
        place_spare $chain [expr {$length + $step}]
        estimate_parasitics -placement
        if {![fits $k]} break
        incr length $step
    }
    if {$length >= $longest} { error "spare_reach: $type $input still fits at $longest um" }

    place_spare $chain $length
    estimate_parasitics -placement
    set gate [expr {[arrival spare_$k/$output] - [arrival spare_$k/$input]}]
    set row [list $length $input $gate [spare_part $k] [worst_slew $k $input $output]]
    if {![dict exists $reach $type] || $length < [lindex [dict get $reach $type] 0]} {
        dict set reach $type $row
    }
    place_spare $chain $step
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts [format "share %.3f ns: (%.3f - %.2f setup uncertainty - %.2f skew) / 2, 5%% late derate" \
    $share $period $uncertainty $skew]
puts [format "launching register clock-to-output without the wire %.3f ns" $clock_to_output]
puts [format "%-16s %-5s %6s %9s %9s %9s" type pin L_um gate_ns part_ns slew_ns]
set shortest ""
foreach {type inputs output} $spare_types {
    lassign [dict get $reach $type] length input gate part slew
    puts [format "%-16s %-5s %6d %9.3f %9.3f %9.3f" $type $input $length $gate $part $slew]
    if {$shortest eq "" || $length < $shortest} { set shortest $length }
}
puts "spare_reach: $shortest um"
