#!/usr/bin/env python3
"""Hand mutants of the RTL, each run through every bench run of design.json.

Usage: hand_mutants.py LIST OUT SIM

LIST holds one mutant a line (name, file under rtl/, text to find, text to
put in its place, tab-separated, with \\n for a line break; the text must
occur exactly once). OUT is
a scratch folder. SIM is the simulator's command line with {files} for the
sources and {args} for a run's plusargs; it must exit 0 and print
BENCH PASS for a run to pass.

The unchanged RTL runs first and must pass every run, or nothing is judged.
A mutant is caught when any run fails. The last line is HAND MUTANTS PASS
when every mutant is caught, HAND MUTANTS FAIL otherwise, and the exit
status follows it. A list line that cannot be parsed or applied, an empty
list or a simulator that cannot start fails the whole check.
"""

import concurrent.futures
import json
import os
import shlex
import shutil
import subprocess
import sys

JOBS = 6


def fail(message):
    print(f"hand_mutants: {message}")
    print("HAND MUTANTS FAIL")
    sys.exit(1)


def read_list(path):
    mutants = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            fail(f"{path}:{number}: not four tab-separated fields")
        mutants.append([field.replace("\\n", "\n") for field in fields])
    if not mutants:
        fail(f"{path} names no mutant")
    return mutants


def make_copy(out, name, mutant=None):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))
    if mutant:
        _, file, find, put = mutant
        path = os.path.join(folder, "rtl", file)
        if not os.path.exists(path):
            fail(f"{name}: rtl/{file} does not exist")
        text = open(path).read()
        if text.count(find) != 1:
            fail(f"{name}: '{find}' occurs {text.count(find)} times in rtl/{file}, not once")
        open(path, "w").write(text.replace(find, put))
    return folder


def run(sim, design, folder, index, args):
    files = [os.path.join(folder, f) if f.startswith("rtl/") else f for f in design["files"]]
    files += design["bench"]["files"]
    command = sim.replace("{files}", " ".join(shlex.quote(f) for f in files)).replace("{args}", args)
    log = os.path.join(folder, f"run{index}.log")
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=os.getcwd())
    text = open(log).read()
    passed = result.returncode == 0 and "BENCH PASS" in text
    first = next((line for line in text.splitlines() if "ERROR" in line or "rror:" in line), "")
    return passed, result.returncode, first.strip()[:160]


def judge(sim, design, folder, runs):
    with concurrent.futures.ThreadPoolExecutor(JOBS) as pool:
        results = list(pool.map(lambda item: run(sim, design, folder, *item), enumerate(runs)))
    return results


def main():
    if len(sys.argv) != 4:
        fail("usage: hand_mutants.py LIST OUT SIM")
    path, out, sim = sys.argv[1:]
    mutants = read_list(path)
    design = json.load(open("design.json"))
    cases = design["bench"]["data"][0]
    runs = [f"{args} +cases={cases}" for args in design["bench"]["plusargs"]]
    os.makedirs(out, exist_ok=True)

    clean = judge(sim, design, make_copy(out, "clean"), runs)
    for args, (passed, code, first) in zip(runs, clean):
        print(f"hand_mutants: clean RTL, {args}: {'pass' if passed else 'FAIL'} (exit {code}) {first}")
    if not all(passed for passed, _, _ in clean):
        fail("the unchanged RTL fails a run, so no mutant is judged")

    survivors = []
    for mutant in mutants:
        name = mutant[0]
        results = judge(sim, design, make_copy(out, name, mutant), runs)
        caught = [(args, first) for args, (passed, _, first) in zip(runs, results) if not passed]
        if caught:
            print(f"hand_mutants: {name}: caught by {len(caught)} of {len(runs)} runs; first {caught[0][0]}: {caught[0][1]}")
        else:
            print(f"hand_mutants: {name}: SURVIVED all {len(runs)} runs")
            survivors.append(name)
    print(f"hand_mutants: {len(mutants) - len(survivors)} of {len(mutants)} caught"
          + (f"; survivors {', '.join(survivors)}" if survivors else ""))
    print("HAND MUTANTS PASS" if not survivors else "HAND MUTANTS FAIL")
    sys.exit(1 if survivors else 0)


main()
