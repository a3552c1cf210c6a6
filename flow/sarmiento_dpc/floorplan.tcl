# ---------------------------------------------------------------------------
# floorplan.tcl  sarmiento_dpc macro rows, keep-outs, pins and grid
# ---------------------------------------------------------------------------

set block       [ord::get_db_block]
set sram_master [[ord::get_db] findMaster $sram]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------

# Row bottoms, from the core's south edge
set row_y [dict create \
    south 0.0 \
    lower [expr {$sram_height + $band_b_height}] \
    upper [expr {2 * $sram_height + $band_b_height + $row_gap}] \
    north [expr {floor(($core_height - $sram_height) / $row_height) * $row_height}]]
set slot_x [dict create \
    west 0.0 \
    east [expr {ceil(($sram_width + $slot_channel) / $site_width) * $site_width}]]

# R0 puts a macro's pins south and MX puts them north, so that every row faces its band
set macro_slots {
    u_coef_bank0  north  west  R0
    u_coef_bank1  north  east  R0
    u_coef_bank2  upper  west  MX
    u_coef_bank3  upper  east  MX
    u_line_buf0   lower  west  R0
    u_line_buf1   lower  east  R0
    u_line_buf2   south  west  MX
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} { lappend srams $inst }
}
if {[llength $srams] != [llength $macro_slots] / 4} {
    error "floorplan: [llength $srams] instances of $sram, [expr {[llength $macro_slots] / 4}] slots"
}

foreach {unit row slot orientation} $macro_slots {
    set found {}
    foreach inst $srams {
        if {[string match "*$unit*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $sram match *$unit*"
    }
    set inst [lindex $found 0]
    set x [expr {$core_x0 + [dict get $slot_x $slot]}]
    set y [expr {$core_y0 + [dict get $row_y $row]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Rows under the macros and their halos are removed, which also leaves the back-to-back gap empty
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc blockage {x0 y0 x1 y1 soft} {
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    if {$soft} { $box setSoft }
}

set macros_x1 [expr {$core_x0 + [dict get $slot_x east] + $sram_width}]
set gap_y0 [expr {$core_y0 + [dict get $row_y lower] + $sram_height}]
blockage $core_x0 $gap_y0 $macros_x1 [expr {$gap_y0 + $row_gap}] 0

# The channels between paired macros stay free for routing, although repair buffers may land there
set channel_x0 [expr {$core_x0 + $sram_width}]
set channel_x1 [expr {$core_x0 + [dict get $slot_x east]}]
foreach row {north upper lower} {
    set y0 [expr {$core_y0 + [dict get $row_y $row]}]
    blockage $channel_x0 $y0 $channel_x1 [expr {$y0 + $sram_height}] 1
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set band_a_y0 [expr {$core_y0 + [dict get $row_y upper] + $sram_height}]
set band_a_y1 [expr {$core_y0 + [dict get $row_y north]}]
set band_b_y0 [expr {$core_y0 + $sram_height}]
set band_b_y1 [expr {$core_y0 + [dict get $row_y lower]}]
set free_x0   [expr {$core_x0 + [dict get $slot_x east]}]
set free_x1   [expr {$free_x0 + $sram_width}]

set input_pins  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set output_pins [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid m_axis_tready}]
set south_pins  [get_ports {clk rst_n test_mode scan_en scan_in[*] scan_out[*]}]

set_io_pin_constraint -group -order -region left:$band_a_y0-$band_a_y1 -pin_names $input_pins
set_io_pin_constraint -group -order -region right:$band_b_y0-$band_b_y1 -pin_names $output_pins
set_io_pin_constraint -group -order -region bottom:$free_x0-$free_x1 -pin_names $south_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $stripe_width -pitch $stripe_pitch \
    -offset [expr {$stripe_pitch / 4}] -spacing [expr {$stripe_pitch / 2 - $stripe_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

foreach net {VDD VSS} { check_power_grid -net $net }
