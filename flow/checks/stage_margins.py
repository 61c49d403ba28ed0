#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : setup WNS per stage against its margin
# ============================================================================

import argparse
import json
import pathlib
import sys

# Setup WNS that each stage may lose to the next, in ps
STAGES = [
    ("synthesis",      "1_synth_timing", 25.0),
    ("floorplan",      "2_1_floorplan",  30.0),
    ("placement",      "3_place",        20.0),
    ("clock tree",     "4_cts",          15.0),
    ("global route",   "5_1_grt",        15.0),
    ("detailed route", "5_2_route",      10.0),
    ("sign-off",       None,             None),
]


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def signoff_wns(report_path):
    report = json.loads(report_path.read_text())
    slacks = {name: value for name, value in report["figures"].items()
              if name.startswith("setup_slack_func_") and name.endswith("_ns")}
    if not slacks:
        raise ValueError("no setup_slack_func_*_ns figure in %s" % report_path)
    return 1000.0 * min(slacks.values()), report.get("verdict", "?")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path)
    parser.add_argument("--signoff", required=True, type=pathlib.Path)
    parser.add_argument("--table", type=pathlib.Path)
    arguments = parser.parse_args()

    rows = []
    failures = []
    for name, summary, margin in STAGES:
        if summary is None:
            try:
                wns, verdict = signoff_wns(arguments.signoff)
            except (OSError, ValueError, KeyError) as error:
                failures.append("sign-off: %s" % error)
                wns = None
        else:
            path = arguments.reports / (summary + ".summary")
            try:
                wns = float(read_summary(path)["setup_wns_ss_ps"])
            except (OSError, KeyError, ValueError) as error:
                failures.append("%s: no setup_wns_ss_ps in %s (%s)" % (name, path, error))
                wns = None
        rows.append([name, wns, margin])

    # Loss from each stage to the next, a gain counting as no loss
    lines = []
    for index, (name, wns, margin) in enumerate(rows):
        following = rows[index + 1][1] if index + 1 < len(rows) else None
        loss = None
        verdict = ""
        if margin is not None and wns is not None and following is not None:
            loss = max(0.0, wns - following)
            verdict = "pass" if loss <= margin else "FAIL"
            if verdict == "FAIL":
                failures.append("%s: lost %.1f ps, margin %.1f ps" % (name, loss, margin))
        lines.append((name,
                      "%+.1f" % wns if wns is not None else "missing",
                      "%.1f" % margin if margin is not None else "--",
                      "%.1f" % loss if loss is not None else "--",
                      verdict or "--"))

    widths = [16, 12, 12, 14, 8]
    rule = "  ".join("=" * width for width in widths)
    header = ("Stage", "WNS (ps)", "Margin (ps)", "Lost to next", "Result")
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        table.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    table.append(rule)
    print("\n".join(table))

    if arguments.table:
        arguments.table.write_text("\n".join(table) + "\n")

    for failure in failures:
        print("FAIL  " + failure)
    print("STAGE MARGINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
