import argparse
import multiprocessing
import sys

import klayout.db as db

# Covered share of each layer over the die and over every window of the
# kit's density rules: 800 um windows stepped by half of that, with the
# last row and column pulled back inside the die. Fill counts, slits don't.
LAYERS = [
    ("Activ", 1, (0, 20, 22)),
    ("GatPoly", 5, (0, 22)),
    ("Metal1", 8, (0, 22)),
    ("Metal2", 10, (0, 22)),
    ("Metal3", 30, (0, 22)),
    ("Metal4", 50, (0, 22)),
    ("Metal5", 67, (0, 22)),
    ("TopMetal1", 126, (0, 22)),
    ("TopMetal2", 134, (0, 22)),
]
SLIT = 24
WINDOW = 800.0


def positions(start, length, window):
    if length <= window:
        return [start]
    step = window / 2.0
    places = [start + i * step for i in range(int((length - window) // step) + 1)]
    if places[-1] + window < start + length - 1e-6:
        places.append(start + length - window)
    return places


def measure(task):
    path, (name, layer, datatypes) = task
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    boundary = layout.find_layer(189, 0)
    die = top.bbox_per_layer(boundary) if boundary is not None else db.Box()
    if die.empty():
        die = top.bbox()
    die = die.to_dtype(dbu)
    covered = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            covered.insert(top.begin_shapes_rec(index))
    slit = layout.find_layer(layer, SLIT)
    if slit is not None:
        covered -= db.Region(top.begin_shapes_rec(slit))
    covered = covered.merged() & db.Region(die.to_itype(dbu))
    total = covered.area() * dbu * dbu / (die.width() * die.height())
    shares = []
    for x in positions(die.left, die.width(), WINDOW):
        for y in positions(die.bottom, die.height(), WINDOW):
            window = db.DBox(x, y, x + min(WINDOW, die.width()), y + min(WINDOW, die.height()))
            inside = (covered & db.Region(window.to_itype(dbu))).area() * dbu * dbu
            shares.append((inside / (window.width() * window.height()), window))
    low = min(shares, key=lambda item: item[0])
    high = max(shares, key=lambda item: item[0])
    return name, covered.area(), "%-10s %6.2f %9.2f %9.2f    (%.0f, %.0f)" % (
        name, 100 * total, 100 * low[0], 100 * high[0], low[1].left, low[1].bottom)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=9)
    parser.add_argument("--empty", action="append", default=[], help="a layer that must hold no shape")
    args = parser.parse_args()
    unknown = set(args.empty) - {name for name, _, _ in LAYERS}
    if unknown:
        sys.exit("density: unknown layer " + ", ".join(sorted(unknown)))
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, [(args.gds, layer) for layer in LAYERS], chunksize=1)
    lines = ["layer      die_%  window_min_%  window_max_%  lowest_window_at_um"] + [row for _, _, row in results]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    drawn = [name for name, area, _ in results if name in args.empty and area > 0]
    if drawn:
        sys.exit("density FAIL: %s drawn in %s" % (", ".join(drawn), args.gds))


if __name__ == "__main__":
    main()
