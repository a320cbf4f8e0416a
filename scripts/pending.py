# ============================================================================
# pending.py    Pending rows and the verdict of a check script
# ============================================================================

import fnmatch
import os
import sys


class Ledger:
    def __init__(self, path, prefixes=("flow:", "layout:")):
        self.rows = {}
        self.used = set()
        self.prefixes = prefixes
        self.failures = []
        self.misses = []
        self.checks = 0
        if not os.path.isfile(path):
            sys.exit(f"FAIL  missing pending list {path}")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                words = line.split(None, 1)
                if len(words) < 2 or not words[1].strip():
                    sys.exit(f"FAIL  {path}:{number}: row without a reason")
                self.rows[words[0]] = words[1].strip()

    def listed(self, key):
        for pattern, reason in self.rows.items():
            if fnmatch.fnmatchcase(key, pattern):
                self.used.add(pattern)
                return pattern, reason
        return None

    def check(self, key, passed, detail):
        self.checks += 1
        if passed:
            print(f"pass  {key:<34} {detail}")
            return
        row = self.listed(key)
        if row:
            self.misses.append(key)
            print(f"miss  {key:<34} {detail}")
            print(f"      listed as {row[0]}: {row[1]}")
        else:
            self.failures.append(key)
            print(f"FAIL  {key:<34} {detail}")

    def finish(self):
        stale = [key for key in self.rows if key.startswith(self.prefixes) and key not in self.used]
        for key in stale:
            print(f"note  pending row {key} covers no failure and can be removed")
        if self.failures:
            print(f"FAILED {len(self.failures)} of {self.checks} checks")
            return 1
        print(f"PASSED {self.checks} checks, {len(self.misses)} listed misses")
        return 0
