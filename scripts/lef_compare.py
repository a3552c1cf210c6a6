#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_compare.py  Drop-in comparison of two abstract LEFs
# ---------------------------------------------------------------------------
"""Compare the grade's abstract LEF with the released one.

Usage: scripts/lef_compare.py RELEASED_LEF GRADE_LEF

The macro name, class, size, origin and foreign reference, and each pin's name, direction, use,
layers, shapes and positions must be equal. Everything else that differs (antenna figures,
obstructions) is listed for the integration notes. Prints CHECK lef_compare PASS or FAIL last.
"""

import re
import sys
from pathlib import Path

NAME = "lef_compare"


def result(verdict, text):
    print(f"CHECK {NAME} {verdict} {text}")
    sys.exit(0 if verdict == "PASS" else 1)


def read_lef(path):
    """The one macro of a LEF as a dict: header statements, pins and obstruction lines."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)$", text, re.M)
    if len(macros) != 1:
        result("FAIL", f"cannot run: {path} has {len(macros)} macros, not one")
    name = macros[0]
    body = text[text.index(f"MACRO {name}"):text.index(f"END {name}")]
    macro = {"name": name, "header": {}, "pins": {}, "obs": []}
    pin = None
    port = None
    layer = None
    in_obs = False
    for raw in body.splitlines()[1:]:
        line = raw.strip().rstrip(";").strip()
        if not line:
            continue
        words = line.split()
        if in_obs:
            if words[0] == "END":
                in_obs = False
            else:
                macro["obs"].append(line)
        elif pin is None:
            if words[0] == "PIN":
                pin = {"statements": [], "antenna": [], "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
            else:
                macro["header"][words[0]] = " ".join(words[1:])
        elif port is not None:
            if words[0] == "END":
                port = None
            elif words[0] == "LAYER":
                layer = words[1]
            else:
                pin["shapes"].append((layer, " ".join(f"{float(w):.3f}" if re.match(r"^-?[\d.]+$", w) else w
                                                      for w in words)))
        elif words[0] == "PORT":
            port = True
        elif words[0] == "END":
            pin = None
        elif words[0].startswith("ANTENNA"):
            pin["antenna"].append(line)
        else:
            pin["statements"].append(line)
    return macro


def main():
    if len(sys.argv) != 3:
        result("FAIL", "cannot run: usage lef_compare.py RELEASED_LEF GRADE_LEF")
    for path in sys.argv[1:]:
        if not Path(path).is_file():
            result("FAIL", f"cannot run: {path} is missing")
    released, grade = read_lef(sys.argv[1]), read_lef(sys.argv[2])

    # Boundary: must be equal
    faults = []
    if released["name"] != grade["name"]:
        faults.append(f"macro {grade['name']} for {released['name']}")
    for key in sorted(set(released["header"]) | set(grade["header"])):
        if released["header"].get(key) != grade["header"].get(key):
            faults.append(f"{key} {grade['header'].get(key)} for {released['header'].get(key)}")
    if set(released["pins"]) != set(grade["pins"]):
        faults.append(f"pins only in the release: {sorted(set(released['pins']) - set(grade['pins']))}, "
                      f"only in the grade: {sorted(set(grade['pins']) - set(released['pins']))}")
    shapes = 0
    for name in sorted(set(released["pins"]) & set(grade["pins"])):
        before, after = released["pins"][name], grade["pins"][name]
        if before["statements"] != after["statements"]:
            faults.append(f"pin {name}: {after['statements']} for {before['statements']}")
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            faults.append(f"pin {name}: shapes {after['shapes']} for {before['shapes']}")
        shapes += len(after["shapes"])

    # Everything else: listed
    antenna = [name for name in sorted(set(released["pins"]) & set(grade["pins"]))
               if released["pins"][name]["antenna"] != grade["pins"][name]["antenna"]]
    print(f"lef_compare: macro {grade['name']}, size {grade['header'].get('SIZE')}, "
          f"{len(grade['pins'])} pins, {shapes} pin shapes")
    print(f"lef_compare: antenna figures differ on {len(antenna)} of {len(grade['pins'])} pins"
          + (f", for example {antenna[0]}" if antenna else ""))
    for name in antenna[:5]:
        print(f"  {name}: release {released['pins'][name]['antenna']}")
        print(f"  {name}: grade   {grade['pins'][name]['antenna']}")
    obstruction = "equal" if released["obs"] == grade["obs"] else \
        f"differ ({len(released['obs'])} lines in the release, {len(grade['obs'])} in the grade)"
    print(f"lef_compare: obstructions {obstruction}")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        result("FAIL", f"{len(faults)} boundary differences")
    result("PASS", f"outline, {len(grade['pins'])} pin names, layers, shapes and positions equal")


if __name__ == "__main__":
    main()
