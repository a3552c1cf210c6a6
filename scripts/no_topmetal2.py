#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# no_topmetal2.py  No shape of the block on TopMetal2
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as kdb

NAME = "no_topmetal2"
LAYER_NAMES = ("TopMetal2.", "TopVia2.")


def result(passed, figure):
    print("CHECK %s %s %s" % (NAME, "PASS" if passed else "FAIL", figure))
    return 0 if passed else 1


def chip_layers(properties_file):
    """Layer and datatype of every purpose of TopMetal2 and TopVia2, from the kit's layer properties."""
    text = open(properties_file).read()
    found = {}
    for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)[^<]*</source>", text):
        if name.startswith(LAYER_NAMES):
            layer, datatype = (int(number) for number in source.split("/"))
            found[(layer, datatype)] = name
    return found


def main():
    if len(sys.argv) != 2:
        return result(False, "cannot run: usage no_topmetal2.py GDS")
    gds = sys.argv[1]
    properties_file = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(gds):
        return result(False, "cannot run: %s is missing" % gds)
    if not os.path.isfile(properties_file):
        return result(False, "cannot run: %s is missing" % properties_file)

    layers = chip_layers(properties_file)
    if not any(name.startswith("TopMetal2.") for name in layers.values()):
        return result(False, "cannot run: %s names no TopMetal2 layer" % properties_file)

    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        return result(False, "cannot run: %s has %d top cells" % (gds, len(tops)))
    top = tops[0]

    # Every shape in the hierarchy, macros and cells included
    counts = {}
    first = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in layers:
            continue
        shapes = top.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            if count == 0:
                box = shapes.shape().bbox().transformed(shapes.trans())
                first[index] = box.to_dtype(layout.dbu)
            count += 1
            shapes.next()
        if count:
            counts[index] = count

    for index, count in sorted(counts.items()):
        info = layout.get_info(index)
        print("%s (%d/%d): %d shapes, first at %s" % (layers[(info.layer, info.datatype)], info.layer, info.datatype,
                                                     count, first[index]))
    total = sum(counts.values())
    purposes = ", ".join(sorted(layers.values()))
    if total:
        return result(False, "%d shapes on TopMetal2 or TopVia2 in %s (top cell %s)" % (total, gds, top.name))
    print("layers searched: %s" % purposes)
    return result(True, "0 shapes on TopMetal2 or TopVia2 in %s (top cell %s)" % (gds, top.name))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:                          # noqa: BLE001
        sys.exit(result(False, "cannot run: %s" % error))
