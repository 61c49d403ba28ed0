#!/usr/bin/env python3
# ============================================================================
# stage_table.py : stage figures of one layout run as a table
# ============================================================================

import argparse
import pathlib
import re
import sys

STAGES = [
    ("floorplan", "2_1_floorplan", ["2_1_floorplan"]),
    ("grid", "2_2_pdn", ["2_2_pdn"]),
    ("global placement", "3_1_global_place", ["3_1_global_place"]),
    ("placement", "3_place", ["3_place"]),
    ("clock tree", "4_cts", ["4_cts"]),
    ("global route", "5_1_grt", ["5_1_grt"]),
    ("detailed route", "5_2_route", ["5_2_route"]),
    ("ECO repair", "5_3_eco", ["5_3_eco"]),
    ("ECO Vt swaps", "5_4_eco", ["5_4_eco_choose", "5_4_eco"]),
    ("final", "6_final", ["6_final"]),
]

COLUMNS = [
    ("WNS SS", "setup_wns_ss_ps", "{:+.1f}"),
    ("TNS SS", "setup_tns_ss_ps", "{:.1f}"),
    ("Hold FF", "hold_wns_ff_ps", "{:+.1f}"),
    ("Hold SS", "hold_wns_ss_ps", "{:+.1f}"),
    ("Overflow", "overflow", "{:.0f}"),
    ("DRC", "route_violations", "{:.0f}"),
    ("Cell area", "cell_area_um2", "{:.0f}"),
    ("Util.", "utilization_pct", "{:.1f}%"),
]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            raise ValueError("unparsed line in %s: %r" % (path, line))
        figures[parts[0]] = parts[1]
    return figures


def wall_time(logs, names):
    total = 0.0
    for name in names:
        path = logs / (name + ".time")
        match = re.match(r"\S+: ([\d.]+) s wall", path.read_text()) if path.exists() else None
        if not match:
            return None
        total += float(match.group(1))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--logs", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    header = ["Stage"] + [title for title, _, _ in COLUMNS] + ["Wall time"]
    rows = []
    for title, summary, timed in STAGES:
        path = arguments.reports / (summary + ".summary")
        if not path.exists():
            print("FAIL  %s missing" % path, file=sys.stderr)
            return 1
        figures = read_summary(path)
        row = [title]
        for _, key, form in COLUMNS:
            row.append(form.format(float(figures[key])) if key in figures else "--")
        seconds = wall_time(arguments.logs, timed)
        if seconds is None:
            print("FAIL  wall time of %s not read" % summary, file=sys.stderr)
            return 1
        row.append("%d min" % round(seconds / 60.0) if seconds >= 60 else "%d s" % seconds)
        rows.append(row)

    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
