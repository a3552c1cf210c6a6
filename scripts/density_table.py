#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# density_table.py  Figures and verdicts of the kit's density rules
# ---------------------------------------------------------------------------

import json
import re
import sys
from xml.etree import ElementTree

log_path, kit_path, figures_path, rules_path = sys.argv[1:5]

# Global rules by layer: names, bound keys
GLOBAL = {
    "Activ": (["AFil.g", "AFil.g1"], "AFil_g", "AFil_g1"),
    "GatPoly": (["GFil.g"], "GFil_g", None),
    "Metal1": (["M1.j", "M1.k"], "M1_j", "M1_k"),
    **{f"Metal{n}": ([f"M{n}.j", f"M{n}.k"], "Mn_j", "Mn_k") for n in range(2, 6)},
    "TopMetal1": (["TM1.c", "TM1.d"], "TM1_c", "TM1_d"),
    "TopMetal2": (["TM2.c", "TM2.d"], "TM2_c", "TM2_d"),
    "LBE": (["LBE.i"], None, "LBE_i"),
}
WINDOW = {
    "Activ": (["AFil.g2", "AFil.g3"], "AFil_g2", "AFil_g3"),
    **{f"Metal{n}": ([f"M{n}Fil.h", f"M{n}Fil.k"], "MFil_h", "MFil_k") for n in range(1, 6)},
}
SLIT = {name: f"Slt.i_{short}" for name, short in [
    ("Metal1", "M1"), ("Metal2", "M2"), ("Metal3", "M3"), ("Metal4", "M4"), ("Metal5", "M5"),
    ("TopMetal1", "TM1"), ("TopMetal2", "TM2")]}

# TopMetal2 belongs to the chip, so the block leaves it empty
EXCEPTED = {"TM2.c": "TopMetal2 belongs to the chip", "TM2.d": "TopMetal2 belongs to the chip"}


def cannot_run(reason):
    print(f"FAIL density_probe: cannot run, {reason}")
    sys.exit(1)


def markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        cannot_run(f"unreadable report {path}: {error}")
    declared = {entry.findtext("name") for entry in root.iterfind("categories/category")}
    found = {}
    for item in root.iterfind("items/item"):
        texts = [value.text or "" for value in item.iterfind("values/value")]
        found.setdefault(item.findtext("category").strip("'\""), []).append(texts)
    return declared, found


def text_value(texts, key):
    for text in texts:
        match = re.match(rf"text: '{key}\s*: ([-\d.]+)", text)
        if match:
            return float(match.group(1))
    cannot_run(f"no {key} in a window of the figures report")


def bounds(low_key, high_key):
    low = rules[low_key] if low_key else None
    high = rules[high_key] if high_key else None
    if low is not None and high is not None:
        return f"{100 * low:.2f} to {100 * high:.2f}%", low, high
    if low is not None:
        return f"at least {100 * low:.2f}%", low, None
    return f"at most {100 * high:.2f}%", None, high


with open(rules_path) as file:
    rules = json.load(file)["drc_rules"]
with open(log_path) as file:
    log = file.read()
if "density table completed" not in log:
    cannot_run(f"the kit's run did not finish, see {log_path}")
measured = {layer: float(value) for layer, value in re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%", log)}
declared, kit = markers(kit_path)
_, figures = markers(figures_path)

rows = []
failed = []
known = set(EXCEPTED)


def judge(names):
    known.update(names)
    broken = [name for name in names if kit.get(name) and name not in EXCEPTED]
    failed.extend(broken)
    if any(kit.get(name) and name in EXCEPTED for name in names):
        return "excepted, " + EXCEPTED[names[0]]
    return "FAIL " + ", ".join(f"{name} ({len(kit[name])})" for name in broken) if broken else "pass"


for layer, (names, low_key, high_key) in GLOBAL.items():
    if layer not in measured:
        cannot_run(f"no global density of {layer} in {log_path}")
    bound, _, _ = bounds(low_key, high_key)
    rows.append((", ".join(names), layer, "global", f"{measured[layer]:.2f}%", bound, judge(names)))

for layer, (names, low_key, high_key) in WINDOW.items():
    windows = figures.get(names[0], [])
    if not windows:
        cannot_run(f"no {names[0]} window in {figures_path}")
    ratios = [text_value(texts, "ratio_percent") for texts in windows]
    lowest, highest = min(ratios), max(ratios)
    bound, low, high = bounds(low_key, high_key)
    verdict = judge(names)

    # The figures run and the kit's own run have to agree on every window rule
    if (lowest < 100 * low) != bool(kit.get(names[0])) or (highest > 100 * high) != bool(kit.get(names[1])):
        cannot_run(f"{layer}: the window figures and the kit's markers disagree")
    figure = f"{lowest:.2f} to {highest:.2f}% ({len(ratios)})"
    rows.append((", ".join(names), layer, "800 um", figure, bound, verdict))

for layer, name in SLIT.items():
    if name not in declared:
        cannot_run(f"the kit's run did not declare {name}")
    count = len(kit.get(name, []))
    rows.append((name, layer, "plate", f"{count} plates", f"slits at least {100 * rules['Slt_i']:.2f}%", judge([name])))

for name in sorted(set(kit) - known):
    failed.append(name)
    rows.append((name, "", "", f"{len(kit[name])} markers", "", f"FAIL {name}"))

print(f"{'Rule':<18} {'Layer':<10} {'Scope':<7} {'Measured':<22} {'Kit bound':<20} Verdict")
for row in rows:
    print(f"{row[0]:<18} {row[1]:<10} {row[2]:<7} {row[3]:<22} {row[4]:<20} {row[5]}")
print("Window figures are the lowest and highest of the 800 um windows, with their count.")
if failed:
    print(f"FAIL density_probe: {', '.join(failed)}")
    sys.exit(1)
print("PASS density_probe: every density rule of the block passes")
