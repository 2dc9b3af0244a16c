#!/usr/bin/env python3
"""Idle and transform-only power against full load, and the SRAM enables of each run."""

import argparse
import json
import re
import sys

RUNS = ("idle", "transform", "workload")
# a run's power as a share of the workload's: idle on standard cells alone,
# transform on the total with the macros
RATIO_LIMITS = {"idle": ("cells", 0.15), "transform": ("total", 0.55)}
FIGURE_NAMES = {"cells": "standard-cell power", "total": "total power"}
LIGHT_BANKS = ("u_lgt_bank0", "u_lgt_bank1")
MIN_ANNOTATED = 0.99
# The longest window, transform-only, is 45,105 core cycles at 140 MHz and
# 50,794 at 160 MHz, over the same time.
MAX_CYCLES = 60000


def wrapper(macro):
    """u_lgt_bank0 for u_lgt_bank0.g_256x32.u_sram, u_lgt_bank1 for g_lane1.u_lgt_bank1.g_256x32.u_sram."""
    return next(part for part in macro.split(".") if part.startswith("u_"))


def annotation(text, where):
    """Pins with SAIF activity and pins without, from report_activity_annotation."""
    missing = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if missing is None:
        sys.exit(f"{where}: no annotation counts")
    annotated = re.search(r"^\s*saif\s+(\d+)", text, re.M)
    return int(annotated.group(1)) if annotated else 0, int(missing.group(1))


def read_run(folder, run):
    activity = json.load(open(f"{folder}/{run}.activity.json"))
    power = json.load(open(f"{folder}/{run}.power.json"))
    text = open(f"{folder}/{run}.power.annotation").read()
    annotated, missing = annotation(text, f"{folder}/{run}.power.annotation")
    total = power["Total"]["total"]
    macro = power["Macro"]["total"]
    return {
        "cycles": activity["cycles"],
        "annotated": annotated,
        "pins": annotated + missing,
        "total_mw": total * 1e3,
        "macro_mw": macro * 1e3,
        "cells_mw": (total - macro - power["Pad"]["total"]) * 1e3,
        "macros": activity["macros"],
        "model": activity["model_enables"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--full-max-mw", type=float, help="bar of the full-load power, typical corner")
    args = parser.parse_args()

    runs = {run: read_run(args.folder, run) for run in RUNS}
    failures = []

    # activity
    for run, figures in runs.items():
        share = figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
        print(f"{run}: {figures['cycles']} core cycles, {figures['annotated']} of {figures['pins']} pins annotated ({share:.2%})")
        if share < MIN_ANNOTATED:
            failures.append(f"{run}: activity annotated on {share:.2%} of the pins, under {MIN_ANNOTATED:.0%}")
        if not 0 < figures["cycles"] < MAX_CYCLES:
            failures.append(f"{run}: window of {figures['cycles']} cycles")

    # power, typical corner
    full = runs["workload"]
    print()
    print(f"{'run':10} {'total mW':>9} {'cells mW':>9} {'macros mW':>9} {'cells/full':>10} {'total/full':>10}")
    judged = []
    for run, figures in runs.items():
        ratios = {"cells": figures["cells_mw"] / full["cells_mw"], "total": figures["total_mw"] / full["total_mw"]}
        print(f"{run:10} {figures['total_mw']:9.3f} {figures['cells_mw']:9.3f} {figures['macro_mw']:9.3f} "
              f"{ratios['cells']:10.1%} {ratios['total']:10.1%}")
        if run not in RATIO_LIMITS:
            continue
        figure, limit = RATIO_LIMITS[run]
        other = "total" if figure == "cells" else "cells"
        verdict = "pass" if ratios[figure] <= limit else "FAIL"
        judged.append(f"{run}: {FIGURE_NAMES[figure]} {ratios[figure]:.1%} of full load, limit {limit:.0%}, {verdict} "
                      f"({FIGURE_NAMES[other]} {ratios[other]:.1%})")
        if ratios[figure] > limit:
            failures.append(f"{run}: {FIGURE_NAMES[figure]} {ratios[figure]:.1%} of full load, over {limit:.0%}")
    if args.full_max_mw is not None:
        verdict = "pass" if full["total_mw"] <= args.full_max_mw else "FAIL"
        judged.append(f"workload: {full['total_mw']:.3f} mW at full load, limit {args.full_max_mw:.2f} mW, {verdict}")
        if full["total_mw"] > args.full_max_mw:
            failures.append(f"workload: {full['total_mw']:.3f} mW at full load, over {args.full_max_mw:.2f} mW")
    print()
    for line in judged:
        print(line)

    # SRAM enables from the activity, beside the bench's own counters
    print()
    macros = sorted(full["macros"], key=wrapper)
    print(f"{'SRAM':12} " + " ".join(f"{run:>17}" for run in RUNS))
    for macro in macros:
        name = wrapper(macro)
        cells = []
        for run in RUNS:
            seen = runs[run]["macros"][macro]
            model = runs[run]["model"].get(name)
            cells.append(f"{seen['enable_cycles']:>8} ({model if model is not None else '-':>6})")
            if seen["bist_high_ps"]:
                failures.append(f"{run}: {name} has its BIST port enabled")
            if model is None or abs(seen["enable_cycles"] - model) > 1:
                failures.append(f"{run}: {name} enabled in {seen['enable_cycles']} cycles by its pins, "
                                f"{model} times by the bench's model")
            quiet = seen["enable_cycles"] == 0 and seen["enable_rises"] == 0
            if run == "idle" and not quiet:
                failures.append(f"idle: {name} enabled in {seen['enable_cycles']} cycles")
            if run == "transform" and name in LIGHT_BANKS and not quiet:
                failures.append(f"transform: light bank {name} enabled in {seen['enable_cycles']} cycles")
        print(f"{name:12} " + " ".join(cells))
    print("(cycles with A_MEN high at the macro's pin; the bench model's count in parentheses)")

    summary = {run: {key: value for key, value in figures.items() if key != "model"} for run, figures in runs.items()}
    with open(f"{args.folder}/power_summary.json", "w") as out:
        json.dump(summary, out, indent=1)
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL: power check" if failures else "PASS: power ratios and SRAM enables")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
