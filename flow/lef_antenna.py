#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# lef_antenna.py  Antenna values for the pins of the block's abstract LEF
# ---------------------------------------------------------------------------
"""Add antenna values to each signal pin of an abstract LEF.

Usage: flow/lef_antenna.py TECH_LEF CELL_LEF FINAL_DEF ABSTRACT_LEF OUT_LEF

OpenROAD writes the abstract without antenna values, so a chip's router and antenna repair see
no gate behind an input pin and no diffusion behind an output. For each pin this adds, from the
block's final DEF and the cells' LEF:
  ANTENNAPARTIALMETALAREA  metal area of the pin's net inside the block, per routing layer
  ANTENNADIFFAREA          diffusion of the output pins and diodes on the net
  ANTENNAGATEAREA          gate area of the input pins on the net (model OXIDE1)
A pin whose net the DEF lacks, a cell pin the LEF does not describe, or a routing layer without a
width stops the script with an error.
"""

import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def layer_widths(tech_lef):
    """Default width in um of each routing layer of the technology LEF."""
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if line.startswith("LAYER ") and len(words) == 2:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";":
            widths.setdefault(layer, float(words[1]))
    return widths


def cell_antennas(cell_lef):
    """Gate and diffusion area in um2 of each cell pin: {(cell, pin): (gate, diff)}."""
    areas = {}
    cell = pin = None
    for line in open(cell_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
        elif words[0] == "PIN" and cell:
            pin = words[1]
            areas.setdefault((cell, pin), [0.0, 0.0])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "ANTENNAGATEAREA":
            areas[(cell, pin)][0] += float(words[1])
        elif pin and words[0] == "ANTENNADIFFAREA":
            areas[(cell, pin)][1] += float(words[1])
    return {key: tuple(value) for key, value in areas.items()}


def def_nets(final_def, pins):
    """Instances' masters, and for each block pin its net's cell pins and routed segments."""
    masters = {}
    nets = {}
    units = 1000.0
    section = None
    statement = []
    for line in open(final_def):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS" and statement[0] == "-":
            masters[statement[1]] = statement[2]
        elif section == "NETS" and statement[0] == "-":
            text = " ".join(statement)
            pin = re.search(r"\( PIN (\S+) \)", text)
            if pin and pin.group(1) in pins:
                nets[pin.group(1)] = text
        statement = []
    return masters, nets, units


def net_areas(text, masters, antennas, widths, units):
    """Metal area per layer, diffusion and gate area of one DEF net statement."""
    head = text.split(" + ")[0]
    gate = diff = 0.0
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
        if inst == "PIN":
            continue
        key = (masters[inst], pin)
        if key not in antennas:
            raise SystemExit(f"lef_antenna: {masters[inst]}/{pin} is not in the cells' LEF")
        gate += antennas[key][0]
        diff += antennas[key][1]

    metal = defaultdict(float)
    routed = re.search(r"\+ ROUTED (.*?)(?: \+ |;)", text)
    for segment in re.split(r" NEW ", routed.group(1)) if routed else []:
        words = segment.split()
        layer = words[0]
        points = POINT.findall(segment)
        if len(points) < 2:
            continue
        if layer not in widths:
            raise SystemExit(f"lef_antenna: no width for routing layer {layer}")
        x, y = float(points[0][0]), float(points[0][1])
        for px, py in points[1:]:
            nx = x if px == "*" else float(px)
            ny = y if py == "*" else float(py)
            metal[layer] += (abs(nx - x) + abs(ny - y)) / units * widths[layer]
            x, y = nx, ny
    return metal, diff, gate


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    tech_lef, cell_lef, final_def, abstract, out = sys.argv[1:]
    widths = layer_widths(tech_lef)
    antennas = cell_antennas(cell_lef)

    lines = open(abstract).read().splitlines()
    pins = {}
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pins[words[1]] = index
    masters, nets, units = def_nets(final_def, set(pins))

    result = []
    current = None
    annotated = 0
    for line in lines:
        words = line.split()
        result.append(line)
        if len(words) == 2 and words[0] == "PIN":
            current = words[1]
        elif current and words[:2] == ["USE", "SIGNAL"]:
            if current not in nets:
                raise SystemExit(f"lef_antenna: pin {current} has no net in {final_def}")
            metal, diff, gate = net_areas(nets[current], masters, antennas, widths, units)
            indent = line[: len(line) - len(line.lstrip())]
            for layer in sorted(metal):
                result.append(f"{indent}ANTENNAPARTIALMETALAREA {metal[layer]:.4f} LAYER {layer} ;")
            if diff > 0:
                result.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0:
                result.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                result.append(f"{indent}ANTENNAGATEAREA {gate:.4f} ;")
            annotated += 1
            current = None
    signal_pins = sum(1 for line in lines if line.split()[:2] == ["USE", "SIGNAL"])
    if annotated != signal_pins:
        raise SystemExit(f"lef_antenna: {annotated} of {signal_pins} signal pins annotated")
    with open(out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"lef_antenna: {annotated} pins annotated in {out}")


if __name__ == "__main__":
    main()
