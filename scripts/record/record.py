#!/usr/bin/env python3
"""Write one level's rows of runs/signoff.csv, the figures that sign-off's record check compares
with, from the report.json of a sign-off run. The rows of other levels are kept.

usage: record.py LEVEL REPORT_JSON [CSV]
"""
import csv
import json
import sys

FIGURES = ["bench_hit_latency_cycles", "bench_lookups_per_cycle", "bench_window_end_ns",
           "bench_window_start_ns", "cell_area_um2", "core_area_um2", "die_area_um2",
           "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
           "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    level, report = sys.argv[1], sys.argv[2]
    path = sys.argv[3] if len(sys.argv) == 4 else "runs/signoff.csv"
    with open(report) as handle:
        run = json.load(handle)
    if run.get("name") != level:
        sys.exit(f"record: {report} is a run of {run.get('name')}, not {level}")
    figures = run["figures"]
    with open(path) as handle:
        rows = [row for row in csv.reader(handle)]
    # a level without a figure (the partitions have no max delay) keeps none, but one that the level
    # had recorded must be in the run
    recorded = {row[1] for row in rows[1:] if row[0] == level}
    names = [name for name in FIGURES if name in figures or name in recorded]
    # figures that a level records of its own, such as the ECO's cell count, are kept too
    names += sorted(recorded - set(FIGURES))
    missing = [name for name in names if name not in figures]
    if missing or not names:
        sys.exit(f"record: {report} has no {', '.join(missing) or 'figures'}")
    header, rows = rows[0], [row for row in rows[1:] if row[0] != level]
    rows += [[level, name, f"{figures[name]:.6g}"] for name in names]
    rows.sort(key=lambda row: (row[0], row[1]))
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    print(f"record: {len(names)} figures of {level} written to {path}")


if __name__ == "__main__":
    main()
