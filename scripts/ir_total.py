#!/usr/bin/env python3
# Static IR drop across the levels

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0
TOP = "seg_top"
PARTITIONS = ("seg_bank", "seg_edit")


class CannotRun(Exception):
    pass


def latest_report(root, level):
    """The newest report.json of the level that holds a measured ir check."""
    found = []
    for path in root.glob(f"{level}*/report.json"):
        try:
            run = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise CannotRun(f"cannot read {path}: {error}")
        if run.get("top") != level and run.get("name") != level:
            continue
        if "ir" not in run.get("checks", {}):
            continue
        found.append((path.stat().st_mtime, path, run))
    if not found:
        raise CannotRun(f"no sign-off run of {level} with the ir check under {root}/{level}*/report.json")
    return max(found, key=lambda entry: entry[0])[1:]


def drops(path, run):
    """Drop per supply net in percent, from the ir check's items."""
    check = run["checks"]["ir"]
    result = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item["status"] == "error" or not match:
            raise CannotRun(f"{path}: {item['name']} has no measured drop ({item.get('text', '')})")
        result[item["name"][len("drop/"):]] = float(match.group(1))
    if not result:
        raise CannotRun(f"{path}: the ir check measured no supply net (status {check.get('status')}, "
                        f"notes: {'; '.join(check.get('notes', [])) or 'none'})")

    # Hold the per-net items to the run's own figure, so a changed text format is caught
    figure = run.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise CannotRun(f"{path}: no ir_drop_pct figure")
    if abs(max(result.values()) - figure) > 1e-3 * max(1.0, figure):
        raise CannotRun(f"{path}: worst net {max(result.values()):.5g} % differs from ir_drop_pct {figure:.5g} %")
    return result


def top_drops(path):
    """Drop per supply net in percent, from the log of the project's own top-level check (make ir-top)."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error} (run make ir-top first)")
    result = {}
    for line in text.splitlines():
        match = re.match(r"ir-top: (\w+) (PASS|FAIL)  worst ([0-9.]+) mV, ([0-9.]+) % of ", line)
        if match:
            if match.group(1) in result:
                raise CannotRun(f"{path}: two results for {match.group(1)}")
            result[match.group(1)] = float(match.group(4))
    if not result:
        raise CannotRun(f"{path}: no per-net result of the top's own check")
    return result


def main():
    parser = argparse.ArgumentParser(prog="ir_total.py")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs")
    # Sign-off's ir check feeds a hardened block's current at the midpoints of
    # its pin rectangles, which puts the banks' whole current through up to
    # 14 um of a 0.12 um M5 strap (design review R-21); the top's drop is
    # therefore taken from the project's own check, which feeds each block
    # along its pins. --top-from signoff takes sign-off's figure instead.
    parser.add_argument("--top-from", choices=("ir-top", "signoff"), default="ir-top")
    parser.add_argument("--top-log", default="build/checks/ir_top.log", help="log of make ir-top")
    args = parser.parse_args()
    root = Path(args.reports)

    # Read each level's newest ir figures
    levels = {}
    for level in (TOP, *PARTITIONS):
        if level == TOP and args.top_from == "ir-top":
            levels[level] = top_drops(Path(args.top_log))
            source = f"the project's own check, {args.top_log}"
        else:
            path, run = latest_report(root, level)
            levels[level] = drops(path, run)
            source = f"verdict {run.get('verdict')}, {path}"
        nets = ", ".join(f"{net} {value:.3f} %" for net, value in sorted(levels[level].items()))
        print(f"ir-total: {level}: {nets} ({source})")

    # Add the top's drop to each partition's, rail by rail
    failed = False
    worst = 0.0
    for partition in PARTITIONS:
        for net, top_drop in sorted(levels[TOP].items()):
            if net not in levels[partition]:
                raise CannotRun(f"{partition} has no drop for {net}, which the top has")
            total = top_drop + levels[partition][net]
            worst = max(worst, total)
            verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"ir-total: {net} through {partition} {verdict}  {top_drop:.3f} + "
                  f"{levels[partition][net]:.3f} = {total:.3f} %, at most {LIMIT_PCT:g} %")

    print(f"ir-total: {'FAIL' if failed else 'PASS'}  worst {worst:.3f} % of the supply, at most {LIMIT_PCT:g} %")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"ir-total: FAIL  cannot run: {error}")
        sys.exit(1)
