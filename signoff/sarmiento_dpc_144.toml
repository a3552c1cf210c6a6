# ---------------------------------------------------------------------------
# sarmiento_dpc_144.toml  Sign-off configuration of the 144 MHz grade
# ---------------------------------------------------------------------------

include = "signoff/sarmiento_dpc_144.limits.toml"
design  = "build/sarmiento_dpc_144/design.json"

# The grade's copy of the RTL (the block's function with the speed changes) and its layout
[files]
synth = "build/sarmiento_dpc_144/synth.v"
odb   = "build/sarmiento_dpc_144/final.odb"
gds   = "build/sarmiento_dpc_144/final.gds"

# ---------------------------------------------------------------------------
# Drop-in for the 120 MHz macro
# ---------------------------------------------------------------------------

# The 120 MHz grade's final database as make signoff builds it. The grade is a layout of its
# own, so only the boundary is held: ports, pin shapes and order, and the outline.
[frozen]
start  = "build/sarmiento_dpc/final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces the 120 MHz macro in a chip floorplanned for it, so its boundary must be the 120 MHz grade's"

# The platform's copy of this Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which no
# register meets, so the kit's own views are named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[mode]]
name = "func"
sdc  = ["constraints/sarmiento_dpc_144_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarmiento_dpc_144_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan, lockups and the reset
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, which connects scan_in and drives scan_out"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to another"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n asserts at once and is released through the two-stage synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes the raw rst_n to every flop, and the tester holds it still while it shifts and captures"

# ---------------------------------------------------------------------------
# Power and drop
# ---------------------------------------------------------------------------

# Full-load window of the workload run. The chip's TopMetal2 straps are assumed horizontal,
# VDD and VSS alternating 100 um apart, so each net is fed every 200 um on each of its
# TopMetal1 straps. The points are printed by flow/power_sources.tcl.
[power]
workload = "+test=workload +cases=build/sarmiento_dpc_144/tree/tests/cases"
from_ns  = "full_load_start_ns"
to_ns    = "full_load_end_ns"
sources.VDD = [
    ["TopMetal1", 80.08, 50.00], ["TopMetal1", 80.08, 250.00], ["TopMetal1", 80.08, 450.00], ["TopMetal1", 80.08, 650.00],
    ["TopMetal1", 80.08, 850.00], ["TopMetal1", 80.08, 1050.00], ["TopMetal1", 80.08, 1250.00], ["TopMetal1", 80.08, 1450.00],
    ["TopMetal1", 180.08, 50.00], ["TopMetal1", 180.08, 250.00], ["TopMetal1", 180.08, 450.00], ["TopMetal1", 180.08, 650.00],
    ["TopMetal1", 180.08, 850.00], ["TopMetal1", 180.08, 1050.00], ["TopMetal1", 180.08, 1250.00], ["TopMetal1", 180.08, 1450.00],
    ["TopMetal1", 280.08, 50.00], ["TopMetal1", 280.08, 250.00], ["TopMetal1", 280.08, 450.00], ["TopMetal1", 280.08, 650.00],
    ["TopMetal1", 280.08, 850.00], ["TopMetal1", 280.08, 1050.00], ["TopMetal1", 280.08, 1250.00], ["TopMetal1", 280.08, 1450.00],
    ["TopMetal1", 380.08, 50.00], ["TopMetal1", 380.08, 250.00], ["TopMetal1", 380.08, 450.00], ["TopMetal1", 380.08, 650.00],
    ["TopMetal1", 380.08, 850.00], ["TopMetal1", 380.08, 1050.00], ["TopMetal1", 380.08, 1250.00], ["TopMetal1", 380.08, 1450.00],
    ["TopMetal1", 480.08, 50.00], ["TopMetal1", 480.08, 250.00], ["TopMetal1", 480.08, 450.00], ["TopMetal1", 480.08, 650.00],
    ["TopMetal1", 480.08, 850.00], ["TopMetal1", 480.08, 1050.00], ["TopMetal1", 480.08, 1250.00], ["TopMetal1", 480.08, 1450.00],
    ["TopMetal1", 580.08, 50.00], ["TopMetal1", 580.08, 250.00], ["TopMetal1", 580.08, 450.00], ["TopMetal1", 580.08, 650.00],
    ["TopMetal1", 580.08, 850.00], ["TopMetal1", 580.08, 1050.00], ["TopMetal1", 580.08, 1250.00], ["TopMetal1", 580.08, 1450.00],
    ["TopMetal1", 680.08, 50.00], ["TopMetal1", 680.08, 250.00], ["TopMetal1", 680.08, 450.00], ["TopMetal1", 680.08, 650.00],
    ["TopMetal1", 680.08, 850.00], ["TopMetal1", 680.08, 1050.00], ["TopMetal1", 680.08, 1250.00], ["TopMetal1", 680.08, 1450.00],
    ["TopMetal1", 780.08, 50.00], ["TopMetal1", 780.08, 250.00], ["TopMetal1", 780.08, 450.00], ["TopMetal1", 780.08, 650.00],
    ["TopMetal1", 780.08, 850.00], ["TopMetal1", 780.08, 1050.00], ["TopMetal1", 780.08, 1250.00], ["TopMetal1", 780.08, 1450.00],
    ["TopMetal1", 813.14, 1450.00], ["TopMetal1", 813.14, 450.00], ["TopMetal1", 813.14, 650.00], ["TopMetal1", 880.08, 50.00],
    ["TopMetal1", 880.08, 250.00], ["TopMetal1", 880.08, 450.00], ["TopMetal1", 880.08, 650.00], ["TopMetal1", 880.08, 850.00],
    ["TopMetal1", 880.08, 1050.00], ["TopMetal1", 880.08, 1250.00], ["TopMetal1", 880.08, 1450.00], ["TopMetal1", 980.08, 50.00],
    ["TopMetal1", 980.08, 250.00], ["TopMetal1", 980.08, 450.00], ["TopMetal1", 980.08, 650.00], ["TopMetal1", 980.08, 850.00],
    ["TopMetal1", 980.08, 1050.00], ["TopMetal1", 980.08, 1250.00], ["TopMetal1", 980.08, 1450.00], ["TopMetal1", 1080.08, 50.00],
    ["TopMetal1", 1080.08, 250.00], ["TopMetal1", 1080.08, 450.00], ["TopMetal1", 1080.08, 650.00], ["TopMetal1", 1080.08, 850.00],
    ["TopMetal1", 1080.08, 1050.00], ["TopMetal1", 1080.08, 1250.00], ["TopMetal1", 1080.08, 1450.00], ["TopMetal1", 1180.08, 50.00],
    ["TopMetal1", 1180.08, 250.00], ["TopMetal1", 1180.08, 450.00], ["TopMetal1", 1180.08, 650.00], ["TopMetal1", 1180.08, 850.00],
    ["TopMetal1", 1180.08, 1050.00], ["TopMetal1", 1180.08, 1250.00], ["TopMetal1", 1180.08, 1450.00], ["TopMetal1", 1280.08, 50.00],
    ["TopMetal1", 1280.08, 250.00], ["TopMetal1", 1280.08, 450.00], ["TopMetal1", 1280.08, 650.00], ["TopMetal1", 1280.08, 850.00],
    ["TopMetal1", 1280.08, 1050.00], ["TopMetal1", 1280.08, 1250.00], ["TopMetal1", 1280.08, 1450.00], ["TopMetal1", 1380.08, 50.00],
    ["TopMetal1", 1380.08, 250.00], ["TopMetal1", 1380.08, 450.00], ["TopMetal1", 1380.08, 650.00], ["TopMetal1", 1380.08, 850.00],
    ["TopMetal1", 1380.08, 1050.00], ["TopMetal1", 1380.08, 1250.00], ["TopMetal1", 1380.08, 1450.00], ["TopMetal1", 1480.08, 50.00],
    ["TopMetal1", 1480.08, 250.00], ["TopMetal1", 1480.08, 450.00], ["TopMetal1", 1480.08, 650.00], ["TopMetal1", 1480.08, 850.00],
    ["TopMetal1", 1480.08, 1050.00], ["TopMetal1", 1480.08, 1250.00], ["TopMetal1", 1480.08, 1450.00], ["TopMetal1", 1580.08, 50.00],
    ["TopMetal1", 1580.08, 250.00], ["TopMetal1", 1580.08, 450.00], ["TopMetal1", 1580.08, 650.00], ["TopMetal1", 1580.08, 850.00],
    ["TopMetal1", 1580.08, 1050.00], ["TopMetal1", 1580.08, 1250.00], ["TopMetal1", 1580.08, 1450.00], ["TopMetal1", 1680.08, 50.00],
    ["TopMetal1", 1680.08, 250.00], ["TopMetal1", 1680.08, 450.00], ["TopMetal1", 1680.08, 650.00], ["TopMetal1", 1680.08, 850.00],
    ["TopMetal1", 1680.08, 1050.00], ["TopMetal1", 1680.08, 1250.00], ["TopMetal1", 1680.08, 1450.00], ["TopMetal1", 1780.08, 50.00],
    ["TopMetal1", 1780.08, 250.00], ["TopMetal1", 1780.08, 450.00], ["TopMetal1", 1780.08, 650.00], ["TopMetal1", 1780.08, 850.00],
    ["TopMetal1", 1780.08, 1050.00], ["TopMetal1", 1780.08, 1250.00], ["TopMetal1", 1780.08, 1450.00], ["TopMetal1", 1880.08, 50.00],
    ["TopMetal1", 1880.08, 250.00], ["TopMetal1", 1880.08, 450.00], ["TopMetal1", 1880.08, 650.00], ["TopMetal1", 1880.08, 850.00],
    ["TopMetal1", 1880.08, 1050.00], ["TopMetal1", 1880.08, 1250.00], ["TopMetal1", 1880.08, 1450.00], ["TopMetal1", 1980.08, 50.00],
    ["TopMetal1", 1980.08, 250.00], ["TopMetal1", 1980.08, 450.00], ["TopMetal1", 1980.08, 650.00], ["TopMetal1", 1980.08, 850.00],
    ["TopMetal1", 1980.08, 1050.00], ["TopMetal1", 1980.08, 1250.00], ["TopMetal1", 1980.08, 1450.00], ["TopMetal1", 2080.08, 50.00],
    ["TopMetal1", 2080.08, 250.00], ["TopMetal1", 2080.08, 450.00], ["TopMetal1", 2080.08, 650.00], ["TopMetal1", 2080.08, 850.00],
    ["TopMetal1", 2080.08, 1050.00], ["TopMetal1", 2080.08, 1250.00], ["TopMetal1", 2080.08, 1450.00], ["TopMetal1", 2180.08, 50.00],
    ["TopMetal1", 2180.08, 250.00], ["TopMetal1", 2180.08, 450.00], ["TopMetal1", 2180.08, 650.00], ["TopMetal1", 2180.08, 850.00],
    ["TopMetal1", 2180.08, 1050.00], ["TopMetal1", 2180.08, 1250.00], ["TopMetal1", 2180.08, 1450.00],
]
sources.VSS = [
    ["TopMetal1", 30.08, 150.00], ["TopMetal1", 30.08, 350.00], ["TopMetal1", 30.08, 550.00], ["TopMetal1", 30.08, 750.00],
    ["TopMetal1", 30.08, 950.00], ["TopMetal1", 30.08, 1150.00], ["TopMetal1", 30.08, 1350.00], ["TopMetal1", 130.08, 150.00],
    ["TopMetal1", 130.08, 350.00], ["TopMetal1", 130.08, 550.00], ["TopMetal1", 130.08, 750.00], ["TopMetal1", 130.08, 950.00],
    ["TopMetal1", 130.08, 1150.00], ["TopMetal1", 130.08, 1350.00], ["TopMetal1", 230.08, 150.00], ["TopMetal1", 230.08, 350.00],
    ["TopMetal1", 230.08, 550.00], ["TopMetal1", 230.08, 750.00], ["TopMetal1", 230.08, 950.00], ["TopMetal1", 230.08, 1150.00],
    ["TopMetal1", 230.08, 1350.00], ["TopMetal1", 330.08, 150.00], ["TopMetal1", 330.08, 350.00], ["TopMetal1", 330.08, 550.00],
    ["TopMetal1", 330.08, 750.00], ["TopMetal1", 330.08, 950.00], ["TopMetal1", 330.08, 1150.00], ["TopMetal1", 330.08, 1350.00],
    ["TopMetal1", 430.08, 150.00], ["TopMetal1", 430.08, 350.00], ["TopMetal1", 430.08, 550.00], ["TopMetal1", 430.08, 750.00],
    ["TopMetal1", 430.08, 950.00], ["TopMetal1", 430.08, 1150.00], ["TopMetal1", 430.08, 1350.00], ["TopMetal1", 530.08, 150.00],
    ["TopMetal1", 530.08, 350.00], ["TopMetal1", 530.08, 550.00], ["TopMetal1", 530.08, 750.00], ["TopMetal1", 530.08, 950.00],
    ["TopMetal1", 530.08, 1150.00], ["TopMetal1", 530.08, 1350.00], ["TopMetal1", 630.08, 150.00], ["TopMetal1", 630.08, 350.00],
    ["TopMetal1", 630.08, 550.00], ["TopMetal1", 630.08, 750.00], ["TopMetal1", 630.08, 950.00], ["TopMetal1", 630.08, 1150.00],
    ["TopMetal1", 630.08, 1350.00], ["TopMetal1", 730.08, 150.00], ["TopMetal1", 730.08, 350.00], ["TopMetal1", 730.08, 550.00],
    ["TopMetal1", 730.08, 750.00], ["TopMetal1", 730.08, 950.00], ["TopMetal1", 730.08, 1150.00], ["TopMetal1", 730.08, 1350.00],
    ["TopMetal1", 830.08, 150.00], ["TopMetal1", 830.08, 350.00], ["TopMetal1", 830.08, 550.00], ["TopMetal1", 830.08, 750.00],
    ["TopMetal1", 830.08, 950.00], ["TopMetal1", 830.08, 1150.00], ["TopMetal1", 830.08, 1350.00], ["TopMetal1", 930.08, 150.00],
    ["TopMetal1", 930.08, 350.00], ["TopMetal1", 930.08, 550.00], ["TopMetal1", 930.08, 750.00], ["TopMetal1", 930.08, 950.00],
    ["TopMetal1", 930.08, 1150.00], ["TopMetal1", 930.08, 1350.00], ["TopMetal1", 1030.08, 150.00], ["TopMetal1", 1030.08, 350.00],
    ["TopMetal1", 1030.08, 550.00], ["TopMetal1", 1030.08, 750.00], ["TopMetal1", 1030.08, 950.00], ["TopMetal1", 1030.08, 1150.00],
    ["TopMetal1", 1030.08, 1350.00], ["TopMetal1", 1130.08, 150.00], ["TopMetal1", 1130.08, 350.00], ["TopMetal1", 1130.08, 550.00],
    ["TopMetal1", 1130.08, 750.00], ["TopMetal1", 1130.08, 950.00], ["TopMetal1", 1130.08, 1150.00], ["TopMetal1", 1130.08, 1350.00],
    ["TopMetal1", 1230.08, 150.00], ["TopMetal1", 1230.08, 350.00], ["TopMetal1", 1230.08, 550.00], ["TopMetal1", 1230.08, 750.00],
    ["TopMetal1", 1230.08, 950.00], ["TopMetal1", 1230.08, 1150.00], ["TopMetal1", 1230.08, 1350.00], ["TopMetal1", 1330.08, 150.00],
    ["TopMetal1", 1330.08, 350.00], ["TopMetal1", 1330.08, 550.00], ["TopMetal1", 1330.08, 750.00], ["TopMetal1", 1330.08, 950.00],
    ["TopMetal1", 1330.08, 1150.00], ["TopMetal1", 1330.08, 1350.00], ["TopMetal1", 1430.08, 150.00], ["TopMetal1", 1430.08, 350.00],
    ["TopMetal1", 1430.08, 550.00], ["TopMetal1", 1430.08, 750.00], ["TopMetal1", 1430.08, 950.00], ["TopMetal1", 1430.08, 1150.00],
    ["TopMetal1", 1430.08, 1350.00], ["TopMetal1", 1530.08, 150.00], ["TopMetal1", 1530.08, 350.00], ["TopMetal1", 1530.08, 550.00],
    ["TopMetal1", 1530.08, 750.00], ["TopMetal1", 1530.08, 950.00], ["TopMetal1", 1530.08, 1150.00], ["TopMetal1", 1530.08, 1350.00],
    ["TopMetal1", 1630.08, 150.00], ["TopMetal1", 1630.08, 350.00], ["TopMetal1", 1630.08, 550.00], ["TopMetal1", 1630.08, 750.00],
    ["TopMetal1", 1630.08, 950.00], ["TopMetal1", 1630.08, 1150.00], ["TopMetal1", 1630.08, 1350.00], ["TopMetal1", 1730.08, 150.00],
    ["TopMetal1", 1730.08, 350.00], ["TopMetal1", 1730.08, 550.00], ["TopMetal1", 1730.08, 750.00], ["TopMetal1", 1730.08, 950.00],
    ["TopMetal1", 1730.08, 1150.00], ["TopMetal1", 1730.08, 1350.00], ["TopMetal1", 1830.08, 150.00], ["TopMetal1", 1830.08, 350.00],
    ["TopMetal1", 1830.08, 550.00], ["TopMetal1", 1830.08, 750.00], ["TopMetal1", 1830.08, 950.00], ["TopMetal1", 1830.08, 1150.00],
    ["TopMetal1", 1830.08, 1350.00], ["TopMetal1", 1930.08, 150.00], ["TopMetal1", 1930.08, 350.00], ["TopMetal1", 1930.08, 550.00],
    ["TopMetal1", 1930.08, 750.00], ["TopMetal1", 1930.08, 950.00], ["TopMetal1", 1930.08, 1150.00], ["TopMetal1", 1930.08, 1350.00],
    ["TopMetal1", 2030.08, 150.00], ["TopMetal1", 2030.08, 350.00], ["TopMetal1", 2030.08, 550.00], ["TopMetal1", 2030.08, 750.00],
    ["TopMetal1", 2030.08, 950.00], ["TopMetal1", 2030.08, 1150.00], ["TopMetal1", 2030.08, 1350.00], ["TopMetal1", 2130.08, 150.00],
    ["TopMetal1", 2130.08, 350.00], ["TopMetal1", 2130.08, 550.00], ["TopMetal1", 2130.08, 750.00], ["TopMetal1", 2130.08, 950.00],
    ["TopMetal1", 2130.08, 1150.00], ["TopMetal1", 2130.08, 1350.00],
]

# ---------------------------------------------------------------------------
# Faults special to this design
# ---------------------------------------------------------------------------

# A fault's copy of the project leaves out built files of over 1 MB, so the two case stimuli of
# that size that the patched copy's bench reads are named in each fault's needs.

# The bank assertion of dpc_sram must stop the bench of the grade's copy when a read meets a
# write-back. The copy lies under build/, which patch does not enter through the link, so sed plants it.
[[fault]]
name  = "sram_read_write"
build = "sed -i 's/(bank_read\\[0\\]),/(bank_read[0] | bank_write[0]),/' build/sarmiento_dpc_144/tree/rtl/dpc_coef_store.v"
needs = ["build/sarmiento_dpc_144/tree/tests/cases/defects.stim", "build/sarmiento_dpc_144/tree/tests/cases/backpressure.stim"]
fails = "bench"

# A settling count that lines with statistics clear do not restart, put into the grade's copy,
# must fail the bench.
[[fault]]
name  = "settling_count_kept"
build = "patch -s -p1 -d build/sarmiento_dpc_144/tree < tests/faults/settling_count_kept.patch"
needs = ["build/sarmiento_dpc_144/tree/tests/cases/defects.stim", "build/sarmiento_dpc_144/tree/tests/cases/backpressure.stim"]
fails = "bench"

# A reply word in the skid register counted as a held line word truncates a line one sample early,
# which the bench does not reach; the lockstep comparison with the 120 MHz grade must fail.
[[fault]]
name    = "skid_reply_counted"
build   = "sed -i 's/skid_valid & ~skid_user\\[2\\]}/skid_valid}/' build/sarmiento_dpc_144/tree/rtl/dpc_egress.v"
needs   = ["build/sarmiento_dpc_144/tree/tests/cases/defects.stim", "build/sarmiento_dpc_144/tree/tests/cases/backpressure.stim"]
command = "make grade-lockstep"
says    = "CHECK lockstep FAIL"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "dpc_repair"
text   = ["default: ;"]
reason = "store_write_buffer resets to 0 and wraps from 2 to 0, so no input reaches the default of its case"
