{
  "top": "sarmiento_dpc",
  "files": [
    "rtl/dpc_reset_sync.v",
    "rtl/dpc_clock_gate.v",
    "rtl/dpc_sram.v",
    "rtl/dpc_multiplier.v",
    "rtl/dpc_ingress.v",
    "rtl/dpc_config.v",
    "rtl/dpc_coef_store.v",
    "rtl/dpc_correct.v",
    "rtl/dpc_update.v",
    "rtl/dpc_stats.v",
    "rtl/dpc_line_store.v",
    "rtl/dpc_repair.v",
    "rtl/dpc_egress.v",
    "rtl/sarmiento_dpc.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tb_sarmiento_dpc",
    "files": ["tb/tb_sarmiento_dpc.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=workload", "+test=calibration", "+test=defects", "+test=config", "+test=readback",
                 "+test=framing", "+test=backpressure", "+test=release", "+test=reset_input",
                 "+test=reset_output", "+test=random_1", "+test=random_2"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/dpc_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sarmiento_dpc/setup.tcl",
    "sdc": ["constraints/sarmiento_dpc_func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
