# ============================================================================
# layout_changes.py    cells and nets that differ between two DEF files
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the layout before the ECO")
parser.add_argument("--eco", required=True, help="DEF of the layout after the ECO")
parser.add_argument("--report", required=True)
args = parser.parse_args()

PIN = re.compile(r"\( (\S+) (\S+) \)")
PLACE = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


# Master and place of every cell in the COMPONENTS section, fill left out
def read_cells(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = PLACE.match(line.strip())
            if match and not match.group(2).startswith("FILLER"):
                cells[match.group(1)] = match.group(2, 3, 4, 5)
    if not cells:
        sys.exit(f"layout_changes.py: no cells read from {path}")
    return cells


# Pins and routing text of every net in the NETS section
def read_nets(path):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            line = line.strip()
            if line.startswith("- "):
                name = line.split()[1]
                text = [line]
            elif name is not None:
                text.append(line)
            if name is not None and line.endswith(";"):
                whole = " ".join(text)
                head, _, routing = whole.partition("+ ROUTED")
                nets[name] = (frozenset(PIN.findall(head)), routing)
                name = None
    if not nets:
        sys.exit(f"layout_changes.py: no nets read from {path}")
    return nets


base_cells = read_cells(args.base)
eco_cells = read_cells(args.eco)
cells_added = sorted(set(eco_cells) - set(base_cells))
cells_removed = sorted(set(base_cells) - set(eco_cells))
cells_moved = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])

base = read_nets(args.base)
eco = read_nets(args.eco)

gone = sorted(set(base) - set(eco))
new = sorted(set(eco) - set(base))
changed_pins = []
rerouted = []
for name in sorted(set(base) & set(eco)):
    pins_before, routing_before = base[name]
    pins_after, routing_after = eco[name]
    if pins_before != pins_after:
        changed_pins.append(name)
    elif routing_before != routing_after:
        rerouted.append(name)

with open(args.report, "w") as handle:
    handle.write(f"# Layout of {args.eco} against {args.base}, written by eco/layout_changes.py\n")
    handle.write(f"cells_added={len(cells_added)}\n")
    handle.write(f"cells_removed={len(cells_removed)}\n")
    handle.write(f"cells_moved={len(cells_moved)}\n")
    handle.write(f"nets_base={len(base)}\n")
    handle.write(f"nets_eco={len(eco)}\n")
    handle.write(f"nets_new={len(new)}\n")
    handle.write(f"nets_gone={len(gone)}\n")
    handle.write(f"nets_pins_changed={len(changed_pins)}\n")
    handle.write(f"nets_rerouted_same_pins={len(rerouted)}\n")
    handle.write(f"nets_unchanged={len(base) - len(gone) - len(changed_pins) - len(rerouted)}\n")
    for title, names in (("cells added", cells_added), ("cells removed", cells_removed),
                         ("cells moved or resized", cells_moved), ("nets new", new), ("nets gone", gone),
                         ("nets with changed pins", changed_pins), ("nets rerouted with the same pins", rerouted)):
        handle.write(f"\n# {title}\n")
        for name in names:
            handle.write(f"{name}\n")

print(f"layout_changes: {len(cells_added)} cells added, {len(cells_removed)} removed, {len(cells_moved)} moved; "
      f"{len(new)} nets new, {len(gone)} gone, {len(changed_pins)} with changed pins, "
      f"{len(rerouted)} rerouted with the same pins")

# Cells of the base layout stay where they are.
if cells_moved:
    sys.exit(f"layout_changes.py: {len(cells_moved)} cells moved or resized, first {cells_moved[0]}")
