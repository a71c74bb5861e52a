#!/usr/bin/env python3
"""Before-and-after table of the kit update's ECO, as reStructuredText.

usage: eco_table.py LEVEL FROZEN_REPORT ECO_REPORT ECO_LOGS [LEVEL FROZEN_REPORT ECO_REPORT ECO_LOGS ...]

FROZEN_REPORT and ECO_REPORT are the report.json of the sign-off runs of the frozen design and of its ECO.
ECO_LOGS is the ECO's log folder: 6_0_start.log gives the frozen layout timed with the updated kit (the
flow's own timing, flow/eco/figures.tcl), 6_0_eco.log the Vt twins, 6_1_twins.log the Vt twins on the routed
layout (flow/eco/twins_routed.tcl), 6_4_final.log the withdrawn cells left
in the result, and the stamps that eco.mk writes the run time. A figure that a report or log does not hold stops the script, so no cell is left blank.
"""
import json
import os
import re
import sys


def fail(message):
    sys.exit(f"eco_table: {message}")


def load(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")


def figure(report, name, path):
    figures = report.get("figures", {})
    if name not in figures:
        fail(f"{path} has no figure {name}")
    return figures[name]


def item_text(report, check, item, path):
    for entry in report.get("checks", {}).get(check, {}).get("items", []):
        if entry["name"] == item:
            return entry["text"]
    fail(f"{path} has no item {check}:{item}")


def check_figure(report, check, name, path):
    figures = report.get("checks", {}).get(check, {}).get("figures", {})
    if name not in figures:
        fail(f"{path} has no figure {name} in {check}")
    return figures[name]["value"]


def worst_slew(report, path):
    worst = 0.0
    for corner in ("SS", "TT", "FF"):
        text = item_text(report, "electrical", f"slew/func/{corner}", path)
        match = re.search(r"worst \S+ ([0-9.]+) ns", text)
        if not match:
            fail(f"{path}: no worst slew in '{text}'")
        worst = max(worst, 1000 * float(match.group(1)))
    return worst


def clock_slew(report, path):
    text = item_text(report, "clocks", "slew/func/TT", path)
    match = re.match(r"([0-9.]+) ps", text)
    if not match:
        fail(f"{path}: no clock slew in '{text}'")
    return float(match.group(1))


def ir_drop(report, path):
    drops = []
    for net in ("VDD", "VSS"):
        text = item_text(report, "ir", f"drop/{net}", path)
        match = re.match(r"([0-9.]+) %", text)
        if not match:
            fail(f"{path}: no drop in '{text}'")
        drops.append(float(match.group(1)))
    return drops


def log_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")


def flow_figures(log, stage):
    """setup WNS and TNS at SS, hold WNS at FF, banned instances of a stage of flow/eco/eco.tcl"""
    found = {}
    for line in log_lines(log):
        match = re.match(rf"eco {stage}: setup at slow, worst slack (\S+) ps, total negative slack (\S+) ps", line)
        if match:
            found["setup"] = float(match.group(1))
            found["tns"] = float(match.group(2))
        match = re.match(rf"eco {stage}: hold at fast, worst slack (\S+) ps", line)
        if match:
            found["hold"] = float(match.group(1))
        match = re.match(rf"eco {stage}: (\d+) instances of withdrawn cells", line)
        if match:
            found["banned"] = int(match.group(1))
    if len(found) != 4:
        fail(f"{log} lacks the figures of stage {stage}")
    return found


def twins(log, label="Vt twins"):
    for line in log_lines(log):
        match = re.search(re.escape(label) + r": (\d+) to SLVT for setup, (\d+) for slew, (\d+) clock drivers to SLVT, "
                          r"(\d+) to RVT for hold, SLVT ([0-9.]+)%", line)
        if match:
            return [int(match.group(i)) for i in range(1, 5)] + [float(match.group(5))]
    fail(f"{log} has no line of {label}")


def run_minutes(logs):
    """minutes between the stamps that eco.mk writes as the ECO starts and ends"""
    stamps = []
    for name in ("6_0_begin.stamp", "6_9_end.stamp"):
        path = os.path.join(logs, name)
        if not os.path.exists(path):
            return "not stamped"
        with open(path) as stream:
            stamps.append(int(stream.read().split()[0]))
    return f"{(stamps[1] - stamps[0]) / 60:.0f} min"


def ns(value):
    return f"{1000 * value:+.1f} ps"


def rows(level, frozen_path, eco_path, logs):
    frozen = load(frozen_path)
    eco = load(eco_path)
    start = flow_figures(os.path.join(logs, "6_0_start.log"), "start")
    final = flow_figures(os.path.join(logs, "6_4_final.log"), "final")
    setup_twins, slew_twins, clock_twins, hold_twins, _ = twins(os.path.join(logs, "6_0_eco.log"))
    routed_twins = twins(os.path.join(logs, "6_1_twins.log"), "Vt twins on the routed layout")
    slvt = routed_twins[4]
    frozen_drop = ir_drop(frozen, frozen_path)
    eco_drop = ir_drop(eco, eco_path)
    changes = {name: check_figure(eco, "frozen", name, eco_path)
               for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted")}
    return [
        ("verdict", f"SIGNOFF {frozen['verdict']}", "\\-", f"SIGNOFF {eco['verdict']}"),
        ("setup WNS at SS", ns(figure(frozen, "setup_slack_ns", frozen_path)), f"{start['setup']:+.1f} ps",
         ns(figure(eco, "setup_slack_ns", eco_path))),
        ("setup TNS at SS", "0", f"{start['tns']:.1f} ps",
         "0" if figure(eco, "setup_slack_ns", eco_path) >= 0 else "negative, see the run"),
        ("hold at SS", ns(figure(frozen, "hold_slack_func_SS_ns", frozen_path)), "\\-",
         ns(figure(eco, "hold_slack_func_SS_ns", eco_path))),
        ("hold at FF", ns(figure(frozen, "hold_slack_func_FF_ns", frozen_path)), f"{start['hold']:+.1f} ps",
         ns(figure(eco, "hold_slack_func_FF_ns", eco_path))),
        ("worst slew", f"{worst_slew(frozen, frozen_path):.1f} ps", "\\-", f"{worst_slew(eco, eco_path):.1f} ps"),
        ("clock slew at TT", f"{clock_slew(frozen, frozen_path):.1f} ps", "\\-", f"{clock_slew(eco, eco_path):.1f} ps"),
        ("IR drop VDD, VSS", f"{frozen_drop[0]:.2f}%, {frozen_drop[1]:.2f}%", "\\-",
         f"{eco_drop[0]:.2f}%, {eco_drop[1]:.2f}%"),
        ("cells added, removed, resized, moved", "\\-", "\\-",
         f"{changes['cells_added']}, {changes['cells_removed']}, {changes['cells_resized']}, {changes['cells_moved']}"),
        ("nets rerouted", "\\-", "\\-", str(changes["nets_rerouted"])),
        ("Vt twins: SLVT for setup, for slew, clock drivers, RVT for hold", "\\-", "\\-",
         f"{setup_twins}, {slew_twins}, {clock_twins}, {hold_twins}"),
        ("Vt twins on the routed layout, the same four", "\\-", "\\-", ", ".join(str(n) for n in routed_twins[:4])),
        ("banned instances", "\\-", str(start["banned"]), str(final["banned"])),
        ("SLVT share (flow count)", "\\-", "\\-", f"{slvt:.2f}%"),
        ("ECO run time", "\\-", "\\-", run_minutes(logs)),
    ]


def main(argv):
    if len(argv) < 4 or len(argv) % 4:
        fail(__doc__.strip().splitlines()[2])
    out = [".. generated by flow/eco/eco_table.py from the sign-off reports and the ECO logs", ""]
    for index in range(0, len(argv), 4):
        level, frozen_path, eco_path, logs = argv[index:index + 4]
        out += [f".. list-table:: ``{level}``: frozen design signed off, its layout with the updated kit, and the ECO",
                "   :header-rows: 1", "",
                "   * - figure", "     - frozen, installed kit (sign-off)",
                "     - frozen layout, updated kit (flow timing)", "     - ECO, updated kit (sign-off)"]
        for row in rows(level, frozen_path, eco_path, logs):
            out.append(f"   * - {row[0]}")
            out += [f"     - {cell}" for cell in row[1:]]
        out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main(sys.argv[1:])
