#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys

# WNS against sign-off's, and each port's slack against the source
# constraints', in ps.
WNS_TOLERANCE = 2.0
PORT_TOLERANCE = 1.0
# The top's model against its netlist at the link and AHB ports, as a share
# of the port's clock period.
MODEL_TOLERANCE = 0.01
MODEL_PORTS = {"nav_": "core_clk", "ahb_": "hclk"}


class Verdict:
    def __init__(self, check):
        self.check = check
        self.misses = 0

    def line(self, text, miss=False):
        self.misses += miss
        print(f"handoff: {self.check}: {text}{'  MISS' if miss else ''}")

    def finish(self):
        failed = self.misses > 0
        self.line(f"{self.misses} misses" if failed else "pass", failed)
        return 1 if failed else 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_table(path):
    """Port slacks and WNS of a timer session, by (port, side)."""
    table = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("input", "output"):
                table[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
            elif fields[0] == "wns":
                table[("wns", fields[1])] = float(fields[2])
    return table


# MANIFEST
def check_manifest(args):
    verdict = Verdict("manifest")
    path = os.path.join(args.dir, "MANIFEST.tsv")
    if not os.path.exists(path):
        verdict.line(f"{path} is missing", True)
        return verdict.finish()
    listed = {}
    commits = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("file\t"):
                continue
            name, digest, commit = line.rstrip("\n").split("\t")
            listed[name] = digest
            commits.add(commit)
    present = set()
    for root, _, files in os.walk(args.dir):
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), args.dir)
            if not relative.startswith("MANIFEST.tsv"):
                present.add(relative)
    for name in sorted(present - set(listed)):
        verdict.line(f"{name} is not listed", True)
    for name in sorted(set(listed) - present):
        verdict.line(f"{name} is listed but missing", True)
    for name in sorted(present & set(listed)):
        if sha256(os.path.join(args.dir, name)) != listed[name]:
            verdict.line(f"{name} differs from its listed sha256", True)
    if len(commits) != 1:
        verdict.line(f"the files name {len(commits)} commits", True)
    verdict.line(f"{len(listed)} files, commit {', '.join(sorted(commits))}")
    return verdict.finish()


# OUTLINES
def def_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                return [int(value) / units for value in match.groups()]
    raise ValueError(f"no DIEAREA in {path}")


def lef_outline(path, cell):
    text = open(path).read()
    macro = re.search(rf"MACRO {re.escape(cell)}\n(.*?)\nEND {re.escape(cell)}", text, re.S)
    if not macro:
        raise ValueError(f"no MACRO {cell} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    origin = re.search(r"ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body)
    foreign = re.search(r"FOREIGN \S+ (-?[\d.]+) (-?[\d.]+) ;", body)
    x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    if foreign:
        x0, y0 = x0 + float(foreign.group(1)), y0 + float(foreign.group(2))
    return [x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2))]


def gds_outline(path, cell):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        raise ValueError(f"top cells {tops}, not {cell}")
    box = layout.top_cell().dbbox()
    return [box.left, box.bottom, box.right, box.top]


def check_outline(args):
    verdict = Verdict(f"outline {args.level}")
    die = def_die(args.def_file)
    verdict.line("DEF die %.3f %.3f %.3f %.3f um" % tuple(die))
    for label, reader, path in (("LEF", lef_outline, args.lef), ("GDS", gds_outline, args.gds)):
        try:
            outline = reader(path, args.cell or args.level)
        except (OSError, ValueError, AttributeError, RuntimeError) as error:
            verdict.line(f"{label} {path}: {error}", True)
            continue
        apart = max(abs(a - b) for a, b in zip(outline, die))
        verdict.line("%s %.3f %.3f %.3f %.3f um, %.4f um from the die" % (label, *outline, apart), apart > 0.001)
    return verdict.finish()


def check_merged(args):
    import klayout.db as db

    verdict = Verdict("merged stream")
    top = db.Layout()
    top.read(args.top)
    partition = db.Layout()
    partition.read(args.partition)
    own = partition.top_cell()
    merged = top.cell(own.name)
    if merged is None:
        verdict.line(f"{args.top} holds no cell {own.name}", True)
        return verdict.finish()
    instances = sum(1 for inst in top.top_cell().each_inst() if inst.cell.name == own.name)
    verdict.line(f"{instances} instances of {own.name}", instances != 4)

    def shapes(layout, cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    merged_shapes = shapes(top, merged)
    own_shapes = shapes(partition, own)
    verdict.line(f"{merged_shapes} shapes in the merged {own.name}, {own_shapes} in its own stream",
                 merged_shapes != own_shapes or own_shapes == 0)
    verdict.line(f"outline {merged.dbbox()} against {own.dbbox()}", merged.dbbox() != own.dbbox())
    return verdict.finish()


# CONSTRAINTS
FORBIDDEN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff|-reference_pin")


def check_standalone(args):
    verdict = Verdict("stand-alone constraints")
    for path in args.files:
        lines = open(path).read().splitlines()
        found = [f"line {number}: {text.strip()}" for number, text in enumerate(lines, 1) if FORBIDDEN.search(text)]
        clocks = sum(1 for text in lines if text.startswith("create_clock"))
        for finding in found:
            verdict.line(f"{os.path.basename(path)} {finding}", True)
        if not clocks:
            verdict.line(f"{os.path.basename(path)} creates no clock", True)
    verdict.line(f"{len(args.files)} files")
    return verdict.finish()


def check_timing(args):
    verdict = Verdict(f"timing {args.run}")
    level, mode, corner = args.run.split(".")
    try:
        source = read_table(args.source)
        figures = read_table(args.figures)
    except OSError as error:
        verdict.line(str(error), True)
        return verdict.finish()

    # Sign-off's figures, which must be of the same layout
    try:
        report = json.load(open(args.signoff))
    except (OSError, ValueError) as error:
        verdict.line(f"sign-off figures: {error}", True)
        return verdict.finish()
    layouts = [digest for name, digest in report.get("inputs", {}).items() if name.endswith(f"/{level}.def")]
    if not layouts:
        verdict.line(f"{args.signoff} names no DEF of {level}", True)
    elif layouts[0] != sha256(args.def_file):
        verdict.line(f"{args.signoff} is of another layout than {args.def_file}", True)
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_{mode}_{corner}_ns"
        value = report.get("figures", {}).get(key)
        if value is None:
            verdict.line(f"sign-off has no {key}", True)
            continue
        signoff = 1000.0 * value
        here = figures[("wns", side)]
        verdict.line("%s WNS %+.2f ps, sign-off %+.2f ps (tolerance %.1f)" % (check, here, signoff, WNS_TOLERANCE),
                     abs(here - signoff) > WNS_TOLERANCE)

    # Port by port against the source constraints
    ports = [key for key in source if key[0] != "wns"]
    worst = 0.0
    for key in ports:
        if key not in figures:
            verdict.line(f"{key[0]} {key[1]} is not timed", True)
        elif (source[key] is None) != (figures[key] is None):
            verdict.line(f"{key[0]} {key[1]}: {figures[key]} ps, source constraints {source[key]} ps", True)
        elif source[key] is not None:
            apart = abs(figures[key] - source[key])
            worst = max(worst, apart)
            if apart > PORT_TOLERANCE:
                verdict.line(f"{key[0]} {key[1]}: {figures[key]:+.2f} ps, source constraints {source[key]:+.2f} ps", True)
    verdict.line("%d port slacks, at most %.2f ps from the source constraints (tolerance %.1f)"
                 % (len(ports), worst, PORT_TOLERANCE))
    return verdict.finish()


def check_model(args):
    verdict = Verdict(f"model {args.corner}")
    periods = {}
    for text in open(args.sdc):
        match = re.match(r"create_clock -name (\S+) -period ([\d.]+)", text)
        if match:
            periods[match.group(1)] = float(match.group(2))
    try:
        model = read_table(args.model)
        figures = read_table(args.figures)
    except OSError as error:
        verdict.line(str(error), True)
        return verdict.finish()
    for prefix, clock in MODEL_PORTS.items():
        limit = MODEL_TOLERANCE * periods[clock]
        keys = [key for key in figures if key[0].startswith(prefix)]
        worst = 0.0
        for key in keys:
            if key not in model or (model[key] is None) != (figures[key] is None):
                verdict.line(f"{key[0]} {key[1]}: model {model.get(key, 'absent')}, netlist {figures[key]}", True)
            elif figures[key] is not None:
                apart = model[key] - figures[key]
                worst = apart if abs(apart) > abs(worst) else worst
                if abs(apart) > limit:
                    verdict.line(f"{key[0]} {key[1]}: model {model[key]:+.2f} ps, netlist {figures[key]:+.2f} ps", True)
        timed = sum(1 for key in keys if figures[key] is not None)
        verdict.line("%s* %d port slacks timed, model at most %+.2f ps from the netlist (tolerance %.1f ps, %s)"
                     % (prefix, timed, worst, limit, clock), not timed)
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("manifest")
    command.add_argument("dir")
    command = commands.add_parser("outline")
    command.add_argument("--level", required=True)
    command.add_argument("--cell", help="the level's module, if it is named otherwise")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--gds", required=True)
    command = commands.add_parser("merged")
    command.add_argument("--top", required=True)
    command.add_argument("--partition", required=True)
    command = commands.add_parser("standalone")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("timing")
    command.add_argument("--run", required=True)
    command.add_argument("--source", required=True)
    command.add_argument("--figures", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command = commands.add_parser("model")
    command.add_argument("--corner", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--figures", required=True)
    command.add_argument("--sdc", required=True)
    args = parser.parse_args()
    checks = {"manifest": check_manifest, "outline": check_outline, "merged": check_merged,
              "standalone": check_standalone, "timing": check_timing, "model": check_model}
    sys.exit(checks[args.command](args))


if __name__ == "__main__":
    main()
