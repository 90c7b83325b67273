#!/usr/bin/env python3
# ============================================================================
# module_report.py : synthesized cells and area by module
# ============================================================================

import json
import re
import sys
from collections import defaultdict

MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeregfile_128x64")


def load(path):
    # Yosys writes its log ahead of the JSON body
    text = open(path).read()
    return json.loads(text[text.index("\n{") + 1:])


def main():
    modules = load(sys.argv[1])["modules"]
    rows = defaultdict(lambda: {"copies": 0, "cells": 0, "area": 0.0, "flops": 0, "macros": 0})
    areas = {name.lstrip("\\"): float(data.get("area", 0.0)) for name, data in modules.items()}
    for name, data in modules.items():
        base = re.sub(r"^\\", "", name).split("$")[0]
        by_type = data.get("num_cells_by_type", {})
        # A module's area includes its submodules, so take theirs off
        own_area = float(data.get("area", 0.0)) - sum(
            count * areas.get(cell.lstrip("\\"), 0.0) for cell, count in by_type.items()
            if cell.lstrip("\\") in areas)
        row = rows[base]
        row["copies"] += 1
        row["macros"] += sum(count for cell, count in by_type.items() if cell in MACROS)
        row["cells"] += sum(count for cell, count in by_type.items()
                            if cell not in MACROS and not cell.lstrip("\\").startswith("lmb_"))
        row["flops"] += sum(count for cell, count in by_type.items() if cell.startswith(("DFF", "SDF")))
        row["area"] += own_area

    header = ("Module", "Copies", "Cells", "Flops", "Macros", "Area (um2)")
    lines = [(name, str(r["copies"]), f"{r['cells']:,}", f"{r['flops']:,}", str(r["macros"]),
              f"{r['area']:,.0f}") for name, r in sorted(rows.items())]
    total = ("total", "", f"{sum(r['cells'] for r in rows.values()):,}",
             f"{sum(r['flops'] for r in rows.values()):,}",
             str(sum(r["macros"] for r in rows.values())),
             f"{sum(r['area'] for r in rows.values()):,.0f}")
    lines.append(total)
    widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print("  ".join(cell.ljust(w) for cell, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
