#!/usr/bin/env python3
"""Short excerpts of the final layout's sign-off figures for chip integration."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
SLOW = "slow_1p08V_125C"
CLOCKS = ["clk", "apb_pclk"]
RAILS = ["VDD", "VSS"]
SPACING_LAYERS = ["Metal4", "Metal5"]


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_run(folder, checks):
    """The run's report, with every named check present and run."""
    report_path = Path(folder) / "report.json"
    if not report_path.is_file():
        raise Missing(f"no sign-off report {report_path}")
    report = json.loads(report_path.read_text())
    for check in checks:
        if check in report.get("not_run", []) or check not in report.get("checks", {}):
            raise Missing(f"check '{check}' did not run in {folder}")
    return report


def header(database, run, report, allow_other):
    """First line of every excerpt, naming the database and the run folder."""
    if report is None:
        return f"From {database} alone, no sign-off run read"
    line = f"From {database} and the sign-off run in {run}"
    judged = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")]
    if len(judged) != 1:
        raise Missing(f"{run}/report.json names {len(judged)} databases among its inputs, not one")
    name, digest = judged[0]
    if digest == sha256(database):
        return line + f" (the run judged this database as {name})"
    if not allow_other:
        raise Missing(f"{run} judged {name} (sha256 {digest[:12]}), which is not {database}; "
                      "set INTEGRATION_ALLOW_OTHER_DB=yes to write the excerpts anyway")
    return line + f" (the run judged another database, {name}, sha256 {digest[:12]})"


def figure(report, name, folder):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"no figure {name} in {folder}/report.json")
    return value


def item_text(report, check, name, folder):
    for item in report["checks"][check].get("items", []):
        if item.get("name") == name:
            return item["status"].upper(), item["text"]
    raise Missing(f"no item {name} of check '{check}' in {folder}/report.json")


def worst_path(report_path):
    """Start, end, group and slack of the path with the least slack in a path report."""
    if not report_path.is_file():
        raise Missing(f"no path report {report_path}")
    paths = []
    for block in report_path.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            raise Missing(f"unread path after 'Startpoint: {start}' in {report_path}")
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1).strip()))
    if not paths:
        raise Missing(f"no path in {report_path}")
    return min(paths)


def derates(sdc_path):
    if not sdc_path.is_file():
        raise Missing(f"no effective constraints {sdc_path}")
    found = re.findall(r"^set_timing_derate\s+(.*)$", sdc_path.read_text(), re.M)
    if not found:
        raise Missing(f"no set_timing_derate in {sdc_path}")
    return "; ".join(" ".join(entry.split()) for entry in found)


def timing_excerpt(run, report):
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            folder = Path(run) / "timing" / mode / corner
            lines.append(f"{mode} {corner} derates: {derates(folder / 'effective.sdc')}")
            for check in ["setup", "hold"]:
                slack = figure(report, f"{check}_slack_{mode}_{corner}_ns", run)
                path_slack, start, end, group = worst_path(folder / f"{check}.rpt")
                # The path reports round to 0.1 ps.
                if abs(path_slack - slack) > 6e-5:
                    raise Missing(f"worst path in {folder}/{check}.rpt has {path_slack} ns, "
                                  f"the figure {check}_slack_{mode}_{corner}_ns is {slack} ns")
                lines.append(f"{mode} {corner} {check} {slack:.3f} ns, from {start} to {end} ({group})")
    return lines


def slew_rows(report_path):
    """Rows of the violator table of a max slew report: pin, limit, slew."""
    if not report_path.is_file():
        raise Missing(f"no slew report {report_path}")
    sections = report_path.read_text().split("max slew")
    if len(sections) < 2:
        raise Missing(f"no max slew table in {report_path}")
    rows = []
    for line in sections[-1].splitlines():
        match = re.match(r"^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)", line)
        if match:
            rows.append((float(match.group(3)), match.group(1), float(match.group(2)), float(match.group(4))))
        elif line.strip() and not re.match(r"^(Pin\s|-+$)", line.strip()):
            raise Missing(f"unread line in {report_path}: {line.strip()}")
    return sorted(rows, reverse=True)


def clock_tree_lines(log_path, kinds):
    """Result lines of scripts/check_clock_tree.tcl, all of its sessions complete."""
    if not log_path.is_file():
        raise Missing(f"no clock tree log {log_path}")
    text = log_path.read_text()
    broken = re.findall(r"^FAIL +(?:timing|sdc|parasitics|database) .*$", text, re.M)
    if broken:
        raise Missing(f"clock tree check could not time the tree: {' '.join(broken[0].split())}")
    if not re.search(r"^check_clock_tree: \d+ failed$", text, re.M):
        raise Missing(f"scripts/check_clock_tree.tcl did not finish, see {log_path}")
    found = {}
    for line in text.splitlines():
        match = re.match(r"^(PASS|FAIL|NOTE)\s+(slew|skew|insertion|insertion_derated) (\S+) (\S+) (\S+)\s+"
                         r"((?:worst )?[0-9.]+ ns.*)$", line)
        if match and match.group(2) in kinds:
            status, kind, mode, corner, clock, detail = match.groups()
            found[(kind, mode, corner, clock)] = f"{status} {kind} {mode} {corner} {clock}: {detail}"
    return found


def pick(found, key, log_path):
    if key not in found:
        raise Missing(f"no {' '.join(key)} figure in {log_path}")
    return found[key]


def transition_excerpt(run, report, clock_log):
    lines = []
    for mode in MODES:
        status, text = item_text(report, "electrical", f"slew/{mode}/{SLOW}", run)
        rows = slew_rows(Path(run) / "timing" / mode / SLOW / "max_slew.rpt")
        violators = [row for row in rows if row[3] < 0]
        over = re.match(r"(\d+) pins over", text)
        if not over or not rows or int(over.group(1)) != len(violators):
            raise Missing(f"slew/{mode}/{SLOW} says '{text[:40]}', "
                          f"its max_slew.rpt lists {len(violators)} pins over")
        worst = ", ".join(f"{pin} {slew:.3f}" for slew, pin, _, _ in rows[:3])
        lines.append(f"{status} data slew {mode} {SLOW}: {len(violators)} pins over {rows[0][2]:g} ns, "
                     f"worst {worst} ns")
    found = clock_tree_lines(clock_log, {"slew"})
    for mode in MODES:
        for clock in CLOCKS:
            lines.append(pick(found, ("slew", mode, SLOW, clock), clock_log).replace(" slew ", " clock slew ", 1))
    return lines


def clock_tree_excerpt(clock_log):
    kinds = ["skew", "insertion", "insertion_derated"]
    found = clock_tree_lines(clock_log, set(kinds))
    return [pick(found, (kind, mode, corner, clock), clock_log)
            for mode in MODES for corner in CORNERS for clock in CLOCKS for kind in kinds]


def ir_excerpt(run, report):
    lines = []
    for rail in RAILS:
        status, text = item_text(report, "ir", f"drop/{rail}", run)
        lines.append(f"{status} static IR drop {rail}: {text}")
    lines.append(f"worst rail {figure(report, 'ir_drop_mv', run):.2f} mV, "
                 f"{figure(report, 'ir_drop_pct', run):.3f}% of the supply")
    return lines


def current_density_excerpt(log_path):
    if not log_path.is_file():
        raise Missing(f"no current density log {log_path}")
    text = log_path.read_text()
    stopped = re.search(r"^FAIL current_density: (.*)$", text, re.M)
    if stopped:
        raise Missing(f"current density check stopped: {stopped.group(1)}")
    unread = re.search(r"^FAIL (\S+): (.*)$", text, re.M)
    if unread:
        raise Missing(f"current density of {unread.group(1)} not judged: {unread.group(2)}")
    if not re.search(r"^check_current_density: \d+ failed$", text, re.M):
        raise Missing(f"scripts/check_current_density.py did not finish, see {log_path}")
    lines = [line for line in text.splitlines() if line.startswith("PASS limits:")]
    for rail in RAILS:
        results = []
        for line in text.splitlines():
            match = re.match(rf"^(PASS|FAIL) {rail} (\S+): worst .*\((\d+)%\)", line)
            if match:
                results.append((int(match.group(3)), line))
        if not results:
            raise Missing(f"no current density result for {rail} in {log_path}")
        lines.extend(line for _, line in sorted(results, reverse=True)[:2])
        over = [line for _, line in results if line.startswith("FAIL")]
        lines.append(f"{rail}: {len(results)} layers judged, {len(over)} over the limit")
    if not lines[0].startswith("PASS limits:"):
        raise Missing(f"no long-life limits line in {log_path}")
    return lines


def spacing_excerpt(lines, log_path):
    """Spacing of the rule nets by layer, with the closest pairs, checked against the full list."""
    excerpt = []
    for layer in SPACING_LAYERS:
        figure_line = [line for line in lines if line.startswith(f"spacing {layer}: ")]
        match = len(figure_line) == 1 and re.search(
            r"(\d+) pairs closer than the rule, (\d+) closer than the LEF's spacing table", figure_line[0])
        if not match:
            raise Missing(f"no spacing figure for {layer} in {log_path}")
        close = [line for line in lines if line.startswith(f"close {layer} ")]
        unread = [line for line in close if not re.search(r"closer than (the rule|the LEF|the rule and the LEF)$", line)]
        if unread:
            raise Missing(f"unread line in {log_path}: {unread[0]}")
        under_rule = [line for line in close if re.search(r"closer than the rule( and the LEF)?$", line)]
        under_lef = [line for line in close if re.search(r"closer than (the rule and )?the LEF$", line)]
        if (len(under_rule), len(under_lef)) != (int(match.group(1)), int(match.group(2))):
            raise Missing(f"{log_path} lists {len(under_rule)} pairs closer than the rule and {len(under_lef)} "
                          f"closer than the LEF on {layer}, its figure says '{match.group(0)}'")
        excerpt.append(figure_line[0])
        excerpt.extend(close[:3])
        if len(close) > 3:
            excerpt.append(f"{len(close) - 3} more close pairs on {layer} in {log_path.name}")
    return excerpt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--timing-run", required=True, help="sign-off out folder with timing/, electrical, parasitics/")
    parser.add_argument("--layout-run", required=True, help="sign-off out folder with the ir check")
    parser.add_argument("--clock-layers", required=True, help="output of scripts/report_clock_layers.tcl")
    parser.add_argument("--clock-tree", required=True, help="output of scripts/check_clock_tree.tcl")
    parser.add_argument("--current-density", required=True, help="output of scripts/check_current_density.py")
    parser.add_argument("--allow-other-db", action="store_true")
    parser.add_argument("--only", help="write only these excerpts, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database = Path(args.db)
    out = Path(args.out)
    layers_log = Path(args.clock_layers)
    clock_log = Path(args.clock_tree)
    density_log = Path(args.current_density)

    def timing():
        report = read_run(args.timing_run, ["slack"])
        return header(database, args.timing_run, report, args.allow_other_db), timing_excerpt(args.timing_run, report)

    def clock_layers():
        if not layers_log.is_file():
            raise Missing(f"no clock layer report {layers_log}")
        lines = layers_log.read_text().splitlines()
        table = [line for line in lines if re.match(r"^\S+\s+\S+\s+[0-9.]+\s+[0-9.]+$", line)]
        stopped = [line for line in lines if line.startswith("FAIL clock_layers: ")]
        if stopped:
            raise Missing(stopped[0][len("FAIL clock_layers: "):])
        if not any(line.startswith("clock_layers: ") for line in lines) or not table:
            raise Missing(f"scripts/report_clock_layers.tcl did not finish, see {layers_log}")
        return header(database, None, None, args.allow_other_db), [lines[0]] + table + spacing_excerpt(lines, layers_log)

    def transition():
        report = read_run(args.timing_run, ["electrical"])
        return (header(database, args.timing_run, report, args.allow_other_db),
                transition_excerpt(args.timing_run, report, clock_log))

    def clock_tree():
        report = read_run(args.timing_run, ["parasitics"])
        return header(database, args.timing_run, report, args.allow_other_db), clock_tree_excerpt(clock_log)

    def ir():
        report = read_run(args.layout_run, ["ir"])
        return header(database, args.layout_run, report, args.allow_other_db), ir_excerpt(args.layout_run, report)

    def current_density():
        report = read_run(args.layout_run, ["ir"])
        return header(database, args.layout_run, report, args.allow_other_db), current_density_excerpt(density_log)

    excerpts = {"timing": timing, "clock_layers": clock_layers, "transition": transition,
                "clock_tree": clock_tree, "ir": ir, "current_density": current_density}
    chosen = args.only.split(",") if args.only else list(excerpts)
    if not database.is_file():
        print(f"integration_reports: no database {database}")
        return 1
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name in chosen:
        target = out / f"{name}.txt"
        target.unlink(missing_ok=True)
        try:
            first, lines = excerpts[name]()
        except Missing as problem:
            print(f"FAIL {name}: {problem}")
            failed += 1
            continue
        target.write_text("\n".join([first] + lines) + "\n")
        print(f"wrote {target}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
