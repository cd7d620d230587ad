# ============================================================================
# views_compare.py    worst slacks of the views against sign-off
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--odb", required=True, help="final database that the views come from")
parser.add_argument("--results", required=True, help="folder of the view timing results, MODE_CORNER.txt")
parser.add_argument("--sdc", required=True, help="view SDC pattern with MODE and CORNER")
parser.add_argument("--modes", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--share", type=float, default=0.02, help="limit as a share of the mode's shortest period")
parser.add_argument("--table", required=True)
arguments = parser.parse_args()

faults = []

# ----------------------------------------------------------------------------
# Sign-off figures of the same database
# ----------------------------------------------------------------------------

try:
    with open(arguments.report) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    sys.exit(f"views: cannot read the sign-off report {arguments.report}: {error}")
figures = report.get("figures", {})

digest = hashlib.sha256()
with open(arguments.odb, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
# An ECO's report also names the database it started from. The signed one
# is the database beside the signed GDS.
inputs = report.get("inputs", {})
layout_dirs = {os.path.dirname(key) for key in inputs if key.endswith(".gds")}
signed = [(key, value) for key, value in inputs.items()
          if key.endswith(".odb") and os.path.dirname(key) in layout_dirs]
if len(signed) != 1:
    faults.append(f"the sign-off report names {len(signed)} databases beside its GDS among its inputs")
elif os.path.normpath(signed[0][0]) != os.path.normpath(arguments.odb):
    faults.append(f"the sign-off report is of {signed[0][0]}, not of {arguments.odb}")
elif signed[0][1] != digest.hexdigest():
    faults.append(f"the sign-off report is of another database than {arguments.odb}")

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

rows = []
for mode in arguments.modes.split():
    for corner in arguments.corners.split():
        sdc = arguments.sdc.replace("MODE", mode).replace("CORNER", corner)
        periods = []
        if os.path.exists(sdc):
            with open(sdc) as handle:
                periods = [float(value) for value in re.findall(r"^create_clock .*-period ([0-9.]+)", handle.read(), re.M)]
        limit = arguments.share * min(periods) if periods else None
        if limit is None:
            faults.append(f"{sdc} defines no clock")

        views = {}
        result = os.path.join(arguments.results, f"{mode}_{corner}.txt")
        if os.path.exists(result):
            with open(result) as handle:
                words = handle.read().split()
            if len(words) == 4 and words[:2] == [mode, corner]:
                views = {"setup": float(words[2]), "hold": float(words[3])}
            else:
                faults.append(f"unread result in {result}")
        for check in ("setup", "hold"):
            view = views.get(check)
            key = f"{check}_slack_{mode}_{corner}_ns"
            signoff = figures.get(key)
            signoff = None if signoff is None else 1000.0 * signoff
            difference = None if view is None or signoff is None else view - signoff
            verdict = "ok"
            if view is None:
                verdict = "MISSING VIEW"
            elif signoff is None:
                verdict = "MISSING SIGN-OFF"
            elif limit is None or abs(difference) > limit:
                verdict = "OVER"
            if verdict != "ok":
                faults.append(f"{mode} {corner} {check}: {verdict.lower()}")
            rows.append((mode, corner, check, view, signoff, difference, limit, verdict))

def number(value):
    return "-" if value is None else f"{round(value, 2) + 0.0:.2f}"

lines = [f"{'mode':<8} {'corner':<6} {'check':<6} {'views_ps':>9} {'signoff_ps':>11} {'diff_ps':>8} {'limit_ps':>9}  verdict"]
for mode, corner, check, view, signoff, difference, limit, verdict in rows:
    lines.append(f"{mode:<8} {corner:<6} {check:<6} {number(view):>9} {number(signoff):>11} "
                 f"{number(difference):>8} {number(limit):>9}  {verdict}")
for fault in faults:
    lines.append(f"fault: {fault}")
lines.append(f"views_compare: {len(faults)} faults")

with open(arguments.table, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
