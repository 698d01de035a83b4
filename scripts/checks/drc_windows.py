# DRC windows read over several draws

import argparse
import glob
import os
import statistics
import sys

import klayout.db as db

# Shapes longer than this run across the window, such as straps and rows
LOCAL_UM = 16.0


def window_centre(path):
    """Centre of the shapes that the window clips, the same for every draw of it."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < LOCAL_UM and box.height() < LOCAL_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        return None
    return (round(statistics.median(xs), 3), round(statistics.median(ys), 3))


parser = argparse.ArgumentParser()
parser.add_argument("--windows", type=int, required=True, help="windows of the die")
parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
arguments = parser.parse_args()

read = set()
failed = False
for folder in arguments.folders:
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        print(f"FAIL drc_windows {folder}: no window GDS")
        failed = True
        continue
    centres = [window_centre(path) for path in paths]
    unplaced = centres.count(None)
    distinct = set(centres) - {None}
    print(f"drc_windows {folder}: {len(paths)} windows, {len(distinct)} distinct, "
          f"{len(distinct - read)} new")
    # Windows with the same centre hold the same shapes and count once
    shared = len(paths) - len(distinct) - unplaced
    if shared:
        print(f"drc_windows {folder}: {shared} windows share a centre with another and count once")
    if unplaced:
        print(f"FAIL drc_windows {folder}: {unplaced} windows without local shapes")
        failed = True
    read |= distinct

print(f"FIGURE drc_windows_read {len(read)}")
print(f"FIGURE drc_windows_unread {arguments.windows - len(read)}")
sys.exit(1 if failed else 0)
