#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import json
import os
import shlex
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    description="Runs the top testbench on mutants of the lines that an ECO changed. Each line of the list holds a "
                "name, a file, a text that occurs exactly once in that file and its replacement, separated by tabs.")
parser.add_argument("mutants", help="the list of mutants")
parser.add_argument("--simulate", required=True, help="simulator command up to the sources")
parser.add_argument("--config", nargs=2, action="append", required=True, metavar=("NAME", "DEFINES"),
                    help="a configuration and the simulator's defines for it")
parser.add_argument("--design", default="designs/grafton_trk.json")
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


def simulate(folder, config, plusargs, log):
    files = [*design["files"], *sorted(glob.glob("tb/cells/*.v", root_dir=folder)),
             *sorted(glob.glob("tb/macros/*.v", root_dir=folder)), *design["bench"]["files"]]
    command = [*shlex.split(args.simulate), *shlex.split(dict(args.config)[config]), *files, *plusargs.split()]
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
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    passed = status == 0 and verdicts and verdicts[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    return ("pass" if passed else "fail"), time.time() - started


def run_all(folder, tasks):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for number, (config, plusargs) in enumerate(tasks):
            os.makedirs(os.path.join(folder, "logs", config), exist_ok=True)
            log = os.path.join(folder, "logs", config, f"run{number}.log")
            jobs[(config, plusargs)] = pool.submit(simulate, folder, config, plusargs, log)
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

baseline = run_all(source, [(config, plusargs) for config in configs for plusargs in runs])
kept = {config: [] for config in configs}
failed = False
for (config, plusargs), (verdict, seconds) in baseline.items():
    say(f"baseline  {config}  {plusargs:32s}  {verdict}  {seconds:.1f} s")
    if verdict == "pass":
        kept[config].append(plusargs)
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
    results = run_all(folder, [(config, plusargs) for config in configs for plusargs in kept[config]])
    for config in configs:
        caught = [plusargs for (run_config, plusargs), (verdict, _) in results.items()
                  if run_config == config and verdict != "pass"]
        hung = [plusargs for (run_config, plusargs), (verdict, _) in results.items()
                if run_config == config and verdict == "time-out"]
        if caught:
            names = ", ".join(f"{plusargs}{' (time-out)' if plusargs in hung else ''}" for plusargs in caught)
            say(f"caught    {config}  {mutant['name']}: {names}")
        else:
            say(f"SURVIVED  {config}  {mutant['name']}")
            survivors.append(f"{mutant['name']} at {config}")

if survivors:
    say(f"FAIL: {len(survivors)} survivors: {', '.join(survivors)}")
    sys.exit(1)
say(f"PASS: {len(mutants)} mutants caught in every configuration")
