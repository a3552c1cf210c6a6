# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, keep-outs and power grid
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/setup.tcl
source flow/kit.tcl
source $::env(FLOW_OUTLINE)

read_kit
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints $sdc_func

# ---------------------------------------------------------------------------
# Outline and tracks
# ---------------------------------------------------------------------------

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $die_margin_x}] [expr {$core_y1 + $die_margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ---------------------------------------------------------------------------
# Block floorplan
# ---------------------------------------------------------------------------

source $::env(FLOW_BLOCK)/floorplan.tcl

# ---------------------------------------------------------------------------
# Netlist clean-up and database
# ---------------------------------------------------------------------------

remove_buffers
write_db $::env(FLOW_OUT)/floorplan.odb
