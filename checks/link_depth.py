#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

FIGURES = ("chunk_move_cycles", "alloc_per_kcycle")


def fail(text):
    print(f"link-depth: FAIL, {text}")
    sys.exit(1)


def read_goals(limits):
    goals = {}
    for goal in tomllib.loads(Path(limits).read_text()).get("goal", []):
        name = goal.get("figure", "").removeprefix("bench_")
        if name in FIGURES:
            goals[name] = (goal.get("min"), goal.get("max"))
    for name in FIGURES:
        if name not in goals or goals[name] == (None, None):
            fail(f"{limits} gives no goal for bench_{name}")
    return goals


def read_run(places, folder):
    log = Path(folder) / "workload.log"
    status = Path(folder) / "workload.exit"
    if not log.is_file() or not status.is_file():
        fail(f"{places} places: no workload run in {folder}")
    lines = log.read_text(errors="replace").splitlines()
    code = status.read_text().strip()
    if code != "0":
        fail(f"{places} places: the workload run ended with exit status {code}, see {log}")

    figures = {}
    for name in FIGURES:
        found = [int(match.group(1)) for line in lines if (match := re.fullmatch(rf"FIGURE {name} (\d+)", line.strip()))]
        if len(found) != 1:
            fail(f"{places} places: {len(found)} lines 'FIGURE {name} N' in {log}, expected one")
        figures[name] = found[0]

    # the simulator's own report follows the bench's last line
    bench_lines = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    errors = [line.strip() for line in lines if line.startswith("BENCH FAIL")]
    errors += [line.strip() for line in lines if "%Error" in line]
    if not bench_lines or bench_lines[-1] not in ("BENCH PASS", "BENCH FAIL"):
        fail(f"{places} places: the workload run did not reach its end, see {log}")
    clean = bench_lines[-1] == "BENCH PASS" and not errors
    return figures, clean, errors


def missed(figures, goals):
    names = []
    for name in FIGURES:
        low, high = goals[name]
        if low is not None and figures[name] < low or high is not None and figures[name] > high:
            names.append(name)
    return names


def goal_text(low, high):
    return f"at most {high}" if high is not None else f"at least {low}"


parser = argparse.ArgumentParser()
parser.add_argument("--limits", required=True)
parser.add_argument("--chosen", nargs=2, metavar=("PLACES", "FOLDER"), required=True)
parser.add_argument("--reduced", nargs=2, metavar=("PLACES", "FOLDER"), required=True)
args = parser.parse_args()

goals = read_goals(args.limits)
chosen_places, chosen_folder = args.chosen
reduced_places, reduced_folder = args.reduced
chosen_figures, chosen_clean, chosen_errors = read_run(chosen_places, chosen_folder)
reduced_figures, _, reduced_errors = read_run(reduced_places, reduced_folder)

print("link-depth: goals " + ", ".join(f"{name} {goal_text(*goals[name])}" for name in FIGURES))
for places, figures, errors in ((chosen_places, chosen_figures, chosen_errors), (reduced_places, reduced_figures, reduced_errors)):
    values = ", ".join(f"{name} {figures[name]}" for name in FIGURES)
    failures = sum(line.startswith("BENCH FAIL") for line in errors)
    print(f"link-depth: {places} places: {values}, {failures} BENCH FAIL lines, {len(errors) - failures} simulator errors")
    if errors:
        print(f"link-depth: {places} places: first error: {errors[0]}")

if not chosen_clean:
    fail(f"the workload run at {chosen_places} places did not pass")
if missed(chosen_figures, goals):
    fail(f"{chosen_places} places miss {', '.join(missed(chosen_figures, goals))}")
if not missed(reduced_figures, goals):
    fail(f"{reduced_places} places still meet both goals, so {chosen_places} is not the least depth")
print(f"link-depth: PASS, {chosen_places} places meet both goals and {reduced_places} miss "
      f"{', '.join(missed(reduced_figures, goals))}")
