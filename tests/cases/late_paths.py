#!/usr/bin/env python3
# ============================================================================
# late_paths.py    Path report with every setup slack made smaller
# ============================================================================

import argparse
import json
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", type=Path)
parser.add_argument("target", type=Path)
parser.add_argument("--ps", type=float, default=50.0)
args = parser.parse_args()

shutil.rmtree(args.target, ignore_errors=True)
args.target.mkdir(parents=True)
for name in ("nets.tsv", "sources.txt", "hold_paths.json"):
    shutil.copy(args.source / name, args.target / name)

# Ends table, slack in ps
rows = []
for line in (args.source / "ends.tsv").read_text().splitlines():
    fields = line.split("\t")
    if len(fields) == 5 and fields[0] == "setup":
        fields[2] = f"{float(fields[2]) - args.ps:.4f}"
    rows.append("\t".join(fields))
(args.target / "ends.tsv").write_text("\n".join(rows) + "\n")

# Path reports, slack in seconds
text = (args.source / "setup_paths.json").read_text()
decoder = json.JSONDecoder()
position = 0
documents = []
while True:
    while position < len(text) and text[position].isspace():
        position += 1
    if position == len(text):
        break
    document, position = decoder.raw_decode(text, position)
    for check in document["checks"]:
        check["slack"] -= args.ps * 1e-12
    documents.append(json.dumps(document))
(args.target / "setup_paths.json").write_text("\n".join(documents) + "\n")
print(f"late_paths.py: setup slack of {len(documents)} paths lowered by {args.ps:g} ps")
