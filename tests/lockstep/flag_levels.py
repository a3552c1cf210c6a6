#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flag_levels.py  Lockstep stimulus with odd flag factors
# ---------------------------------------------------------------------------
"""Write a stimulus whose FLAG_ON and FLAG_OFF have low bits set, for the lockstep comparison.

Usage: tests/lockstep/flag_levels.py TREE OUT_STIM

The bench's cases keep FLAG_OFF at 0x40 and FLAG_ON at multiples of 16 wherever flags are judged, so
the low four bits of a flag factor reach no output there. This stimulus sets them, turns the
statistics on and runs open-belt lines past SETTLE, so that every module row's levels are formed.
It has no expected outputs: the lockstep run compares the grade with Release 1.3 edge by edge.
"""

import os
import sys

tree, out = sys.argv[1:3]
sys.path.insert(0, os.path.join(tree, "model"))

import gen_cases as cases  # noqa: E402
import dpc_model as dpc    # noqa: E402

stim = cases.Stimulus()
defects = {77: "dead", 650: "noisy", 1290: "stuck", 340: "rough", 1640: "rough"}
detector = cases.Detector(303, defects, row_noise=[1.0 + 0.5 * (row % 3) for row in range(32)])
noise = cases.Random(7)
release = stim.reset(4)

at = release + dpc.ACCEPT_DELAY + 8
for name, value in [("FLAG_ON", 0x008B), ("FLAG_OFF", 0x0047), ("FLAG_FLOOR", 0x0013), ("SETTLE", 1),
                    ("SHIFTS", 0x0222), ("CONTROL", 0x0007)]:
    stim.packet(cases.register_write(name, value), at=at)
    at = stim.now + 40

start = stim.now + 200
for index in range(6):
    stim.line(dpc.OPEN, detector.open_line(noise), at=start + index * cases.PERIOD)
stim.idle(4400)

cases.write_hex(out, stim.encode(), 6)
