#!/usr/bin/env python3
# ============================================================================
# spoil_kit_update.py    Bad kit case: one M3 table or mark undone
# ============================================================================

import argparse
import gzip
import os
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("kit", help="updated kit folder")
parser.add_argument("target", help="folder for the spoilt copy")
parser.add_argument("--fault", choices=("rules", "mark"), default="rules")
arguments = parser.parse_args()

kit = Path(arguments.kit)
target = Path(arguments.target)
if target.exists():
    shutil.rmtree(target)
(target / "lib").mkdir(parents=True)
for path in kit.iterdir():
    if path.is_file():
        shutil.copyfile(path, target / path.name)

# Libraries are linked, but for the one that loses its mark
spoilt_library = "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
for path in (kit / "lib").iterdir():
    if arguments.fault == "mark" and path.name == spoilt_library:
        with gzip.open(path, "rt", encoding="ascii") as stream:
            text = stream.read()
        text, count = re.subn(r"(cell \(INVx1_ASAP7_75t_SL\) \{\n)\s*dont_use : true;\n", r"\1", text)
        if count != 1:
            raise SystemExit("spoil_kit_update.py: no dont_use mark of INVx1_ASAP7_75t_SL found")
        with gzip.open(target / "lib" / path.name, "wt", encoding="ascii") as stream:
            stream.write(text)
    else:
        os.symlink(path.resolve(), target / "lib" / path.name)

# The first M3 capacitance table goes back to the installed values
if arguments.fault == "rules":
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    installed = (platform / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    updated = (target / "rcx_patterns.rules").read_text().splitlines(keepends=True)
    start = updated.index("Metal 3 OVER 0\n")
    end = updated.index("END DIST\n", start)
    updated[start:end] = installed[start:end]
    (target / "rcx_patterns.rules").write_text("".join(updated))
    print(f"spoil_kit_update.py: rules lines {start + 1} to {end} of metal 3 left unscaled")
else:
    print(f"spoil_kit_update.py: dont_use of INVx1_ASAP7_75t_SL taken out of {spoilt_library}")
