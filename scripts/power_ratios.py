#!/usr/bin/env python3
"""Idle and partial-load standard-cell power of sundial_chip against full load, from three power reports."""

import argparse
import re
import sys

IDLE_LIMIT = 15.0
PARTIAL_LIMIT = 50.0
WINDOW_TOLERANCE = 1.0
MIN_ANNOTATED = 95.0
CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def read_report(path):
    text = open(path).read()
    groups = {}
    for name, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M):
        groups[name] = float(total) * 1e3
    missing = [name for name in CELL_GROUPS + ("Macro", "Pad", "Total") if name not in groups]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} row")
    annotated = re.search(r"^vcd\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    parasitics = re.search(r"^parasitics (.*)$", text, re.M)
    if not (annotated and unannotated and parasitics):
        raise ValueError(f"{path}: no activity annotation or parasitics line")
    total_pins = int(annotated.group(1)) + int(unannotated.group(1))
    return {
        "cells": sum(groups[name] for name in CELL_GROUPS),
        "groups": groups,
        "annotated": 100.0 * int(annotated.group(1)) / total_pins,
        "parasitics": parasitics.group(1),
    }


def read_window(path, start, end):
    text = open(path).read()
    if not re.search(r"^BENCH PASS", text, re.M):
        raise ValueError(f"{path}: the run does not end in BENCH PASS")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M))
    if start not in figures or end not in figures:
        raise ValueError(f"{path}: no FIGURE {start} or {end}")
    return int(figures[start]), int(figures[end])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for run in ("full", "idle", "partial"):
        parser.add_argument(f"--{run}", nargs=4, metavar=("REPORT", "LOG", "START", "END"), required=True,
                            help="power report, bench log and the names of the window's figures")
    args = parser.parse_args()

    results = {}
    failed = False
    try:
        for run in ("full", "idle", "partial"):
            report, log, start, end = getattr(args, run)
            results[run] = read_report(report)
            results[run]["window"] = read_window(log, start, end)
    except (OSError, ValueError) as error:
        print(f"FAIL power: {error}")
        return 1

    for run, result in results.items():
        start, end = result["window"]
        groups = result["groups"]
        print(f"{run:8s} {start}..{end} ns ({end - start} ns), standard cells {result['cells']:.3f} mW "
              f"(sequential {groups['Sequential']:.3f}, combinational {groups['Combinational']:.3f}, "
              f"clock {groups['Clock']:.3f}), macros {groups['Macro']:.3f} mW, pads {groups['Pad']:.3f} mW, "
              f"{result['annotated']:.2f}% of pins from the activity, parasitics: {result['parasitics']}")
        if result["annotated"] < MIN_ANNOTATED:
            print(f"FAIL power {run}: only {result['annotated']:.1f}% of pins have activity from the run")
            failed = True

    full_length = results["full"]["window"][1] - results["full"]["window"][0]
    for run in ("idle", "partial"):
        length = results[run]["window"][1] - results[run]["window"][0]
        if abs(length - full_length) > WINDOW_TOLERANCE / 100.0 * full_length:
            print(f"FAIL power {run}: window of {length} ns against {full_length} ns at full load")
            failed = True

    estimate = any("estimate" in result["parasitics"] for result in results.values())
    note = ", estimate from placement parasitics" if estimate else ""
    for run, limit in (("idle", IDLE_LIMIT), ("partial", PARTIAL_LIMIT)):
        ratio = 100.0 * results[run]["cells"] / results["full"]["cells"]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} power {run}/full: {ratio:.1f}% of full-load standard-cell power "
              f"({results[run]['cells']:.3f} of {results['full']['cells']:.3f} mW, at most {limit:.0f}%){note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
