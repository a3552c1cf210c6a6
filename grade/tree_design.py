#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tree_design.py  Design description of the 144 MHz grade's copy
# ---------------------------------------------------------------------------

import json
import sys

tree, out = sys.argv[1:3]
with open(tree + "/design.json") as handle:
    design = json.load(handle)

# Paths count from the project's root, so the copy's files get its folder in front
design["files"] = [tree + "/" + path for path in design["files"]]
bench = design["bench"]
bench["files"] = [tree + "/" + path for path in bench["files"]]
bench["data"] = [tree + "/" + path for path in bench["data"]]
bench["plusargs"] = [run + " +cases=" + tree + "/tests/cases" for run in bench["plusargs"]]
design["model"] = tree + "/" + design["model"]

# The grade's clock and flow
design["clocks"] = [{"port": "clk", "period_ns": 6.944, "target_ns": 6.944}]
design["flow"] = {"config": "flow/sarmiento_dpc_144/setup.tcl", "sdc": ["constraints/sarmiento_dpc_144_func.sdc"]}

with open(out, "w") as handle:
    json.dump(design, handle, indent=1)
    handle.write("\n")
