import argparse
import sys

import klayout.db as db

# Writes each metal fill shape of a GDS as "layer x1 y1 x2 y2" in database
# units, for an extraction that sees the fill.
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}
FILL_DATATYPE = 22

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
count = 0
with open(args.out, "w") as handle:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox()
            handle.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
            count += 1
if count == 0:
    sys.exit("fill_boxes: no fill in " + args.gds)
print("fill_boxes: %d shapes from %s" % (count, args.gds))
