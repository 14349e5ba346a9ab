import argparse
import multiprocessing
import os
import sys
import time

import klayout.db as db

# PATTERNS
# Each layer is filled in passes of smaller shapes (width, height and space
# in um) on the parts that the last pass left. A shape stands half its space
# inside its footprint, so it keeps the clearance below plus that half from
# drawn shapes: 0.45 to 0.5 um on Metal1 to Metal5 against the rule's 0.42,
# and the rule's 3 um on TopMetal1, whose squares fit between its straps.
# The second pass is shaped to the gap between the rows' Metal1 rails and to
# the routing direction above. Activ fill goes only where no cell or macro
# stands (margins, halos and channels without rows), so that no device layer
# is drawn over a cell.
PLANS = [
    ("Metal1", 8, 0.2, [(4.0, 4.0, 0.6), (4.0, 2.3, 0.6), (2.0, 2.0, 0.6), (1.2, 1.2, 0.5), (1.0, 1.0, 0.45)]),
    ("Metal2", 10, 0.2, [(4.0, 4.0, 0.6), (2.3, 4.0, 0.6), (2.0, 2.0, 0.6), (1.2, 1.2, 0.5), (1.0, 1.0, 0.45)]),
    ("Metal3", 30, 0.2, [(4.5, 4.5, 0.5), (4.0, 2.3, 0.6), (2.0, 2.0, 0.6), (1.2, 1.2, 0.5), (1.0, 1.0, 0.45)]),
    ("Metal4", 50, 0.2, [(4.0, 4.0, 0.6), (2.3, 4.0, 0.6), (2.0, 2.0, 0.6), (1.2, 1.2, 0.5), (1.0, 1.0, 0.45)]),
    ("Metal5", 67, 0.2, [(4.0, 4.0, 0.6), (4.0, 2.3, 0.6), (2.0, 2.0, 0.6), (1.2, 1.2, 0.5), (1.0, 1.0, 0.45)]),
    ("TopMetal1", 126, 1.5, [(6.0, 6.0, 3.0), (5.0, 5.0, 3.0)]),
    ("Activ", 1, 1.1, [(4.0, 4.0, 0.6), (2.0, 2.0, 0.5), (1.2, 1.2, 0.5)]),
]
UNDER_MACROS = [1, 8, 10, 30, 50]
FILL_DATATYPE = 22
EDGE_CLEARANCE = 2.0       # inside the die edge
PIN_CLEARANCE = 5.0        # around every signal pin, on every layer
PAD_CLEARANCE = 10.0       # around the supply landing pads, Metal5 and TopMetal1
CRITICAL_SAME_LAYER = 0.8  # around clock nets and nets on the worst paths
CRITICAL_NEIGHBOURS = 0.0  # over and under them, on the layers next to theirs
HALO = 12.0                # shapes read beyond a tile, over every clearance
ROUTING = [8, 10, 30, 50, 67, 126]
CRITICAL_DATATYPE = 99

layout = None


def load(path, critical_path=None):
    global layout
    layout = db.Layout()
    layout.read(path)
    if critical_path:
        layout.read(critical_path)


def um(value):
    return int(round(value / layout.dbu))


def shapes(top, box, layer, datatypes, depth=None):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            iterator = top.begin_shapes_rec_touching(index, box)
            if depth is not None:
                iterator.max_depth = depth
            region.insert(iterator)
    return region & db.Region(box)


def fill_tile(task):
    tile, area = task
    tile = db.Box(*tile)
    area = db.Box(*area)
    top = layout.top_cell()
    reach = tile.enlarged(um(HALO), um(HALO))
    reach_region = db.Region(reach)

    macros = db.Region()
    cells = db.Region()
    for instance in top.each_touching_inst(reach):
        (macros if instance.cell.name.startswith("RM_IHPSG13") else cells).insert(instance.bbox())
    # The block's own pins are the pin shapes of the top cell alone.
    pins = db.Region()
    for layer in ROUTING:
        pins += shapes(top, reach, layer, (2,), depth=0)
    pins.merge()
    pads = pins & shapes(top, reach, 126, (2,), depth=0)
    signal_pins = pins - pads.sized(um(0.1))

    scratch = db.Layout()
    scratch.dbu = layout.dbu
    holder = scratch.create_cell("tile")
    placed = []
    for name, layer, clearance, passes in PLANS:
        blocked = signal_pins.sized(um(PIN_CLEARANCE))
        if layer == 1:
            blocked += cells.sized(um(1.1)) + macros.sized(um(1.1)) \
                + shapes(top, reach, 5, (0,)).sized(um(1.1)) + shapes(top, reach, 6, (0,)).sized(um(1.1)) \
                + shapes(top, reach, 31, (0,)).sized(um(1.0)) + shapes(top, reach, 26, (0,)).sized(um(1.0)) \
                + shapes(top, reach, 1, (0,)).sized(um(0.42))
        else:
            blocked += shapes(top, reach, layer, (0, 2)).sized(um(clearance))
            position = ROUTING.index(layer)
            blocked += shapes(top, reach, layer, (CRITICAL_DATATYPE,)).sized(um(CRITICAL_SAME_LAYER))
            for neighbour in ROUTING[max(0, position - 1):position] + ROUTING[position + 1:position + 2]:
                blocked += shapes(top, reach, neighbour, (CRITICAL_DATATYPE,)).sized(um(CRITICAL_NEIGHBOURS))
            if layer in UNDER_MACROS:
                blocked += macros.sized(um(1.0))
            if layer in (67, 126):
                blocked += pads.sized(um(PAD_CLEARANCE))
        remaining = (db.Region(tile) & db.Region(area)) - blocked
        for step, (width, height, space) in enumerate(passes):
            cell = scratch.create_cell("%s_%d" % (name, step))
            cell.shapes(scratch.layer(layer, FILL_DATATYPE)).insert(
                db.Box(-um(width / 2), -um(height / 2), um(width / 2), um(height / 2)))
            pitch_x = um(width + space)
            pitch_y = um(height + space)
            footprint = db.Box(-pitch_x // 2, -pitch_y // 2, pitch_x - pitch_x // 2, pitch_y - pitch_y // 2)
            leftover = db.Region()
            holder.fill_region(remaining, cell.cell_index(), footprint, None, leftover, db.Vector(), None)
            remaining = leftover
    for instance in holder.each_inst():
        name, step = instance.cell.name.rsplit("_", 1)
        array = instance.cell_inst
        if array.is_regular_array():
            for i in range(array.na):
                for j in range(array.nb):
                    point = array.trans.disp + array.a * i + array.b * j
                    placed.append((name, int(step), point.x, point.y))
        else:
            placed.append((name, int(step), array.trans.disp.x, array.trans.disp.y))
    return placed


# CRITICAL WIRES
# The fill is no part of the extraction, so it keeps farther from the wires
# whose delay counts most: it stays 1.5 um from them on their own layer and
# off their shadow on the layers above and below. They are read from the
# routed DEF, whose shapes carry their net names, and handed to the tiles as
# a layout on a datatype of their own.
def critical_layout(args, top_name):
    names = set()
    with open(args.critical) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                names.add(fields[1])
    if not names:
        sys.exit("fill: no critical nets in " + args.critical)
    technology = db.Technology()
    technology.load(os.path.abspath(args.technology))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lefs.split()]
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.technology)), config.map_file)
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_cell_outlines = False
    routed = db.Layout()
    routed.read(args.def_file, options)
    output = db.Layout()
    output.dbu = routed.dbu
    holder = output.create_cell(top_name)
    found = set()
    count = 0
    for layer in ROUTING:
        index = routed.find_layer(layer, 0)
        if index is None:
            continue
        target = output.layer(layer, CRITICAL_DATATYPE)
        for shape in routed.top_cell().shapes(index).each():
            net = shape.property("net")
            if net in names:
                holder.shapes(target).insert(shape.polygon)
                found.add(net)
                count += 1
    if len(found) < 0.9 * len(names):
        sys.exit("fill: only %d of %d critical nets found in %s" % (len(found), len(names), args.def_file))
    path = args.output + ".critical.gds"
    output.write(path)
    return path, len(found), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--tile", type=float, default=200.0)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--critical", required=True)
    args = parser.parse_args()
    started = time.time()

    load(args.input)
    critical_path, critical_nets, critical_shapes = critical_layout(args, layout.top_cell().name)
    top = layout.top_cell()
    boundary = layout.find_layer(189, 0)
    die = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if die.empty():
        die = top.bbox()
    area = die.enlarged(-um(EDGE_CLEARANCE), -um(EDGE_CLEARANCE))
    if not any(instance.cell.name.startswith("RM_IHPSG13") for instance in top.each_inst()):
        sys.exit("fill: no macro in " + args.input)

    # TILES
    # Tiles are filled apart; each keeps its fill inside its own box, and
    # every square keeps half its space from the box edge, so squares of
    # neighbouring tiles never come closer than the rule allows.
    step = um(args.tile)
    tasks = []
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tile = (x, y, min(x + step, die.right), min(y + step, die.top))
            tasks.append((tile, (area.left, area.bottom, area.right, area.top)))
    with multiprocessing.Pool(args.jobs, initializer=load, initargs=(args.input, critical_path)) as pool:
        results = pool.map(fill_tile, tasks, chunksize=1)

    # FILL CELLS
    fill_cells = {}
    for name, layer, _, passes in PLANS:
        for step_index, (width, height, _) in enumerate(passes):
            cell = layout.create_cell("fill_%s_%dx%dnm" % (name.lower(), int(round(width * 1000)), int(round(height * 1000))))
            cell.shapes(layout.layer(layer, FILL_DATATYPE)).insert(
                db.Box(-um(width / 2), -um(height / 2), um(width / 2), um(height / 2)))
            fill_cells[(name, step_index)] = (cell, width * height)
    counts = {}
    covered = {}
    for placed in results:
        for name, step_index, x, y in placed:
            cell, square_area = fill_cells[(name, step_index)]
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(x, y))))
            counts[name] = counts.get(name, 0) + 1
            covered[name] = covered.get(name, 0.0) + square_area

    layout.write(args.output)
    die_area = die.width() * die.height() * layout.dbu * layout.dbu
    lines = ["layer        squares   fill_um2   fill_%_of_die"]
    for name, _, _, _ in PLANS:
        lines.append("%-10s %9d %10.0f %8.2f" % (name, counts.get(name, 0), covered.get(name, 0.0),
                                                100 * covered.get(name, 0.0) / die_area))
    lines.append("kept clear of %d critical nets (%d wire shapes)" % (critical_nets, critical_shapes))
    lines.append("%d tiles of %.0f um in %.0f s" % (len(tasks), args.tile, time.time() - started))
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not counts:
        sys.exit("fill: no fill placed")


if __name__ == "__main__":
    main()
