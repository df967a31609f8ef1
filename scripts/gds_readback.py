#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PARTITION = "irl_pipe"
TOP = "irl_top"
LEVELS = (PARTITION, TOP)
BLACK_BOXES = ("fakeram7_64x28", "fakeregfile_128x64")
TOLERANCE = 0.0005

# The partition's M5 straps end 23 nm past its south and north edges, and its edge rows' rails and
# fill cells straddle them, so some overhang is normal. More is a shape outside the abstract.
OVERHANG_LIMIT = 0.05

# DEF orientations by KLayout's fixed transformation codes (r0 to r270, then m0 to m135).
ORIENTATIONS = {0: "N", 1: "W", 2: "S", 3: "E", 4: "FS", 5: "FW", 6: "FN", 7: "FE"}
ORIENTATION_CODES = {name: code for code, name in ORIENTATIONS.items()}


class Report:
    def __init__(self):
        self.lines = []
        self.findings = 0

    def add(self, text=""):
        self.lines.append(text)

    def finding(self, text):
        self.lines.append(f"finding: {text}")
        self.findings += 1


# KIT LAYER TABLE
def layer_names(platform_dir):
    names = {}
    properties = ElementTree.parse(os.path.join(platform_dir, "KLayout", "asap7.lyp"))
    for entry in properties.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)@", source)
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            names[(int(match.group(1)), int(match.group(2)))] = label
    with open(os.path.join(platform_dir, "KLayout", "asap7.lyt")) as technology:
        mapped = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read())
    outline = None
    for name, layer, datatype in mapped:
        key = (int(layer), int(datatype))
        if not names.get(key):
            names[key] = name
        if name == "DIEAREA":
            outline = key
    return names, outline


# DESIGN SOURCES
def read_lef_macro(path, macro):
    size = origin = foreign = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["ORIGIN"]:
                origin = (float(words[1]), float(words[2]))
            elif inside and words[:1] == ["FOREIGN"]:
                foreign = words[1]
    return size, origin, foreign


def read_doc_placements(path):
    tables = []
    rows = None
    with open(path) as doc:
        for line in doc:
            if line.startswith(".. list-table::"):
                rows = []
                tables.append(rows)
            elif rows is not None and re.match(r"^   \* - ", line):
                rows.append([line[7:].strip()])
            elif rows is not None and re.match(r"^     - ", line) and rows:
                rows[-1].append(line[7:].strip())
            elif rows is not None and re.match(r"^       \S", line) and rows:
                rows[-1][-1] += " " + line.strip()
            elif rows is not None and line.strip() and not line.startswith("   "):
                rows = None
    for table in tables:
        if table and table[0] == ["Instance", "x (um)", "y (um)", "Orientation"]:
            return {row[0].strip("`"): (float(row[1]), float(row[2]), row[3]) for row in table[1:]}
    return None


def read_def_placements(path, master):
    placements = {}
    units = None
    inside = False
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                 statement, re.S)
                statement = ""
                if match and match.group(2) == master:
                    placements[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
    if units is None:
        return None
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in placements.items()}


# LAYOUT CHECKS
def same_point(first, second):
    return abs(first[0] - second[0]) <= TOLERANCE and abs(first[1] - second[1]) <= TOLERANCE


def same_box(first, second):
    return same_point((first.left, first.bottom), (second.left, second.bottom)) and \
        same_point((first.right, first.top), (second.right, second.top))


def check_level(report, handoff, level, names, outline_layer):
    path = os.path.join(handoff, level, f"{level}.gds")
    lef_path = os.path.join(handoff, level, f"{level}.lef")
    report.add(f"{level}/{level}.gds")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        report.finding(f"{level}/{level}.gds cannot be read: {error}")
        return None
    report.add(f"  {os.path.getsize(path)} bytes, database unit {layout.dbu:g} um, {layout.cells()} cells")

    top_cells = layout.top_cells()
    report.add(f"  top cell: {', '.join(cell.name for cell in top_cells)}")
    if len(top_cells) != 1 or top_cells[0].name != level:
        report.finding(f"{level}/{level}.gds has the top cells {[cell.name for cell in top_cells]}, not {level} alone")
    top = layout.cell(level)
    if top is None:
        return layout

    # Outline and bounding box against the LEF
    size, origin, foreign = read_lef_macro(lef_path, level) if os.path.exists(lef_path) else (None, None, None)
    if size is None:
        report.finding(f"{level}/{level}.lef has no SIZE for {level}")
        return layout
    if origin not in (None, (0.0, 0.0)):
        report.finding(f"{level}/{level}.lef has ORIGIN {origin}, which the read-back does not handle")
    if foreign != level:
        report.finding(f"{level}/{level}.lef names the GDS cell {foreign}, not {level}")
    lef_box = db.DBox(0, 0, size[0], size[1])
    report.add(f"  LEF: SIZE {size[0]:g} BY {size[1]:g}, FOREIGN {foreign}")
    outline_index = layout.find_layer(*outline_layer)
    outline = top.dbbox_per_layer(outline_index) if outline_index is not None else db.DBox()
    report.add(f"  outline on {outline_layer[0]}/{outline_layer[1]}: {outline}")
    if outline.empty() or not same_box(outline, lef_box):
        report.finding(f"{level}: outline {outline} differs from the LEF box {lef_box}")
    box = top.dbbox()
    overhang = max(lef_box.left - box.left, lef_box.bottom - box.bottom, box.right - lef_box.right,
                   box.top - lef_box.top, 0.0)
    report.add(f"  bounding box: {box}, {overhang:.3f} um past the LEF box at most (limit {OVERHANG_LIMIT} um)")
    if overhang > OVERHANG_LIMIT:
        report.finding(f"{level}: the bounding box {box} stands {overhang:.3f} um past the LEF box")

    # Cells without layout
    hollow = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty())
    report.add(f"  cells without layout: {', '.join(hollow) or 'none'}")
    for name in hollow:
        if name not in BLACK_BOXES:
            report.finding(f"{level}: cell {name} has no layout")

    # Layers
    present = sorted((layout.get_info(index).layer, layout.get_info(index).datatype)
                     for index in layout.layer_indexes() if not top.dbbox_per_layer(index).empty())
    report.add(f"  layers: {len(present)}")
    for layer, datatype in present:
        name = names.get((layer, datatype))
        report.add(f"    {layer}/{datatype} {name or 'unknown'}")
        if not name:
            report.finding(f"{level}: layer {layer}/{datatype} is not in the kit's layer table")
    return layout


def orientation_of(instance):
    return ORIENTATIONS.get(instance.trans.rot, "?") if not instance.is_regular_array() else "array"


def check_partitions(report, layout, partition_layout, lef_path, doc_path, def_path):
    doc = read_doc_placements(doc_path) if os.path.exists(doc_path) else None
    if not doc:
        report.finding(f"{doc_path} has no placement table of the partitions")
        return
    placed = read_def_placements(def_path, PARTITION) if os.path.exists(def_path) else None
    if placed is None:
        report.finding(f"{def_path} cannot be read for its COMPONENTS")
        placed = {}
    partition = layout.cell(PARTITION)
    if partition is None:
        report.finding(f"{TOP}/{TOP}.gds has no cell {PARTITION}")
        return
    size = read_lef_macro(lef_path, PARTITION)[0] if os.path.exists(lef_path) else None
    if size is None:
        return
    lef_box = db.DBox(0, 0, size[0], size[1])

    # Instances found in the GDS, by the lower left corner of the placed outline
    parents = sorted(layout.cell(index).name for index in partition.each_parent_cell())
    if parents != [TOP]:
        report.finding(f"{PARTITION} is placed in {parents}, not in {TOP} alone")
    found = []
    for instance in layout.cell(TOP).each_inst():
        if instance.cell_index == partition.cell_index():
            corner = lef_box.transformed(instance.dcplx_trans).p1
            found.append((corner.x, corner.y, orientation_of(instance)))

    report.add(f"  {PARTITION} instances: {len(found)}, against the doc's placement table and {os.path.basename(def_path)}, "
               "matched in the GDS by place since its instances carry no names")
    report.add(f"    {'instance':10s} {'doc':26s} {'DEF':26s} GDS")
    unmatched = list(found)
    for name in sorted(set(doc) | set(placed)):
        expected = doc.get(name)
        in_def = placed.get(name)
        match = None
        if expected:
            match = next((entry for entry in unmatched if same_point(entry, expected) and entry[2] == expected[2]), None)
        if match:
            unmatched.remove(match)
        cells = [f"{entry[0]:.3f} {entry[1]:.3f} {entry[2]}" if entry else "none" for entry in (expected, in_def, match)]
        report.add(f"    {name:10s} {cells[0]:26s} {cells[1]:26s} {cells[2]}")
        if not expected:
            report.finding(f"{name} is placed in the DEF but not in the doc")
            continue
        if not in_def or not (same_point(in_def, expected) and in_def[2] == expected[2]):
            report.finding(f"{name}: the DEF places it at {cells[1]}, the doc at {cells[0]}")
        if not match:
            report.finding(f"{name}: no {PARTITION} instance in the GDS at {cells[0]}")
    for entry in unmatched:
        report.finding(f"the GDS places {PARTITION} at {entry[0]:.3f} {entry[1]:.3f} {entry[2]}, where the doc has none")

    # The partition inside the top against its own GDS
    if partition_layout is None or partition_layout.cell(PARTITION) is None:
        return
    own = partition_layout.cell(PARTITION)
    shapes = sum(partition.shapes(index).size() for index in layout.layer_indexes())
    own_shapes = sum(own.shapes(index).size() for index in partition_layout.layer_indexes())
    report.add(f"  {PARTITION} inside the top: {partition.child_instances()} instances, {shapes} shapes, "
               f"bounding box {partition.dbbox()}")
    if (partition.child_instances(), shapes, partition.dbbox()) != (own.child_instances(), own_shapes, own.dbbox()):
        report.finding(f"{PARTITION} inside {TOP}.gds differs from {PARTITION}.gds ({own.child_instances()} instances, "
                       f"{own_shapes} shapes, bounding box {own.dbbox()})")


def readback(args):
    report = Report()
    names, outline_layer = layer_names(args.platform)
    if outline_layer is None:
        report.finding("the kit's technology file maps no DIEAREA layer")
        outline_layer = (0, 0)
    layouts = {level: check_level(report, args.handoff, level, names, outline_layer) for level in LEVELS}
    if layouts[TOP] is not None and layouts[TOP].cell(TOP) is not None:
        check_partitions(report, layouts[TOP], layouts[PARTITION],
                         os.path.join(args.handoff, PARTITION, f"{PARTITION}.lef"),
                         os.path.join(args.handoff, "doc", "integration.rst"), args.def_file)
    report.add(f"gds readback: {len(LEVELS)} files, {report.findings} findings")
    text = "\n".join(report.lines) + "\n"
    with open(args.report, "w") as output:
        output.write(text)
    for line in report.lines:
        if line.startswith("finding") or line.startswith("gds readback"):
            print(line)
    return 1 if report.findings else 0


# BAD FIXTURE
# A hand-off folder of outlines only, placed as the doc says, with three faults: the partition's
# GDS has the wrong top cell, u_pipe5 is moved 0.5 um east in the top's GDS, and the top carries a
# layer that the kit does not know.
def write_lef(path, macro, width, height):
    with open(path, "w") as lef:
        lef.write(f"VERSION 5.8 ;\nMACRO {macro}\n  FOREIGN {macro} 0 0 ;\n  CLASS BLOCK ;\n"
                  f"  SIZE {width:g} BY {height:g} ;\nEND {macro}\nEND LIBRARY\n")


def write_bad(args):
    doc = read_doc_placements(args.doc)
    if not doc:
        sys.exit(f"gds_readback: {args.doc} has no placement table of the partitions")
    partition_size = (108.0, 105.84)
    die_size = (239.976, 463.86)
    outline = (235, 0)
    metal = (19, 0)
    for folder in (PARTITION, TOP, "doc"):
        os.makedirs(os.path.join(args.write_bad, folder), exist_ok=True)
    shutil.copy(args.doc, os.path.join(args.write_bad, "doc", "integration.rst"))
    write_lef(os.path.join(args.write_bad, PARTITION, f"{PARTITION}.lef"), PARTITION, *partition_size)
    write_lef(os.path.join(args.write_bad, TOP, f"{TOP}.lef"), TOP, *die_size)

    def partition_cell(layout, name):
        cell = layout.create_cell(name)
        cell.shapes(layout.layer(*outline)).insert(db.DBox(0, 0, *partition_size))
        cell.shapes(layout.layer(*metal)).insert(db.DBox(1, 1, 2, 2))
        return cell

    layout = db.Layout()
    layout.dbu = 0.00025
    partition_cell(layout, f"{PARTITION}_old")
    layout.write(os.path.join(args.write_bad, PARTITION, f"{PARTITION}.gds"))

    layout = db.Layout()
    layout.dbu = 0.00025
    partition = partition_cell(layout, PARTITION)
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(*outline)).insert(db.DBox(0, 0, *die_size))
    top.shapes(layout.layer(255, 0)).insert(db.DBox(1, 1, 2, 2))
    placements = []
    for name, (x, y, orientation) in sorted(doc.items()):
        placements.append(f"    - {name} {PARTITION} + FIXED ( {round(x * 1000)} {round(y * 1000)} ) {orientation} ;")
        shift = 0.5 if name == "u_pipe5" else 0.0
        code = ORIENTATION_CODES[orientation]
        rotation = db.DCplxTrans(db.DTrans(code % 4, code >= 4, 0, 0))
        corner = db.DBox(0, 0, *partition_size).transformed(rotation).p1
        place = db.DCplxTrans(1.0, 0.0, False, x + shift - corner.x, y - corner.y) * rotation
        top.insert(db.DCellInstArray(partition.cell_index(), place))
    layout.write(os.path.join(args.write_bad, TOP, f"{TOP}.gds"))

    with open(os.path.join(args.write_bad, f"{TOP}.def"), "w") as def_file:
        def_file.write(f"VERSION 5.8 ;\nDESIGN {TOP} ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                       f"COMPONENTS {len(placements)} ;\n" + "\n".join(placements) + "\nEND COMPONENTS\nEND DESIGN\n")
    print(f"gds_readback: bad fixture written to {args.write_bad}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--report")
    parser.add_argument("--write-bad", metavar="FOLDER")
    parser.add_argument("--doc")
    args = parser.parse_args()
    if args.write_bad:
        if not args.doc:
            parser.error("--write-bad needs --doc")
        return write_bad(args)
    if not (args.handoff and args.def_file and args.platform and args.report):
        parser.error("--handoff, --def, --platform and --report are needed")
    return readback(args)


if __name__ == "__main__":
    sys.exit(main())
