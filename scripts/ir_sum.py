#!/usr/bin/env python3
"""Sums the static IR drop of the top and of the partition for each supply.

A partition's cells see the top's drop at its pins plus its own, so the sum
of the two levels' worst drops, each from its own whole sign-off run, must
stay within the 3% of the supply that the specification allows (design
review R13). Each report must hold a finished 'ir' check with one
'drop/NET' item for VDD and one for VSS that states its drop in percent;
anything else fails.

usage: ir_sum.py PARTITION_REPORT.json TOP_REPORT.json [--limit PCT]
       ir_sum.py --self-test
"""

import json
import os
import re
import sys
import tempfile

SUPPLIES = ("VDD", "VSS")
LIMIT_PCT = 3.0


class Unreadable(Exception):
    pass


def drops(path):
    """The drop of each supply in percent, from one run's report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("ir") if isinstance(report, dict) else None
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path}: the ir check ended '{check.get('status')}'")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = re.match(r"^\s*([0-9]+(?:\.[0-9]+)?) %", item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: cannot read the drop in '{item.get('text', '')}'")
        if net in found:
            raise Unreadable(f"{path}: {name} stands twice")
        found[net] = float(match.group(1))
    for net in SUPPLIES:
        if net not in found:
            raise Unreadable(f"{path}: no drop/{net} item")
    return found


def judge(partition, top, limit):
    """Prints one line for each supply and returns the number of misses."""
    lower = drops(partition)
    upper = drops(top)
    misses = 0
    for net in SUPPLIES:
        total = lower[net] + upper[net]
        verdict = "PASS" if total <= limit else "MISS"
        misses += verdict == "MISS"
        print(f"check: {verdict} ir_sum {net}: top {upper[net]:.4f} % + partition "
              f"{lower[net]:.4f} % = {total:.4f} % (at most {limit} %)")
    return misses


def self_test():
    """The check must pass a good pair and fail each damaged one."""
    def report(items, status="fail"):
        return {"checks": {"ir": {"status": status, "items": items}}}

    def item(net, pct):
        return {"name": f"drop/{net}", "status": "fail", "text": f"{pct} % (at most 0.75), 1.0 mV at x (1, 2)"}

    good = report([item("VDD", 0.5), item("VSS", 0.6)])
    cases = {
        "good": (good, report([item("VDD", 1.0), item("VSS", 1.2)]), True),
        "over": (good, report([item("VDD", 2.6), item("VSS", 1.2)]), False),
        "no_ir": (good, {"checks": {}}, False),
        "crashed": (good, report([], status="error"), False),
        "no_vss": (report([item("VDD", 0.5)]), good, False),
        "unparsed": (report([item("VDD", 0.5), {"name": "drop/VSS", "text": "n/a"}]), good, False),
        "not_json": ("{", good, False),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (lower, upper, should_pass) in cases.items():
            paths = []
            for level, content in (("partition", lower), ("top", upper)):
                path = os.path.join(folder, f"{name}.{level}.json")
                with open(path, "w") as handle:
                    handle.write(content if isinstance(content, str) else json.dumps(content))
                paths.append(path)
            try:
                passed = judge(*paths, LIMIT_PCT) == 0
            except Unreadable as error:
                print(f"check: MISS ir_sum: {error}")
                passed = False
            if passed == should_pass:
                print(f"case {name}: {'passed' if passed else 'failed'} as expected")
            else:
                print(f"case {name}: NOT CAUGHT, {'passed' if passed else 'failed'}")
                failures += 1
    print(f"ir_sum self-test: {len(cases)} cases, {failures} wrong")
    return failures


def main():
    arguments = sys.argv[1:]
    if arguments == ["--self-test"]:
        sys.exit(1 if self_test() else 0)
    limit = LIMIT_PCT
    if len(arguments) == 4 and arguments[2] == "--limit":
        limit = float(arguments[3])
        arguments = arguments[:2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    try:
        misses = judge(arguments[0], arguments[1], limit)
    except Unreadable as error:
        print(f"check: MISS ir_sum: {error}")
        sys.exit(1)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
