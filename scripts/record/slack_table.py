"""Slacks of two whole or partial sign-off runs of one level side by side, as an RST table.

Usage: python3 scripts/record/slack_table.py BEFORE_REPORT_JSON AFTER_REPORT_JSON [MODE]

Prints every setup, hold and output item of the slack check in MODE (default func) with its slack in ps in both
runs, the change, and the endpoint of the second run. Fails when a run has no slack check, the two runs list
other items, or an item's text does not start with a slack in ns.
"""
import json
import re
import sys

KINDS = ("setup", "output_setup", "hold", "output_hold")


def items(path, mode):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("slack")
    if not check or not check.get("items"):
        sys.exit(f"slack_table: {path} has no slack check")
    found = {}
    for item in check["items"]:
        kind, item_mode, corner = item["name"].split("/")
        if kind not in KINDS or item_mode != mode:
            continue
        match = re.match(r"(-?[0-9.eE+-]+) ns \(at least [^)]*\), (.*)$", item["text"])
        if not match:
            sys.exit(f"slack_table: {path}: unread item {item['name']}: {item['text']}")
        found[(kind, corner)] = (float(match.group(1)) * 1000, match.group(2))
    if not found:
        sys.exit(f"slack_table: {path} has no {mode} items")
    return report["name"], found


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    mode = sys.argv[3] if len(sys.argv) == 4 else "func"
    name_before, before = items(sys.argv[1], mode)
    name_after, after = items(sys.argv[2], mode)
    if name_before != name_after:
        sys.exit(f"slack_table: the runs are of {name_before} and {name_after}")
    if set(before) != set(after):
        sys.exit("slack_table: the runs list other items: " + " ".join(
            "/".join(key) for key in sorted(set(before) ^ set(after))))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Check\n     - Before (ps)\n     - After (ps)\n     - Change (ps)\n     - Worst path after")
    for kind in KINDS:
        for corner in ("SS", "TT", "FF"):
            if (kind, corner) not in after:
                continue
            slack_before, _ = before[(kind, corner)]
            slack_after, path = after[(kind, corner)]
            print(f"   * - {kind} {corner}\n     - {slack_before:+.1f}\n     - {slack_after:+.1f}\n"
                  f"     - {slack_after - slack_before:+.1f}\n     - ``{path}``")


main()
