#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="Runs the top testbench, and unit testbenches if given, on mutants of the lines that an ECO changed. "
                "Each line of the list holds a name, a file, a text that occurs exactly once in that file and its "
                "replacement, separated by tabs.")
parser.add_argument("mutants", help="the list of mutants")
parser.add_argument("--simulate", required=True, help="simulator command up to the sources")
parser.add_argument("--config", nargs=2, action="append", required=True, metavar=("NAME", "DEFINES"),
                    help="a configuration and the simulator's defines for it")
parser.add_argument("--design", default="designs/grafton_trk.json")
parser.add_argument("--unit-run", nargs=2, action="append", default=[], metavar=("SIMULATE", "PLUSARGS"),
                    help="a unit testbench run: simulator command up to the sources, and its plusargs")
parser.add_argument("--unit-files", default="", help="sources of the unit testbench runs, in the copy")
parser.add_argument("--patch", action="append", default=[], help="applied to the copy of the sources first")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take; a run that hangs fails")
parser.add_argument("--only", action="append", help="a mutant to run, by name; may be repeated")
parser.add_argument("--drop-failing-runs", action="store_true",
                    help="leave out the runs that fail without a mutant, instead of failing at once")
args = parser.parse_args()

root = os.getcwd()
design = json.load(open(args.design))
runs = design["bench"]["plusargs"]


def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"{path}:{number}: expected 4 fields separated by tabs, found {len(fields)}")
        mutants.append(dict(zip(("name", "file", "text", "replacement"), fields)))
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a mutant name is used twice")
    return mutants


# A copy holds its own RTL, testbench and design description; the test inputs are shared.
def make_copy(source, folder):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for part in ("rtl", "tb", "designs", "doc"):
        shutil.copytree(os.path.join(source, part), os.path.join(folder, part), symlinks=True)
    os.symlink(os.path.join(root, "tests"), os.path.join(folder, "tests"))


# A run is the top testbench with plusargs from the design description, or a
# unit testbench run given by its number in --unit-run. A unit testbench
# passes on exit 0 with its count of checks and none failed.
def simulate(folder, config, run, log):
    kind, plusargs = run
    if kind == "top":
        files = [*design["files"], *sorted(glob.glob("tb/cells/*.v", root_dir=folder)),
                 *sorted(glob.glob("tb/macros/*.v", root_dir=folder)), *design["bench"]["files"]]
        simulator = args.simulate
    else:
        files = args.unit_files.split()
        simulator = args.unit_run[kind][0]
    command = [*shlex.split(simulator), *shlex.split(dict(args.config)[config]), *files, *plusargs.split()]
    started = time.time()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        try:
            status = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return "time-out", time.time() - started
    text = open(log, errors="replace").read()
    if kind == "top":
        verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
        passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    else:
        counts = [re.fullmatch(r"([0-9]+) passed, ([0-9]+) failed", line.strip()) for line in text.splitlines()]
        counts = [match for match in counts if match]
        passed = status == 0 and len(counts) == 1 and int(counts[0][1]) > 0 and int(counts[0][2]) == 0
    return ("pass" if passed else "fail"), time.time() - started


def run_name(run):
    kind, plusargs = run
    return plusargs if kind == "top" else f"unit {plusargs}"


def run_all(folder, tasks):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, (config, run) in enumerate(tasks):
            os.makedirs(os.path.join(folder, "logs", config), exist_ok=True)
            log = os.path.join(folder, "logs", config, f"{'run' if run[0] == 'top' else 'unit'}{number}.log")
            jobs[(config, run)] = pool.submit(simulate, folder, config, run, log)
    return {key: job.result() for key, job in jobs.items()}


mutants = read_mutants(args.mutants)
if args.only:
    unknown = set(args.only) - {mutant["name"] for mutant in mutants}
    if unknown:
        sys.exit(f"no such mutant: {' '.join(sorted(unknown))}")
    mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
configs = [name for name, _ in args.config]
os.makedirs(args.out, exist_ok=True)
report = open(os.path.join(args.out, "report.txt"), "w")


def say(text):
    print(text, flush=True)
    report.write(text + "\n")
    report.flush()


# UNMUTATED SOURCES
source = os.path.join(args.out, "source")
make_copy(root, source)
# The copy may sit inside the repository, so git is kept from finding it.
for patch in args.patch:
    subprocess.run(["git", "apply", *[f"--include={part}/*" for part in ("rtl", "tb", "designs", "doc")],
                    os.path.abspath(patch)], cwd=source, check=True,
                   env={**os.environ, "GIT_CEILING_DIRECTORIES": os.path.dirname(os.path.abspath(source))})
for mutant in mutants:
    path = os.path.join(source, mutant["file"])
    if not os.path.isfile(path):
        sys.exit(f"mutant {mutant['name']}: no file {mutant['file']}")
    count = open(path).read().count(mutant["text"])
    if count != 1:
        sys.exit(f"mutant {mutant['name']}: its text occurs {count} times in {mutant['file']}")

if args.unit_run and not args.unit_files:
    sys.exit("--unit-run needs --unit-files")
for path in args.unit_files.split():
    if not os.path.isfile(os.path.join(source, path)):
        sys.exit(f"no unit testbench source {path} in the copy")
all_runs = [*[("top", plusargs) for plusargs in runs],
            *[(number, plusargs) for number, (_, plusargs) in enumerate(args.unit_run)]]
baseline = run_all(source, [(config, run) for config in configs for run in all_runs])
kept = {config: [] for config in configs}
failed = False
for (config, run), (verdict, seconds) in baseline.items():
    say(f"baseline  {config}  {run_name(run):32s}  {verdict}  {seconds:.1f} s")
    if verdict == "pass":
        kept[config].append(run)
    elif not args.drop_failing_runs:
        failed = True
if failed:
    say("FAIL: a run fails without a mutant")
    sys.exit(1)

# MUTANTS
survivors = []
for mutant in mutants:
    folder = os.path.join(args.out, mutant["name"])
    make_copy(source, folder)
    path = os.path.join(folder, mutant["file"])
    text = open(path).read()
    open(path, "w").write(text.replace(mutant["text"], mutant["replacement"]))
    results = run_all(folder, [(config, run) for config in configs for run in kept[config]])
    for config in configs:
        caught = [run for (run_config, run), (verdict, _) in results.items()
                  if run_config == config and verdict != "pass"]
        hung = [run for (run_config, run), (verdict, _) in results.items()
                if run_config == config and verdict == "time-out"]
        if caught:
            names = ", ".join(f"{run_name(run)}{' (time-out)' if run in hung else ''}" for run in caught)
            say(f"caught    {config}  {mutant['name']}: {names}")
        else:
            say(f"SURVIVED  {config}  {mutant['name']}")
            survivors.append(f"{mutant['name']} at {config}")

if survivors:
    say(f"FAIL: {len(survivors)} survivors: {', '.join(survivors)}")
    sys.exit(1)
say(f"PASS: {len(mutants)} mutants caught in every configuration")
