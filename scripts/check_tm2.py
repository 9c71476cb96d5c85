# TopMetal2 shapes and the kit's TM2.bR spacing in a GDS
import argparse
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDE = 5.0
SPACE = 5.0
RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="ebtrack")
parser.add_argument("--write-bad-case", action="store_true",
                    help="write two wide TopMetal2 lines 3 um apart to GDS and exit")
arguments = parser.parse_args()

# Bad case
# Two 10 um lines, 100 um long and 3 um apart, which TM2.bR refuses.
if arguments.write_bad_case:
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(arguments.top)
    layer = layout.layer(*TOP_METAL2)
    cell.shapes(layer).insert(db.DBox(0, 0, 100, 10))
    cell.shapes(layer).insert(db.DBox(0, 13, 100, 23))
    layout.write(arguments.gds)
    print(f"check_tm2: wrote the bad case {arguments.gds}")
    sys.exit(0)

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"FAIL check_tm2: no cell {arguments.top} in {arguments.gds}")
dbu = layout.dbu


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


metal = region(*TOP_METAL2)
failures = 0

# Shapes
# TopMetal2 belongs to the chip grid, so the block draws nothing on it.
count = metal.count()
verdict = "PASS" if count == 0 else "FAIL"
failures += verdict == "FAIL"
print(f"{verdict} top_metal2  {count} TopMetal2 shapes in {arguments.top}, none allowed")

# TM2.bR
# As in the kit's deck: lines wider than 5 um, outside inductors, against all TopMetal2, closer than 5 um
# over a parallel run of more than 50 um.
merged = metal.merged()
half = round(WIDE / 2 / dbu)
wide = (merged - region(*INDUCTOR)).sized(-half).sized(half)
pairs = merged.separation_check(wide, round(SPACE / dbu), False, db.Region.Euclidian, None,
                                round(RUN / dbu) + 1, None, False)
verdict = "PASS" if pairs.count() == 0 else "FAIL"
failures += verdict == "FAIL"
print(f"{verdict} TM2.bR      {pairs.count()} places under {SPACE} um beside a line wider than {WIDE} um over {RUN} um")
for pair in list(pairs.each())[:10]:
    print(f"     at {pair.bbox().to_dtype(dbu)}")

if failures:
    sys.exit(f"FAIL check_tm2: {failures} checks failed on {arguments.gds}")
print(f"check_tm2: passed on {arguments.gds}")
