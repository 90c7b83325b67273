#!/usr/bin/env python3
"""Router markers per standard-cell master.

Reads the instance list that marker_masters.tcl writes and the detailed
router's marker report (reports/route_drc.rpt), puts each marker of one
layer on the standard cell under its centre, and prints, for each master,
the markers, the instances and the markers per instance, worst rate first.

    marker_masters.py INSTANCES ROUTE_DRC [LAYER] [MIN_INSTANCES]
"""
import collections
import re
import sys

ROW_HEIGHT = 0.27


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    inst_path, drc_path = sys.argv[1:3]
    layer = sys.argv[3] if len(sys.argv) > 3 else "M2"
    min_count = int(sys.argv[4]) if len(sys.argv) > 4 else 5

    rows = collections.defaultdict(list)
    totals = collections.Counter()
    for line in open(inst_path):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"unparsed instance line: {line.rstrip()}")
        _, master, x0, y0, x1, y1 = fields
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        if master.startswith(("FILL", "TAP", "DECAP")) or y1 - y0 > 1.0:
            continue
        short = re.sub(r"_ASAP7.*", "", master)
        totals[short] += 1
        rows[round(y0 / ROW_HEIGHT)].append((x0, x1, short))
    for row in rows.values():
        row.sort()

    def cell_at(x, y):
        for x0, x1, short in rows.get(int(y // ROW_HEIGHT), ()):
            if x0 <= x <= x1:
                return short
        return None

    markers = collections.Counter()
    count = 0
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    for line in open(drc_path):
        match = box.search(line)
        if not match:
            continue
        count += 1
        if match[5] != layer:
            continue
        x = (float(match[1]) + float(match[3])) / 2
        y = (float(match[2]) + float(match[4])) / 2
        markers[cell_at(x, y) or "(no cell)"] += 1
    if count == 0:
        sys.exit(f"no markers read from {drc_path}")

    print(f"{count} markers, {sum(markers.values())} on {layer}")
    print(f"{'master':20s} {'markers':>8s} {'cells':>7s} {'rate':>6s}")
    for short in sorted(totals, key=lambda s: -markers.get(s, 0) / totals[s]):
        if totals[short] >= min_count:
            print(f"{short:20s} {markers.get(short, 0):8d} {totals[short]:7d} {markers.get(short, 0) / totals[short]:6.3f}")
    print(f"{'(no cell)':20s} {markers.get('(no cell)', 0):8d}")


if __name__ == "__main__":
    main()
