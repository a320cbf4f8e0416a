#!/usr/bin/env python3
# ============================================================================
# strip_drc_run.py    Bad DRC run folder: windows, report or a rule changed
# ============================================================================

import glob
import json
import os
import shutil
import sys

source, target, part = sys.argv[1:4]
parts = ("windows", "one_window", "report", "rule")
if part not in parts:
    sys.exit(f"strip_drc_run.py: part is one of {', '.join(parts)}, not {part}")

# Window GDS files are linked, not copied, because each is about 10 MB
os.makedirs(os.path.join(target, "drc"))
windows = sorted(glob.glob(os.path.join(source, "drc", "window*.gds")))
if not windows or not os.path.isfile(os.path.join(source, "report.json")):
    sys.exit(f"strip_drc_run.py: {source} is not a complete DRC run")
if part == "windows":
    windows = []
elif part == "one_window":
    windows = windows[1:]
for window in windows:
    os.symlink(os.path.abspath(window), os.path.join(target, "drc", os.path.basename(window)))

shutil.copyfile(os.path.join(source, "drc", "violations.txt"), os.path.join(target, "drc", "violations.txt"))
if part == "report":
    sys.exit(0)

# Rule case: the first marker's rule is judged, as if stock blocks kept it
with open(os.path.join(source, "report.json")) as handle:
    report = json.load(handle)
if part == "rule":
    with open(os.path.join(source, "drc", "violations.txt")) as handle:
        rules = [line.split()[0] for line in handle if line.strip()]
    drc = report["checks"]["drc"]
    drc["status"] = "fail"
    drc["items"].append({"name": f"rule/{rules[0]}", "status": "fail",
                         "text": f"{rules.count(rules[0])} markers"})
    drc["figures"]["drc_violations"]["value"] = rules.count(rules[0])
with open(os.path.join(target, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)
