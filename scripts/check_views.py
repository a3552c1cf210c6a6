#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_views.py  The project's own hand-off check of the views
# ---------------------------------------------------------------------------
"""Check the hand-off views as the chip's owner reads them.

Usage: scripts/check_views.py VIEWS_DIR OUTLINE_TCL SETUP_TCL

Each item prints 'CHECK views ITEM PASS|FAIL detail'; the last line is 'CHECK views PASS' or
'CHECK views FAIL ...', and the exit code is 0 only for a pass. An item that can't run (a missing
or unreadable file, no KLayout) fails.

  files     the folder holds the views that make views writes, and nothing else
  pins      pin names, directions and bus widths agree among the LEF, every Liberty view, the
            netlist's top module and the GDS labels (the GDS has names only; supplies are compared
            between the LEF and the GDS)
  outline   the LEF's SIZE, the GDS top cell's extent and its prBoundary equal the frozen die: the
            core of OUTLINE_TCL with the margins of SETUP_TCL around it, origin at 0 0
  topmetal2 no shape on TopMetal2 or TopVia2 in the GDS (any purpose, whole hierarchy) or the LEF
  edges     every signal pin lies on the edge that the specification gives it (s_axis_* west,
            m_axis_* east, clk, rst_n, test_mode and scan_* south): in the LEF each of its
            rectangles, in the GDS the pin shape under its label, touches that edge
  corners   each Liberty view is of its corner (library name, voltage, temperature) and each SPEF
            carries its corner's capacitance scale, the sign-off command's
  sdc       the SDC views read no other file and name no part of the sign-off installation
  spares    the spare-cell table has its header line and one well-formed row per spare cell
"""

import os
import re
import sys
from pathlib import Path

BLOCK = "sarmiento_dpc"
CORNERS = {"slow": (1.08, 125.0, "1.12"), "fast": (1.32, -40.0, "0.88")}
MODES = ("func", "shift")
EDGES = [(re.compile(r"^s_axis_"), "west"), (re.compile(r"^m_axis_"), "east"),
         (re.compile(r"^(clk|rst_n|test_mode|scan_.*)$"), "south")]
SUPPLIES = {"VDD", "VSS"}
TOLERANCE = 0.0005  # um, half a database unit


def liberty_views():
    names = [f"{BLOCK}_{corner}.lib" for corner in CORNERS]
    names += [f"{BLOCK}_{mode}_{corner}.lib" for mode in MODES if mode != "func" for corner in CORNERS]
    return names


def expected_files():
    return sorted([f"{BLOCK}.lef", "final.gds", "final.v", f"{BLOCK}_sram_current.txt", f"{BLOCK}_spares.txt"]
                  + liberty_views()
                  + [f"{BLOCK}_{corner}.spef" for corner in CORNERS] + [f"{BLOCK}_{mode}.sdc" for mode in MODES])


class Failed(Exception):
    pass


def bits(name):
    """('s_axis_tdata', 3) for s_axis_tdata[3], ('clk', None) for clk."""
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def widths(pins):
    """{base: sorted bit indices or None} of a set of bit names."""
    found = {}
    for name in pins:
        base, index = bits(name)
        if index is None:
            found[base] = None
        else:
            found.setdefault(base, []).append(index)
    return {base: sorted(value) if value is not None else None for base, value in found.items()}


def tcl_numbers(path, names):
    text = Path(path).read_text()
    values = {}
    for name in names:
        match = re.search(rf"^\s*set\s+{name}\s+([-\d.eE+]+)\s*(?:;.*)?$", text, re.M)
        if not match:
            raise Failed(f"{path} does not set {name}")
        values[name] = float(match.group(1))
    return values


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------

def read_lef(path):
    """Size, origin, {pin: (direction, use, [(layer, x1, y1, x2, y2)])}, obstruction layers, all layers named."""
    pins, size, origin, layers_named = {}, None, None, set()
    pin = layer = None
    in_obs = False
    obstructions = set()
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "FOREIGN" and len(words) >= 4:
            origin = origin or (float(words[2]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and pin and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1].lower()
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            layers_named.add(layer)
            if in_obs:
                obstructions.add(layer)
        elif words[0] == "ANTENNAPARTIALMETALAREA" and "LAYER" in words:
            layers_named.add(words[words.index("LAYER") + 1])
        elif pin and words[0] == "RECT":
            pins[pin][2].append((layer, *(float(value) for value in words[1:5])))
    if size is None:
        raise Failed(f"{path} has no SIZE")
    return size, origin or (0.0, 0.0), pins, obstructions, layers_named


def read_liberty(path):
    """Library name, nominal voltage and temperature, {pin: direction}, {bus: (from, to)}, supply pins."""
    text = Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    if not library or not voltage or not temperature:
        raise Failed(f"{path} has no library name, nom_voltage or nom_temperature")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if cells != [BLOCK]:
        raise Failed(f"{path} has cells {cells}, not {BLOCK} alone")
    types = {}
    for name, body in re.findall(r"type\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{([^}]*)\}", text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        width = re.search(r"bit_width\s*:\s*(\d+)", body)
        if not start or not end or not width or abs(int(start.group(1)) - int(end.group(1))) + 1 != int(width.group(1)):
            raise Failed(f"{path}: bus type {name} has no consistent bit_from, bit_to and bit_width")
        types[name] = (int(start.group(1)), int(end.group(1)))
    # The model writes each pin's and bus's direction (and a bus's type) first in its group
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text))
    if len(pins) != len(re.findall(r"\bpin\s*\(", text)):
        raise Failed(f"{path}: a pin group has no direction first")
    buses = {}
    for name, bus_type in re.findall(r"\bbus\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?", text):
        if bus_type not in types:
            raise Failed(f"{path}: bus {name} has the unknown type {bus_type}")
        buses[name] = types[bus_type]
    if len(buses) != len(re.findall(r"\bbus\s*\(", text)):
        raise Failed(f"{path}: a bus group has no bus_type first")
    supplies = re.findall(r"\bpg_pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    return library.group(1), float(voltage.group(1)), float(temperature.group(1)), pins, buses, supplies


def read_netlist(path):
    """{port bit: direction} of the top module of the netlist."""
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if BLOCK not in modules:
        raise Failed(f"{path} has no module {BLOCK}")
    body = text[text.index(f"module {BLOCK}"):]
    body = body[:body.index("endmodule")]
    header = body[:body.index(";")]
    listed = [word.strip() for word in header[header.index("(") + 1:header.rindex(")")].split(",")]
    ports = {}
    for direction, start, end, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                   body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if start:
                for index in range(min(int(start), int(end)), max(int(start), int(end)) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    declared = {bits(name)[0] for name in ports}
    if sorted(declared) != sorted(listed):
        raise Failed(f"{path}: the port list and the declarations of {BLOCK} differ")
    return ports


def kit_layers():
    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        raise Failed(f"{properties} is missing")
    found = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>",
                                   Path(properties).read_text()):
        layer, datatype = (int(number) for number in source.split("/"))
        found[(layer, datatype)] = name
    return found


def read_gds(path, layers):
    """Top cell name, extent, prBoundary boxes, {label: [(layer name, x, y)]}, pin shapes, TopMetal2 shapes."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Failed(f"KLayout's Python module can't be imported ({error})")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failed(f"{path} has {len(tops)} top cells")
    top = tops[0]
    unit = layout.dbu
    labels, pin_shapes, boundaries, topmetal2 = {}, {}, [], {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        if name.startswith(("TopMetal2.", "TopVia2.")):
            count = 0
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                shapes.next()
            if count:
                topmetal2[name] = count
        for shape in top.shapes(index).each():
            if shape.is_text() and name.endswith((".text", ".label")):
                labels.setdefault(shape.text.string, []).append((name.split(".")[0], shape.text.x * unit,
                                                                  shape.text.y * unit))
            elif name.endswith(".pin") and not shape.is_text():
                box = shape.bbox()
                pin_shapes.setdefault(name.split(".")[0], []).append(
                    (box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
            elif name == "prBoundary.boundary" and not shape.is_text():
                box = shape.bbox()
                boundaries.append((box.left * unit, box.bottom * unit, box.right * unit, box.top * unit))
    extent = top.dbbox()
    return top.name, (extent.left, extent.bottom, extent.right, extent.top), boundaries, labels, pin_shapes, topmetal2


# ---------------------------------------------------------------------------
# Items
# ---------------------------------------------------------------------------

def near(a, b):
    return abs(a - b) <= TOLERANCE


def edge_of(pin):
    for pattern, edge in EDGES:
        if pattern.match(bits(pin)[0]):
            return edge
    return None


def touches(box, edge, width, height):
    x1, y1, x2, y2 = box
    inside = x1 >= -TOLERANCE and y1 >= -TOLERANCE and x2 <= width + TOLERANCE and y2 <= height + TOLERANCE
    return inside and {"west": near(x1, 0), "east": near(x2, width), "south": near(y1, 0),
                       "north": near(y2, height)}[edge]


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        print("CHECK views FAIL cannot run: usage check_views.py VIEWS_DIR OUTLINE_TCL SETUP_TCL")
        return 1
    views, outline_tcl, setup_tcl = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
    results = []

    def item(name, function):
        try:
            detail = function()
            results.append((name, True, detail))
        except Failed as failure:
            results.append((name, False, str(failure)))
        except Exception as error:  # a check that can't run fails
            results.append((name, False, f"cannot run: {type(error).__name__}: {error}"))
        passed, detail = results[-1][1:]
        print(f"CHECK views {name} {'PASS' if passed else 'FAIL'} {detail}")

    state = {}

    def files():
        if not views.is_dir():
            raise Failed(f"{views} is missing")
        present = sorted(path.name for path in views.iterdir())
        missing = sorted(set(expected_files()) - set(present))
        extra = sorted(set(present) - set(expected_files()))
        if missing or extra:
            raise Failed(f"missing {missing or 'none'}, unexpected {extra or 'none'}")
        return f"{len(present)} views"

    def load():
        state["lef"] = read_lef(views / f"{BLOCK}.lef")
        state["libs"] = {name: read_liberty(views / name) for name in liberty_views()}
        state["netlist"] = read_netlist(views / "final.v")
        state["gds"] = read_gds(views / "final.gds", kit_layers())
        state["loaded"] = True

    def need():
        if "loaded" in state:
            return
        try:
            load()
        except Failed as failure:
            raise Failed(f"cannot run: {failure}")
        except Exception as error:
            raise Failed(f"cannot run: the views can't be read ({type(error).__name__}: {error})")

    def pins():
        load()
        size, origin, lef_pins, obstructions, named = state["lef"]
        reference = {pin: value[0] for pin, value in lef_pins.items() if value[1] == "SIGNAL"}
        supplies = {pin for pin, value in lef_pins.items() if value[1] in ("POWER", "GROUND")}
        if not reference:
            raise Failed("the LEF has no signal pin")
        problems = []

        def compare(label, other, directions=True):
            missing = sorted(set(reference) - set(other))
            extra = sorted(set(other) - set(reference))
            if missing:
                problems.append(f"{label} lacks {', '.join(missing[:6])}{' ...' if len(missing) > 6 else ''}")
            if extra:
                problems.append(f"{label} adds {', '.join(extra[:6])}{' ...' if len(extra) > 6 else ''}")
            if directions:
                wrong = sorted(pin for pin in set(reference) & set(other) if other[pin] != reference[pin])
                if wrong:
                    problems.append(f"{label} gives {', '.join(f'{pin} {other[pin]}' for pin in wrong[:6])} "
                                    f"against the LEF's {', '.join(reference[pin] for pin in wrong[:6])}")

        for name, (library, voltage, temperature, lib_pins, buses, lib_supplies) in state["libs"].items():
            compare(name, lib_pins)
            if sorted(lib_supplies) != sorted(supplies):
                problems.append(f"{name} has supply pins {sorted(lib_supplies)}, the LEF {sorted(supplies)}")
            declared = widths(lib_pins)
            for bus, span in buses.items():
                if span is None:
                    problems.append(f"{name}: bus {bus} has no bus_type")
                    continue
                start, end = span
                if declared.get(bus) != list(range(min(start, end), max(start, end) + 1)):
                    problems.append(f"{name}: bus {bus} declares [{start}:{end}] and holds {declared.get(bus)}")
            bused = {base for base, value in declared.items() if value is not None}
            if bused != set(buses):
                problems.append(f"{name}: buses {sorted(buses)} against bit pins of {sorted(bused)}")
        compare("final.v", state["netlist"])
        top, extent, boundaries, labels, pin_shapes, topmetal2 = state["gds"]
        if top != BLOCK:
            problems.append(f"the GDS top cell is {top}")
        compare("final.gds labels", {label: None for label in labels if label not in supplies}, directions=False)
        if supplies != {"VDD", "VSS"} or not supplies <= set(labels):
            problems.append(f"supplies: LEF {sorted(supplies)}, GDS labels {sorted(SUPPLIES & set(labels))}")
        for label, places in labels.items():
            if len(places) != 1 and label not in supplies:
                problems.append(f"the GDS labels {label} {len(places)} times")
        if widths(reference) != widths(state["netlist"]):
            problems.append("bus widths of the LEF and the netlist differ")
        if problems:
            raise Failed("; ".join(problems))
        buses = {base: value for base, value in widths(reference).items() if value}
        return (f"{len(reference)} signal pins ({len(buses)} buses) agree in the LEF, {len(state['libs'])} Liberty "
                f"views, the netlist and the GDS labels, and VDD and VSS in the LEF, the Liberty views and the GDS")

    def outline():
        need()
        numbers = tcl_numbers(outline_tcl, ["core_width", "core_height"])
        numbers.update(tcl_numbers(setup_tcl, ["die_margin_x", "die_margin_y"]))
        width = numbers["core_width"] + 2 * numbers["die_margin_x"]
        height = numbers["core_height"] + 2 * numbers["die_margin_y"]
        size, origin = state["lef"][0], state["lef"][1]
        top, extent, boundaries = state["gds"][:3]
        problems = []
        if not (near(size[0], width) and near(size[1], height)):
            problems.append(f"LEF SIZE {size[0]} x {size[1]}")
        if not (near(origin[0], 0) and near(origin[1], 0)):
            problems.append(f"LEF origin {origin}")
        if not all(near(a, b) for a, b in zip(extent, (0, 0, width, height))):
            problems.append(f"GDS extent {extent}")
        if len(boundaries) != 1 or not all(near(a, b) for a, b in zip(boundaries[0], (0, 0, width, height))):
            problems.append(f"GDS prBoundary {boundaries}")
        if problems:
            raise Failed(f"frozen die {width:.2f} x {height:.2f} um, but " + "; ".join(problems))
        return f"LEF, GDS extent and prBoundary are the frozen die {width:.2f} x {height:.2f} um at 0 0"

    def topmetal2():
        need()
        named = {layer for layer in state["lef"][4] if layer in ("TopMetal2", "TopVia2")}
        shapes = state["gds"][5]
        if named or shapes:
            raise Failed(f"LEF names {sorted(named) or 'none'}, GDS holds {shapes or 'none'}")
        return "no TopMetal2 or TopVia2 shape in the GDS hierarchy or the LEF"

    def edges():
        need()
        size, origin, lef_pins = state["lef"][:3]
        width, height = size
        labels, pin_shapes = state["gds"][3], state["gds"][4]
        problems = []
        counts = {}
        for pin, (direction, use, rects) in sorted(lef_pins.items()):
            if use != "SIGNAL":
                continue
            edge = edge_of(pin)
            if edge is None:
                problems.append(f"{pin} has no edge in the specification")
                continue
            counts[edge] = counts.get(edge, 0) + 1
            if not rects:
                problems.append(f"{pin} has no LEF shape")
            for layer, *box in rects:
                if not touches(box, edge, width, height):
                    problems.append(f"{pin} LEF {layer} {box} is off the {edge} edge")
            for layer, x, y in labels.get(pin, []):
                under = [box for box in pin_shapes.get(layer, [])
                         if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]
                if not under:
                    problems.append(f"{pin} GDS label at ({x:.2f}, {y:.2f}) lies on no {layer} pin shape")
                elif not all(touches(box, edge, width, height) for box in under):
                    problems.append(f"{pin} GDS pin shape at ({x:.2f}, {y:.2f}) is off the {edge} edge")
        if problems:
            raise Failed("; ".join(problems[:8]) + (f" (and {len(problems) - 8} more)" if len(problems) > 8 else ""))
        return ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())) + " pins on their edges"

    def corners():
        need()
        problems = []
        for name, (library, voltage, temperature, *_) in state["libs"].items():
            corner = re.search(r"_(slow|fast)\.lib$", name).group(1)
            want_voltage, want_temperature, _ = CORNERS[corner]
            if library != name[:-4] or not near(voltage, want_voltage) or abs(temperature - want_temperature) > 0.01:
                problems.append(f"{name}: library {library} at {voltage} V, {temperature} C")
        for corner, (_, _, scale) in CORNERS.items():
            path = views / f"{BLOCK}_{corner}.spef"
            with open(path) as handle:
                head = handle.read(4096)
            unit = re.search(r"^\*C_UNIT (\S+) PF", head, re.M)
            design = re.search(r'^\*DESIGN "([^"]+)"', head, re.M)
            if not unit or unit.group(1) != scale or not design or design.group(1) != BLOCK:
                problems.append(f"{path.name}: C_UNIT {unit and unit.group(1)}, design {design and design.group(1)}")
        if problems:
            raise Failed("; ".join(problems))
        return "Liberty views at their corners, SPEF C_UNIT 1.12 (slow) and 0.88 (fast)"

    def sdc():
        problems = []
        for mode in MODES:
            text = (views / f"{BLOCK}_{mode}.sdc").read_text()
            code = "\n".join(line.split("#")[0] for line in text.splitlines())
            if re.search(r"^\s*(source|read_sdc|include)\s", code, re.M):
                problems.append(f"{mode} reads another file")
            for word in ("/opt/signoff", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "::env"):
                if word in code:
                    problems.append(f"{mode} names {word}")
        if problems:
            raise Failed("; ".join(problems))
        return "the SDC views read no file and name no part of the sign-off installation"

    def spares():
        lines = (views / f"{BLOCK}_spares.txt").read_text().splitlines()
        if not lines or not lines[0].startswith("# spare cells of ") or "scripts/spare_list.tcl" not in lines[0]:
            raise Failed("the first line does not name the database and scripts/spare_list.tcl")
        for line in lines[1:]:
            words = line.split()
            if (len(words) < 7 or not words[0].startswith("spare_") or not re.fullmatch(r"-?\d+\.\d+", words[2])
                    or not re.fullmatch(r"-?\d+\.\d+", words[3]) or not all("=" in word for word in words[6:])):
                raise Failed(f"unparsed row: {line}")
        return f"{len(lines) - 1} spare cells"

    item("files", files)
    item("pins", pins)
    item("outline", outline)
    item("topmetal2", topmetal2)
    item("edges", edges)
    item("corners", corners)
    item("sdc", sdc)
    item("spares", spares)
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        print(f"CHECK views FAIL {len(failed)} of {len(results)} items: {', '.join(failed)}")
        return 1
    print(f"CHECK views PASS {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
