import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("top_name")
parser.add_argument("empty_allowed", nargs="?")
parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "GDS"),
                    help="a hardened block: its abstract and its own stream")
arguments = parser.parse_args()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file, top_name = arguments.def_file, arguments.gds_file, arguments.top_name
empty_allowed = re.compile(arguments.empty_allowed) if arguments.empty_allowed else None

# LAYER MAP AND LEF
# The platform's technology file gives the layer map. Its LEF paths are
# relative to the folder of the DEF, so they are replaced by absolute ones.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_128x64.lef"),
] + [lef for _, lef, _ in arguments.block]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# Every cell made from its LEF is emptied and then filled from the kit's
# GDS, so the cells stay instances with their real layout. Vias keep the
# geometry that the LEF and DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
gds_dir = os.path.join(platform, "gds")
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# BLOCKS
# A block's cell takes the shapes and instances of its own stream. Its
# children are the kit's cells and vias of the same names, or are copied
# from the block's stream where the top has none.
for name, _, block_gds in arguments.block:
    source = db.Layout()
    source.read(block_gds)
    if source.dbu != layout.dbu:
        sys.exit(f"error: {block_gds} has database unit {source.dbu}, the top {layout.dbu}")
    source_cell = source.cell(name)
    target = layout.cell(name)
    if source_cell is None or target is None:
        sys.exit(f"error: no cell {name} in {block_gds} or in the top")
    target.clear()
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child_name = source.cell(instance.cell_index).name
        child = layout.cell(child_name)
        if child is None:
            child = layout.create_cell(child_name)
            child.copy_tree(source.cell(instance.cell_index))
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    print(f"block {name}: {source_cell.child_instances()} instances from {block_gds}")

# BLOCK PLACEMENT
# The DEF reader places a flipped block (FS, as the middle row stands) at its
# DEF point without the block's height, so that it overlaps the row below.
# A DEF point is the lower left corner of the placed block, whatever its
# orientation: each block instance is moved to put its box there.
block_names = {name for name, _, _ in arguments.block}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
def_units = None
points = {}
with open(def_file) as handle:
    for line in handle:
        if def_units is None and line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        found = component.match(line)
        if found and found.group(2) in block_names:
            points[found.group(1)] = (int(found.group(3)), int(found.group(4)))
moved = 0
placed = 0
for instance in list(top.each_inst()):
    if layout.cell(instance.cell_index).name not in block_names:
        continue
    placed += 1
    box = instance.dbbox()
    # its DEF point lies on the box's left edge, at its bottom or, when the
    # reader left out the height, at its top
    matches = [point for point in points.values()
               if abs(point[0] / def_units - box.left) < 1e-3
               and min(abs(point[1] / def_units - box.bottom), abs(point[1] / def_units - box.top)) < 1e-3]
    if not matches:
        sys.exit(f"error: no DEF component for the block at {box}")
    x, y = matches[0][0] / def_units, matches[0][1] / def_units
    if abs(box.left - x) > 1e-6 or abs(box.bottom - y) > 1e-6:
        instance.transform(db.DCplxTrans(x - box.left, y - box.bottom))
        moved += 1
if placed != len(points):
    sys.exit(f"error: {placed} block instances in the layout, {len(points)} in the DEF")
if placed:
    print(f"block placement: {placed} instances, {moved} moved to their DEF point")

# SHORT END SEGMENTS
# Where a routed path ends in a segment shorter than the wire's width, the
# DEF reader joins it to the segment before, and that segment loses its end
# extension, which the database keeps. Each segment of such a path is added
# again as the database draws it, with half the width beyond every point that
# gives no extension of its own.
lef_widths = {}
layer_name = None
with open(os.path.join(lef_dir, "asap7_tech_1x_201209.lef")) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer_name = fields[1]
        elif len(fields) >= 2 and fields[0] == "WIDTH" and layer_name and layer_name not in lef_widths:
            lef_widths[layer_name] = round(float(fields[1]) * 1000)
        elif len(fields) >= 2 and fields[0] == "END" and fields[1] == layer_name:
            layer_name = None
routing_layers = {info.name: index for index, info in
                  ((index, layout.get_info(index)) for index in layout.layer_indexes())
                  if info.datatype == 0 and re.fullmatch(r"M\d", info.name or "")}
with open(def_file) as handle:
    text = handle.read()
rule_widths = {}
rules = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
if rules:
    for rule in re.finditer(r"-\s+(\S+)(.*?);", rules.group(0), re.S):
        rule_widths[rule.group(1)] = {layer: int(width) for layer, width in
                                      re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", rule.group(2))}
nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
token = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)|(\S+)")
patched = 0
for net in (nets.group(0).split("\n- ") if nets else []):
    net = net.replace("\n", " ")
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", net)
    widths = dict(lef_widths, **rule_widths.get(rule.group(1), {})) if rule else lef_widths
    for path in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", net)[1:]:
        fields = token.findall(path.split("+")[0].split(";")[0])
        if not fields or not fields[0][3]:
            continue
        layer = fields[0][3]
        points = []
        last = None
        for x, y, extension, word in fields[1:]:
            if word:
                via = re.match(r"VIA(\d)(\d)", word)
                if via is None:
                    break
                lower, upper = f"M{via.group(1)}", f"M{via.group(2)}"
                layer = upper if layer == lower else lower
                if last:
                    points.append((layer, last, None))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append((layer, point, int(extension) if extension else None))
            last = point
        segments = [(first, second) for first, second in zip(points, points[1:])
                    if first[0] == second[0] and first[1] != second[1]]
        lengths = [abs(a[1][0] - b[1][0]) + abs(a[1][1] - b[1][1]) - widths[a[0]] for a, b in segments]
        if not lengths or min(lengths[0], lengths[-1]) >= 0:
            continue
        for (layer, (x1, y1), e1), (_, (x2, y2), e2) in segments:
            half = widths[layer] / 2
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if (x1, y1) > (x2, y2):
                (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
            if y1 == y2:
                box = (x1 - e1, y1 - half, x2 + e2, y1 + half)
            else:
                box = (x1 - half, y1 - e1, x1 + half, y2 + e2)
            top.shapes(routing_layers[layer]).insert(db.DBox(*[value / def_units for value in box]))
            patched += 1
print(f"short end segments: {patched} segments drawn again")

output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

# CHECKS
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if empty_allowed and empty_allowed.match(cell.name):
            print(f"empty cell {cell.name}: no layout in the kit, left as a black box")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != top_name and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

output.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in output.each_cell())} cells")
sys.exit(1 if errors else 0)
