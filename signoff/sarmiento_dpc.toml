# ---------------------------------------------------------------------------
# sarmiento_dpc.toml  Sign-off configuration of the block
# ---------------------------------------------------------------------------

include = "signoff/sarmiento_dpc.limits.toml"
design  = "design.json"

[files]
synth = "build/sarmiento_dpc/synth.v"
odb   = "build/sarmiento_dpc/final/sarmiento_dpc.odb"
gds   = "build/sarmiento_dpc/final/sarmiento_dpc.gds"

# The platform's copy of this Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which no
# register meets, so the kit's own views are named here.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[mode]]
name = "func"
sdc  = ["constraints/sarmiento_dpc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sarmiento_dpc_shift.sdc"]

# ---------------------------------------------------------------------------
# Faults special to this design
# ---------------------------------------------------------------------------

# The bank assertion of dpc_sram must stop the bench when a read meets a write-back.
[[fault]]
patch = "tests/faults/sram_read_write.patch"
fails = "bench"
