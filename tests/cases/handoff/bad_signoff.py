#!/usr/bin/env python3
# Usage: bad_signoff.py IN.json OUT.json KEY [SHIFT_NS]
# Shifts one of sign-off's figures, or drops it when no shift is given.
import json
import sys

report = json.load(open(sys.argv[1]))
key = sys.argv[3]
if len(sys.argv) > 4:
    report["figures"][key] += float(sys.argv[4])
else:
    del report["figures"][key]
json.dump(report, open(sys.argv[2], "w"), indent=1)
