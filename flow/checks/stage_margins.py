#!/usr/bin/env python3
# ============================================================================
# stage_margins.py : setup WNS per stage against its margin
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import sys

# The stages in flow order, by the name of their summary; the sign-off run
# closes the list. The setup WNS that each may lose to the next is read from
# the flow's settings (::plan(stage_loss)).
STAGES = [
    ("synthesis",      "1_synth_timing"),
    ("floorplan",      "2_1_floorplan"),
    ("placement",      "3_place"),
    ("clock tree",     "4_cts"),
    ("global route",   "5_1_grt"),
    ("detailed route", "5_2_route"),
    ("ECO",            "5_4_eco"),
    ("sign-off",       None),
]

# Name of the ECO 1 stage's margin in ::plan(stage_loss)
ECO1_LOSS = "eco1"


def read_stage_loss(path):
    """The stage_loss table of the flow's settings, name to ps.

    Raises ValueError when the table is missing or any entry is not a name
    and a number, so that a broken settings file fails the check."""
    text = path.read_text()
    match = re.search(r"^set ::plan\(stage_loss\) \{([^}]*)\}", text, re.MULTILINE)
    if not match:
        raise ValueError("no ::plan(stage_loss) table in %s" % path)
    words = match.group(1).split()
    if not words or len(words) % 2:
        raise ValueError("::plan(stage_loss) in %s is not a list of names and margins" % path)
    table = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            table[name] = float(value)
        except ValueError:
            raise ValueError("::plan(stage_loss) in %s: margin %r of %s is not a number"
                             % (path, value, name))
    return table


def relative(path):
    root = pathlib.Path(__file__).resolve().parents[2]
    try:
        return str(pathlib.Path(os.path.abspath(path)).relative_to(root))
    except ValueError:
        return str(path)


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
    parser.add_argument("--eco-signoff", type=pathlib.Path)
    parser.add_argument("--settings", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[1] / "settings.tcl")
    arguments = parser.parse_args()

    try:
        losses = read_stage_loss(arguments.settings)
    except (OSError, ValueError) as error:
        print("FAIL  settings: %s" % error)
        print("STAGE MARGINS FAIL")
        return 1
    names = [summary for _, summary in STAGES if summary] + ([ECO1_LOSS] if arguments.eco_signoff else [])
    missing = [name for name in names if name not in losses]
    if missing:
        print("FAIL  settings: no margin for %s in ::plan(stage_loss) of %s"
              % (", ".join(missing), arguments.settings))
        print("STAGE MARGINS FAIL")
        return 1
    stages = [(name, summary, losses[summary] if summary else None) for name, summary in STAGES]

    # An ECO on the final database is one more stage, judged from the
    # frozen sign-off to its own
    if arguments.eco_signoff:
        stages[-1] = ("sign-off", None, losses[ECO1_LOSS])
        stages.append(("ECO sign-off", None, None))

    rows = []
    failures = []
    for name, summary, margin in stages:
        if summary is None:
            report = arguments.eco_signoff if name == "ECO sign-off" else arguments.signoff
            try:
                wns, verdict = signoff_wns(report)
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
        title = "Setup WNS per stage"
        text = [title, "=" * len(title), "",
                "This record is generated by ``flow/checks/stage_margins.py`` from the stage",
                "summaries in ``%s`` and the sign-off report" % relative(arguments.reports),
                "``%s``. ``make stage-margins`` writes it under" % relative(arguments.signoff),
                "build/checks, and ``make records`` copies it into runs/. WNS is the setup WNS",
                "at SS in mode ``func``, the margin is the loss that the design specification",
                "(section 8.8) allows from each stage to the next, and a gain counts as no loss.", ""]
        text += table
        if failures:
            text += ["", "The check failed:", ""] + ["- " + failure for failure in failures]
        arguments.table.write_text("\n".join(text) + "\n")

    for failure in failures:
        print("FAIL  " + failure)
    print("STAGE MARGINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
