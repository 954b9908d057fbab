#!/usr/bin/env python3
"""Standard-cell power of the testbench's idle run over its workload run, from two sign-off power checks."""

import argparse
import json
import re
import sys
from pathlib import Path

# Limit of the specification
MAX_RATIO_PCT = 15.0
# The instance table and the figures give the same cell power to within this share.
AGREEMENT = 0.01


def cell_power(folder, macros):
    """Standard-cell power in mW of one run, and what it was measured on."""
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    if not report_path.is_file():
        raise ValueError(f"no {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        raise ValueError(f"{report_path} unread: {error}")
    check = report.get("checks", {}).get("power")
    if check is None:
        raise ValueError(f"{report_path} has no power check")
    if check.get("status") != "pass":
        missed = [item for item in check.get("items", []) if item.get("status") != "pass"]
        detail = f" ({missed[0]['name']}: {missed[0]['text']})" if missed else ""
        raise ValueError(f"the power check in {report_path} is {check.get('status')}{detail}")
    figures = {name: (figure["value"] if isinstance(figure, dict) else figure)
               for name, figure in check.get("figures", {}).items()}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            raise ValueError(f"{report_path} has no figure {name}")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (.*), mode (\S+), corner (\S+)$", total)
    if not run:
        raise ValueError(f"{report_path} does not say which run, mode and corner the power is for")

    # Macro power is left out, by the instance table and by the figures
    if not table_path.is_file():
        raise ValueError(f"no {table_path}")
    rows = table_path.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ValueError(f"{table_path} has an unexpected header")
    from_table = 0.0
    cells = 0
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            watts = float(fields[5])
        except (IndexError, ValueError):
            raise ValueError(f"{table_path} line {number} unread: {row}")
        if fields[1] not in macros:
            from_table += watts * 1e3
            cells += 1
    from_figures = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if abs(from_table - from_figures) > AGREEMENT * max(abs(from_figures), 1e-6):
        raise ValueError(f"{table_path} gives {from_table:.4g} mW of standard cells, the figures {from_figures:.4g} mW")
    return {"mw": from_figures, "cells": cells, "run": run.group(1), "mode": run.group(2),
            "corner": run.group(3), "ns": figures["workload_ns"], "macro_mw": figures["macro_power_mw"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", default="build/signoff/rainy_avg", help="out folder of the main sign-off run")
    parser.add_argument("--idle", default="build/signoff/rainy_avg-idle",
                        help="out folder of signoff/rainy_avg_idle.toml run with --only power")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    try:
        macros = set(json.loads(Path(args.design).read_text())["macros"])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL power_ratio: no macro list in {args.design} ({error})")
        sys.exit(1)

    found = {}
    failed = False
    for role, folder in (("workload", args.workload), ("idle", args.idle)):
        try:
            found[role] = cell_power(Path(folder), macros)
        except ValueError as error:
            print(f"FAIL power_{role}: {error}")
            failed = True
            continue
        power = found[role]
        print(f"PASS power_{role}: {power['mw']:.4g} mW in {power['cells']} standard cells"
              f" ({power['macro_mw']:.4g} mW of macros left out), run {power['run']} over {power['ns']:.6g} ns,"
              f" mode {power['mode']}, corner {power['corner']}")
    if failed:
        print("FAIL power_ratio: a power figure is missing")
        sys.exit(1)

    workload, idle = found["workload"], found["idle"]
    if (workload["mode"], workload["corner"]) != (idle["mode"], idle["corner"]) or workload["run"] == idle["run"]:
        print(f"FAIL power_ratio: the two runs are not alike (workload: {workload['run']}, {workload['mode']},"
              f" {workload['corner']}; idle: {idle['run']}, {idle['mode']}, {idle['corner']})")
        sys.exit(1)
    if workload["mw"] <= 0:
        print(f"FAIL power_ratio: the workload's cell power is {workload['mw']:.4g} mW")
        sys.exit(1)
    ratio = 100 * idle["mw"] / workload["mw"]
    status = "PASS" if ratio <= MAX_RATIO_PCT else "FAIL"
    print(f"{status} power_ratio: idle {idle['mw']:.4g} mW over workload {workload['mw']:.4g} mW is {ratio:.1f}%,"
          f" limit {MAX_RATIO_PCT:g}%")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
