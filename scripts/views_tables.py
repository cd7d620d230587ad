# ============================================================================
# views_tables.py    integration tables from a build's views and reports
# ============================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="run name that the tables are labelled with")
parser.add_argument("--pins", required=True, help="outline and pin dump of the views check")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--clock-tree", required=True, help="clock tree report of the final checks")
parser.add_argument("--timing", required=True, help="folder of the view timing results")
parser.add_argument("--compare", required=True, help="timing comparison table of the views")
parser.add_argument("--chains", required=True, help="scan chain description")
parser.add_argument("--modes", default="func shift capture")
parser.add_argument("--corners", default="SS TT FF")
arguments = parser.parse_args()

missing = [path for path in (arguments.pins, arguments.report, arguments.clock_tree, arguments.compare,
                             arguments.chains) if not os.path.exists(path)]
if missing:
    sys.exit(f"views_tables: missing {', '.join(missing)}")

with open(arguments.report) as handle:
    figures = json.load(handle).get("figures", {})

def figure(key, scale=1.0, digits=1):
    if key not in figures:
        sys.exit(f"views_tables: the sign-off report has no figure {key}")
    return f"{figures[key] * scale:,.{digits}f}"

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    print("\n".join(lines))

def base(name):
    return re.sub(r"\[\d+\]$", "", name)

# ----------------------------------------------------------------------------
# Outline, pins and supply straps
# ----------------------------------------------------------------------------

outline = None
ports = {}
shapes = defaultdict(list)
with open(arguments.pins) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["outline", "db"]:
            outline = [int(word) for word in words[2:6]]
        elif words[:2] == ["port", "db"]:
            ports[words[2]] = (words[3], words[4])
        elif words[:2] == ["pin", "db"]:
            shapes[words[2]].append((words[3],) + tuple(int(word) for word in words[4:8]))
if outline is None or not shapes:
    sys.exit(f"views_tables: no outline or pins of the database in {arguments.pins}")
width, height = outline[2] / 1000, outline[3] / 1000
table(f"Outline ({arguments.run})", ["Quantity", "Value"],
      [["width, west to east", f"{width:.3f} um"], ["height, south to north", f"{height:.3f} um"],
       ["area", f"{width * height:,.0f} um2"], ["aspect", f"{width / height:.3f}"]])

def edge(box):
    layer, x0, y0, x1, y1 = box
    if x0 == 0:
        return "west", y0, y1
    if x1 == outline[2]:
        return "east", y0, y1
    if y1 == outline[3]:
        return "north", x0, x1
    if y0 == 0:
        return "south", x0, x1
    return "inside", x0, x1

groups = {}
for name, boxes in shapes.items():
    if ports.get(name, ("", ""))[1] in ("power", "ground"):
        continue
    for box in boxes:
        side, low, high = edge(box)
        key = (side, base(name))
        entry = groups.setdefault(key, {"bits": set(), "layers": set(), "low": low, "high": high,
                                        "direction": ports.get(name, ("?",))[0]})
        entry["bits"].add(name)
        entry["layers"].add(box[0])
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
order = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}
rows = []
for (side, name), entry in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[1]["low"])):
    rows.append([side, f"``{name}``", entry["direction"], len(entry["bits"]), " ".join(sorted(entry["layers"])),
                 f"{entry['low'] / 1000:.1f} to {entry['high'] / 1000:.1f}"])
table(f"Pin map ({arguments.run}), span in um from the south-west corner along the edge",
      ["Edge", "Port", "Dir", "Bits", "Layer", "Span"], rows)

rows = []
for name, boxes in sorted(shapes.items()):
    if ports.get(name, ("", ""))[1] not in ("power", "ground"):
        continue
    for layer in sorted({box[0] for box in boxes}):
        straps = sorted(box for box in boxes if box[0] == layer)
        strap_widths = sorted({box[3] - box[1] for box in straps})
        starts = [box[1] for box in straps]
        pitch = sorted({b - a for a, b in zip(starts, starts[1:])})
        rows.append([name, layer, len(straps), "/".join(f"{value / 1000:.2f}" for value in strap_widths),
                     "/".join(f"{value / 1000:.2f}" for value in pitch) or "-",
                     f"{straps[0][1] / 1000:.2f} to {straps[-1][3] / 1000:.2f}",
                     f"{straps[0][2] / 1000:.2f} to {straps[0][4] / 1000:.2f}"])
table(f"Supply pins ({arguments.run}), in um", ["Net", "Layer", "Straps", "Width", "Pitch", "x", "y"], rows)

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------

rows = []
corners = arguments.corners.split()
for mode in arguments.modes.split():
    for clock in ("clk_core", "clk_tx", "hclk", "scan_clk"):
        keys = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for corner in corners]
        if not any(key in figures for key in keys):
            continue
        rows.append([clock, mode] + [figure(key, 1000.0) for key in keys])
table(f"Mean clock arrival at the registers in ps, port driver included ({arguments.run})",
      ["Clock", "Mode"] + corners, rows)

rows = []
with open(arguments.clock_tree) as handle:
    for line in handle:
        words = line.split()
        if len(words) >= 8 and words[0] in arguments.modes.split() and words[2] != "controller":
            domain = f"{words[2]}, macro pins" if words[8:] == ["macro", "pins"] else words[2]
            rows.append([words[1], words[0], domain, words[3], f"{float(words[4]):.1f} to {float(words[6]):.1f}",
                         words[7]])
if not rows:
    sys.exit(f"views_tables: no domains in {arguments.clock_tree}")
table(f"Insertion from the clock port at SS in ps, port driver excluded ({arguments.run})",
      ["Clock", "Mode", "Domain", "Sinks", "Insertion", "Skew"], rows)

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

def port_slacks(mode, corner):
    path = os.path.join(arguments.timing, f"{mode}_{corner}_ports.txt")
    if not os.path.exists(path):
        sys.exit(f"views_tables: missing {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            name, direction, setup, hold = line.split()
            found[name] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return found

def worst(values):
    values = [value for value in values if value is not None]
    return f"{min(values):.1f}" if values else "-"

rows = []
for mode in arguments.modes.split():
    slow = port_slacks(mode, "SS")
    fast = port_slacks(mode, "FF")
    # Test pins get a row each, since scan_en and scan_in reach different registers
    families = defaultdict(set)
    for name, (direction, _, _) in slow.items():
        family = base(name) if name.startswith(("scan_", "test_")) else name.split("_")[0]
        families[(family, direction)].add(name)
    for (prefix, direction), names in sorted(families.items()):
        bases = sorted({base(name) for name in names})
        label = f"``{prefix}_*``" if len(bases) > 2 else ", ".join(f"``{name}``" for name in bases)
        setup = worst(slow[name][1] for name in names)
        hold = worst(slow[name][2] for name in names)
        fast_hold = worst(fast[name][2] for name in names if name in fast)
        if setup == hold == fast_hold == "-":
            continue
        rows.append([mode, label, direction, setup, hold, fast_hold])
table(f"Worst port slack in ps through the views ({arguments.run})",
      ["Mode", "Ports", "Dir", "Setup SS", "Hold SS", "Hold FF"], rows)

# ----------------------------------------------------------------------------
# Views against sign-off, scan chains, power
# ----------------------------------------------------------------------------

rows = []
with open(arguments.compare) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 8 and words[0] in arguments.modes.split():
            rows.append(words[:7] + [words[7]])
if not rows:
    sys.exit(f"views_tables: no rows in {arguments.compare}")
table(f"Worst slacks of the views against sign-off in ps ({arguments.run})",
      ["Mode", "Corner", "Check", "Views", "Sign-off", "Difference", "Limit", "Verdict"], rows)

rows = []
with open(arguments.chains) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 6 and words[0].isdigit():
            rows.append([words[0], words[1], f"``{words[2]}``", f"``{words[3]}``", words[4],
                         "inverts" if words[5] == "inverting" else "true"])
if not rows:
    sys.exit(f"views_tables: no chains in {arguments.chains}")
table(f"Scan chains ({arguments.run})", ["Chain", "Domain", "In", "Out", "Flops", "Data"], rows)

table(f"Power and supply drop at SS ({arguments.run})", ["Figure", "Value"],
      [["total power, workload", f"{figure('power_mw')} mW"],
       ["of which macros", f"{figure('macro_power_mw')} mW"],
       ["of which clock network", f"{figure('clock_power_mw')} mW"],
       ["leakage", f"{figure('leakage_power_mw')} mW"],
       ["worst static drop, either rail", f"{figure('ir_drop_pct', 1.0, 2)}% ({figure('ir_drop_mv', 1.0, 1)} mV)"]])
