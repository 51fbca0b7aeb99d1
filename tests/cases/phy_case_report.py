"""Writes a faulty copy of the copy's sign-off report for the PHY trial's cases.

other_gds: every input hash changed, as in a report of another GDS file.
lvs_failed: the lvs check marked as failed.
"""

import json
import sys

fault, source, target = sys.argv[1:4]
with open(source) as handle:
    report = json.load(handle)

if fault == "other_gds":
    report["inputs"] = {path: "0" * 64 for path in report["inputs"]}
elif fault == "lvs_failed":
    report["checks"]["lvs"]["status"] = "fail"
else:
    sys.exit(f"unknown fault {fault}")

with open(target, "w") as handle:
    json.dump(report, handle, indent=1)
