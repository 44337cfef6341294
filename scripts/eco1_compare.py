#!/usr/bin/env python3
"""Tables of an ECO top against its released top, for the ECO record.

usage: eco1_compare.py RELEASED_REPORT ECO_REPORT RELEASED_ENDPOINTS ECO_ENDPOINTS

The reports are the sign-off command's report.json of both tops; the endpoint
lists are what flow/eco1/endpoints.tcl writes. Prints the worst setup and hold
slack per mode and corner, before and after, and the released endpoints whose
worst slack moved by 2 ps or more.
"""
import csv
import json
import sys


def figures(path):
    with open(path) as handle:
        report = json.load(handle)
    found = {key: value for key, value in report.get("figures", {}).items()
             if key.startswith(("setup_slack_", "hold_slack_"))}
    if not found:
        sys.exit(f"{path}: no slack figures")
    return found


def endpoints(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return {(row["check"], row["endpoint"]): float(row["slack_ps"]) for row in rows}


def main(released_report, eco_report, released_endpoints, eco_endpoints):
    before = figures(released_report)
    after = figures(eco_report)
    print("| figure | released (ns) | ECO (ns) |")
    print("|---|---|---|")
    for key in sorted(set(before) | set(after)):
        print(f"| {key} | {before.get(key, '-')} | {after.get(key, '-')} |")

    old = endpoints(released_endpoints)
    new = endpoints(eco_endpoints)
    moved = []
    for key, slack in old.items():
        if key[1].startswith("eco1_") or key not in new:
            continue
        if abs(new[key] - slack) >= 2.0:
            moved.append((new[key] - slack, key, slack, new[key]))
    moved.sort()
    print()
    print(f"released endpoints within reach in both: {len(set(old) & set(new))}, moved by 2 ps or more: {len(moved)}")
    print("| check | endpoint | released (ps) | ECO (ps) | change (ps) |")
    print("|---|---|---|---|---|")
    for change, (check, name), slack, now in moved[:10] + moved[-5:] if len(moved) > 15 else moved:
        print(f"| {check} | {name} | {slack:.1f} | {now:.1f} | {change:+.1f} |")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
