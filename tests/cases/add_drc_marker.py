#!/usr/bin/env python3
# ============================================================================
# add_drc_marker.py    Bad DRC case: one short added to a router report
# ============================================================================

import shutil
import sys

source, target = sys.argv[1:3]
shutil.copyfile(source, target)
with open(target, "a") as report:
    report.write("violation type: Short\n"
                 "\tsrcs: net:_000001_ net:_000002_\n"
                 "\tbbox = (50.0850, 124.9200) - (50.1290, 124.9380) on Layer M2\n")
