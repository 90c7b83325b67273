#!/usr/bin/env python3
# ============================================================================
# datasheet.py : run figures into the integration datasheet
# ============================================================================

import argparse
import json
import re
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

INTERFACES = [
    ("link_rx", r"link_rx_"),
    ("link_tx", r"link_tx_"),
    ("dfi0", r"dfi0_"),
    ("dfi1", r"dfi1_"),
    ("axi", r"axi_"),
    ("scan_in, scan_out", r"scan_(in|out)\b"),
    ("scan_en, scan_mode", r"scan_(en|mode)\b"),
    ("core_clk", r"core_clk$"),
    ("dfi_clk", r"dfi_clk$"),
    ("cfg_clk", r"cfg_clk$"),
    ("scan_clk", r"scan_clk$"),
    ("core_rst_n", r"core_rst_n$"),
    ("dfi_rst_n", r"dfi_rst_n$"),
    ("cfg_rst_n", r"cfg_rst_n$"),
]


def fail(message):
    print(f"datasheet: {message}", file=sys.stderr)
    sys.exit(1)


def table(header, rows, wrap_last=0):
    """reStructuredText simple table; the last column wraps onto
    continuation lines, whose first cell is blank."""
    lines_rows = []
    for row in rows:
        cells = [str(cell) for cell in row]
        if wrap_last and len(cells[-1]) > wrap_last:
            pieces = textwrap.wrap(cells[-1], wrap_last)
            lines_rows.append(cells[:-1] + [pieces[0]])
            for piece in pieces[1:]:
                lines_rows.append([""] * (len(cells) - 1) + [piece])
        else:
            lines_rows.append(cells)
    widths = [len(cell) for cell in header]
    for row in lines_rows:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule]
    out.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in lines_rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def para(text):
    return textwrap.fill(" ".join(text.split()), 79)


def number(value, digits=2):
    text = f"{value:.{digits}f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path):
    pins = {}
    size = None
    obstructions = []
    current = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for raw in lef:
            line = raw.strip()
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current = {"name": words[1], "use": "SIGNAL", "direction": "", "shapes": []}
                pins[words[1]] = current
            elif words[0] == "END" and current is not None and len(words) > 1 and words[1] == current["name"]:
                current = None
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "USE" and current is not None:
                current["use"] = words[1]
            elif words[0] == "DIRECTION" and current is not None:
                current["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obstructions.append(layer)
            elif words[0] == "RECT" and current is not None:
                box = tuple(float(value) for value in words[1:5])
                current["shapes"].append((layer, box))
    if size is None or not pins:
        fail(f"{path} has no SIZE or no PIN")
    return size, pins, obstructions


def edge_of(box, size):
    width, height = size
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    return min(distances, key=distances.get)


def pins_block(size, pins):
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for label, pattern in INTERFACES:
            if re.match(pattern, name):
                groups[label].append(pin)
                break
        else:
            groups["other"].append(pin)
    rows = []
    for label, _ in INTERFACES + [("other", "")]:
        members = groups.get(label)
        if not members:
            continue
        edges = Counter()
        layers = Counter()
        positions = defaultdict(list)
        directions = Counter(pin["direction"].lower() for pin in members)
        for pin in members:
            layer, box = pin["shapes"][0]
            edge = edge_of(box, size)
            edges[edge] += 1
            layers[layer] += 1
            along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            positions[edge].append(along)
        for edge, count in edges.items():
            spots = sorted(positions[edge])
            steps = [round(b - a, 3) for a, b in zip(spots, spots[1:])]
            if steps:
                common = Counter(steps).most_common(1)[0][0]
                if min(steps) == common:
                    pitch = number(common, 3)
                else:
                    pitch = f"{number(common, 3)} ({number(min(steps), 3)} min)"
                span = f"{number(spots[0])} to {number(spots[-1])}"
            else:
                pitch = "-"
                span = number(spots[0])
            rows.append([label, "/".join(sorted(directions)), str(count), edge,
                         ", ".join(sorted(layers)), pitch, span])
    total = sum(len(members) for members in groups.values())
    intro = (f"The following table gives the signal pins of run {RUN}'s abstract by interface: "
             f"the edge they lie on, their layer, the pitch between neighbouring pins (the most common, "
             f"with the least in parentheses where it differs) and the span along the edge (from the "
             f"west or south corner), in um. There are {total} signal pins.")
    return para(intro) + "\n\n" + table(
        ["Interface", "Direction", "Pins", "Edge", "Layer", "Pitch", "Span"], rows)


def outline_block(size, obstructions):
    width, height = size
    layers = [layer for layer in obstructions if re.match(r"M\d", layer)]
    return para(f"The abstract of run {RUN} is {number(width)} x {number(height)} um "
            f"({number(width * height, 1)} um2) with its origin at the "
            f"south-west corner. It blocks {', '.join(layers)} over the whole outline, so a route "
            f"of the top that crosses the block must use the layers above "
            f"{layers[-1] if layers else 'none'}.")


def supply_block(pins, limits):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        boxes = sorted(box for _, box in pin["shapes"])
        widths = Counter(round(box[2] - box[0], 3) for box in boxes)
        lengths = Counter(round(box[3] - box[1], 3) for box in boxes)
        centres = [(box[0] + box[2]) / 2 for box in boxes]
        steps = Counter(round(b - a, 3) for a, b in zip(centres, centres[1:]))
        rows.append([name, pin["use"].lower(), ", ".join(layers), str(len(boxes)),
                     number(widths.most_common(1)[0][0], 3),
                     number(steps.most_common(1)[0][0], 3) if steps else "-",
                     number(min(centres), 3), number(lengths.most_common(1)[0][0], 3)])
    intro = (f"The following table gives the supply pins of run {RUN}'s abstract. Each is a set of "
             f"vertical straps, in um (the first strap's centre from the west edge).")
    text = para(intro) + "\n\n" + table(
        ["Pin", "Use", "Layer", "Straps", "Width", "Pitch", "First", "Length"], rows)
    macro = limits.get("power", {}).get("macro_mw", {})
    if macro:
        rows = [[name, number(power, 1)] for name, power in sorted(macro.items())]
        text += ("\n\nThe static IR drop analysis assumed the following power for each macro, "
                 "in mW (the specification's estimates).\n\n" + table(["Macro", "Power"], rows))
    return text


# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------
def items(report, check):
    if check not in report["checks"]:
        fail(f"the sign-off report has no {check} check")
    return report["checks"][check]["items"]


def ir_block(report):
    rows = []
    for item in items(report, "ir"):
        match = re.match(r"([-0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)", item["text"])
        if not match:
            fail(f"ir item {item['name']} reads '{item['text']}'")
        drop, limit, millivolts, where = match.groups()
        rows.append([item["name"].split("/")[-1], number(float(drop)), limit,
                     number(float(millivolts), 1), where, item["status"]])
    power = report["figures"].get("power_mw")
    macro = report["figures"].get("macro_power_mw")
    total = next((item["text"] for item in items(report, "power") if item["name"] == "total"), "")
    text = (f"The following table gives the static IR drop of run {RUN} from sign-off, with ideal "
            f"supplies at the M7 pin straps and the power of the workload test at TT.\n\n"
            + table(["Rail", "Drop %", "Limit %", "mV", "Worst at", "Verdict"], rows))
    if power is not None:
        text += (f"\n\nThe power was {number(power, 1)} mW "
                 f"({total.split(' on ')[-1] if ' on ' in total else 'workload'})")
        if macro is not None:
            text += f", of which the macros drew {number(macro, 1)} mW"
        text += (". The macros have typical-only timing and power views, so both figures "
                 "are estimates.")
    return text


def slack_block(report):
    rows = []
    for item in items(report, "slack"):
        # Rows of the pending list that nothing failed under are no slack figure
        if item["name"].startswith("pending/"):
            continue
        kind, mode, corner = item["name"].split("/")
        if kind not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        match = re.match(r"([-0-9.e]+) ns \(at least 0\), (.*?)(;|$)", item["text"])
        if not match:
            fail(f"slack item {item['name']} reads '{item['text']}'")
        slack = float(match.group(1)) * 1000
        path = match.group(2)
        rows.append([mode, corner, kind.replace("_", " "), number(slack, 1), item["status"], path])
    return (f"The following table gives the worst slack of run {RUN} from sign-off, by mode, "
            f"corner and kind, in ps, with extracted parasitics and 5% OCV.\n\n"
            + table(["Mode", "Corner", "Kind", "Slack", "Verdict", "Worst path"], rows, 60))


def skew_block(report):
    rows = []
    for item in items(report, "clocks"):
        parts = item["name"].split("/")
        if parts[0] != "port_skew":
            continue
        match = re.match(r"([-0-9.e]+) ns \(at most ([0-9.e]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); "
                         r"0 of ([0-9]+) port registers", item["text"])
        if not match:
            match = re.match(r"([-0-9.e]+) ns \(at most ([0-9.e]+)\), (\S+) at ([0-9.]+), mean ([0-9.]+); "
                             r"([0-9]+) of", item["text"])
        if not match:
            fail(f"clocks item {item['name']} reads '{item['text']}'")
        skew, limit, _, _, mean, count = match.groups()
        rows.append([parts[1], parts[2], parts[3], count, number(float(mean) * 1000, 1),
                     number(float(skew) * 1000, 1), number(float(limit) * 1000, 1), item["status"]])
    return (f"The following table gives sign-off's port register figures of run {RUN}: the mean "
            f"clock arrival at the port registers, from which the port budgets count, and the "
            f"largest distance of one of them from that mean, in ps.\n\n"
            + table(["Mode", "Corner", "Clock", "Registers", "Mean", "Largest distance", "Limit",
                     "Verdict"], rows))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def scan_block(path):
    rows = []
    lockups = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+\(.*\)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$",
                             line)
            if match:
                chain, flops, lockup, inversions, length, wire_in, wire_out = match.groups()
                rows.append([chain, flops, lockup, "true" if int(inversions) % 2 == 0 else "inverted",
                             number(float(length), 1), number(float(wire_in), 1), number(float(wire_out), 1)])
            match = re.match(r"(\d+)\s+lockup\s+(\S+)", line)
            if match:
                lockups.setdefault(match.group(1), []).append(match.group(2))
    if len(rows) == 0:
        fail(f"{path} lists no chain")
    text = (f"The following table gives the scan chains of run {RUN} as the stitch traced them "
            f"after the tree stage: flops, lockup latches, the polarity of scan_out against "
            f"scan_in, the wire length and the port wires at its ends in um. Chain n runs from "
            f"scan_in[n] to scan_out[n].\n\n"
            + table(["Chain", "Flops", "Lockups", "Polarity", "Length", "In", "Out"], rows))
    if lockups:
        listed = "; ".join(f"chain {chain}: {', '.join(names)}" for chain, names in lockups.items())
        text += f"\n\nThe lockup latches are {listed}."
    return text


# ----------------------------------------------------------------------------
# Pending misses
# ----------------------------------------------------------------------------
def pending_block(path):
    rows = []
    with open(path) as pending:
        for line in pending:
            if line.startswith("#") or not line.strip():
                continue
            key, text = line.rstrip("\n").split(None, 1)
            rows.append([key, text.strip()])
    if not rows:
        return f"No miss of run {RUN} is pending."
    return (f"The following table gives every miss that signoff/pending lists for run {RUN}, "
            f"with its figure and cause as the file states them.\n\n"
            + table(["Key", "Figure and cause"], rows, 66))


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def fill_paragraphs(text):
    chunks = []
    for chunk in text.strip("\n").split("\n\n"):
        if chunk.startswith(("=", "..", "- ")):
            chunks.append(chunk)
        else:
            chunks.append(para(chunk))
    return "\n\n".join(chunks)


def splice(document, blocks):
    for name, text in blocks.items():
        text = fill_paragraphs(text)
        begin = f".. begin generated: {name}\n"
        end = f".. end generated: {name}\n"
        if document.count(begin) != 1 or document.count(end) != 1:
            fail(f"the document has no single pair of markers for {name}")
        head, rest = document.split(begin)
        _, tail = rest.split(end)
        document = head + begin + "\n" + text.rstrip("\n") + "\n\n" + end + tail
    left = re.findall(r"^\.\. begin generated: (\S+)$", document, re.M)
    missing = [name for name in left if name not in blocks]
    if missing:
        fail(f"no figures for the blocks {', '.join(missing)}")
    return document


def read_fragment(path, what):
    try:
        with open(path) as fragment:
            text = fragment.read()
    except OSError as error:
        fail(f"{what}: {error}")
    if not text.strip():
        fail(f"{what}: {path} is empty")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off report.json")
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the tree stage")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--clocks", required=True, help="clock table of offset_merge.tcl")
    parser.add_argument("--hold", required=True, help="table of hold_report.tcl")
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    global RUN
    RUN = args.run

    size, pins, obstructions = read_lef(args.lef)
    with open(args.signoff) as report_file:
        report = json.load(report_file)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)

    blocks = {
        "outline": outline_block(size, obstructions),
        "pins": pins_block(size, pins),
        "supply": supply_block(pins, limits),
        "ir": ir_block(report),
        "clocks": read_fragment(args.clocks, "clock table"),
        "skew": skew_block(report),
        "slack": slack_block(report),
        "scan": scan_block(args.chains),
        "hold": read_fragment(args.hold, "hold buffer table"),
        "pending": pending_block(args.pending),
    }
    with open(args.doc) as document_file:
        document = document_file.read()
    document = splice(document, blocks)
    with open(args.doc, "w") as document_file:
        document_file.write(document)
    print(f"datasheet: {len(blocks)} blocks of run {RUN} written into {args.doc}")


RUN = ""

if __name__ == "__main__":
    main()
