#!/usr/bin/env python3
# ============================================================================
# fit_layer_rc.py : layer RC fitted to OpenRCX extraction
# ============================================================================

import argparse
import csv
import json
import os
import re
import sys
import textwrap

import numpy

# ---------------------------------------------------------------- settings

# Layers and vias with less routed data than this keep the platform value.
MIN_SHARE = 0.005
MIN_NETS = 200

# Nets shorter than this are mostly pin access and are left out of the fit.
MIN_LENGTH_UM = 5.0


def fail(message):
    print(f"FAIL  {message}")
    print("RC FIT FAIL")
    sys.exit(1)


# ---------------------------------------------------------------- inputs

def read_platform_rc(path):
    """set_layer_rc values of the platform, in kohm/um and fF/um"""
    values = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            entry = values.setdefault(match.group(2), {})
            for key, value in re.findall(r"-(resistance|capacitance)\s+(\S+)", match.group(3)):
                entry[key] = float(value)
    if not values:
        fail(f"no set_layer_rc in {path}")
    return values


def plain(name):
    return name.replace("\\", "")


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[:2] != ["net", "kind"]:
            fail(f"unexpected header in {path}")
        columns = header[2:]
        for row in reader:
            if len(row) != len(header):
                fail(f"unparsed line in {path}: {','.join(row)}")
            nets[plain(row[0])] = (row[1], [float(value) for value in row[2:]])
    if not nets:
        fail(f"no nets in {path}")
    return columns, nets


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net"""
    scale_c = scale_r = None
    names = {}
    totals = {}
    net = None
    section = None
    units = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                scale_c = float(words[1]) * units[words[2].upper()]
            elif key == "*R_UNIT":
                scale_r = float(words[1]) * units[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if scale_c is None or scale_r is None:
                    fail(f"no units ahead of the nets in {path}")
                net = plain(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * scale_c, 0.0]
                section = None
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "names" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif section == "res" and len(words) == 4:
                totals[net][1] += float(words[3]) * scale_r
    if not totals:
        fail(f"no nets in {path}")
    return totals


# ---------------------------------------------------------------- fit

def solve(rows, targets, free):
    """Relative least squares over the free columns"""
    matrix = numpy.array([[row[i] for i in free] for row in rows]) / targets[:, None]
    values, *_ = numpy.linalg.lstsq(matrix, numpy.ones(len(targets)), rcond=None)
    return dict(zip(free, values))


def fit_quantity(rows, measured, platform, columns, candidates):
    """Fit the candidate columns, holding every other column at the platform
    value. A column that fits to zero or below goes back to the platform."""
    rows = numpy.array(rows)
    measured = numpy.array(measured)
    free = list(candidates)
    while True:
        fixed = [i for i in range(len(columns)) if i not in free]
        held = rows[:, fixed] @ numpy.array([platform[i] for i in fixed]) if fixed else 0.0
        remainder = measured - held
        keep = remainder > 0
        fitted = solve(rows[keep][:, :], remainder[keep], free) if free else {}
        negative = [i for i, value in fitted.items() if value <= 0]
        if not negative:
            break
        free = [i for i in free if i not in negative]
    values = [fitted.get(i, platform[i]) for i in range(len(columns))]
    predicted = rows @ numpy.array(values)
    return values, predicted, free


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def fit(args):
    platform_rc = read_platform_rc(args.platform)
    columns, nets = read_lengths(args.lengths)
    extracted = read_spef(args.spef)

    layers = [c for c in columns if c.startswith("M")]
    cuts = [c for c in columns if c.startswith("V")]

    rows, caps, resistances, names = [], [], [], []
    missing = 0
    for name, (kind, values) in nets.items():
        if kind != "signal":
            continue
        length = sum(values[: len(layers)])
        if length < MIN_LENGTH_UM:
            continue
        if name not in extracted:
            missing += 1
            continue
        cap, res = extracted[name]
        if cap <= 0 or res <= 0:
            continue
        rows.append(values)
        caps.append(cap)
        resistances.append(res)
        names.append(name)
    if missing > 0.01 * max(1, len(rows)):
        fail(f"{missing} routed nets have no extracted parasitics")
    if len(rows) < MIN_NETS:
        fail(f"{len(rows)} routed nets to fit, at least {MIN_NETS} needed")

    # Columns with enough data to fit
    totals = numpy.array(rows).sum(axis=0)
    counts = (numpy.array(rows) > 0).sum(axis=0)
    length_total = totals[: len(layers)].sum()
    candidates = []
    for i, column in enumerate(columns):
        enough = counts[i] >= MIN_NETS
        if column in layers:
            enough = enough and totals[i] >= MIN_SHARE * length_total
        if enough and column in platform_rc:
            candidates.append(i)

    capacitance_platform = [platform_rc.get(c, {}).get("capacitance", 0.0) if c in layers else 0.0 for c in columns]
    resistance_platform = [platform_rc.get(c, {}).get("resistance", 0.0) for c in columns]
    capacitance_candidates = [i for i in candidates if columns[i] in layers]
    resistance_candidates = candidates

    capacitance, capacitance_fit, capacitance_free = fit_quantity(
        rows, caps, capacitance_platform, columns, capacitance_candidates)
    resistance, resistance_fit, resistance_free = fit_quantity(
        rows, resistances, resistance_platform, columns, resistance_candidates)

    platform_cap = numpy.array(rows) @ numpy.array(capacitance_platform)
    platform_res = numpy.array(rows) @ numpy.array(resistance_platform)

    def errors(predicted, measured):
        return [abs(p - m) / m for p, m in zip(predicted, measured)]

    summary = {
        "database": os.path.basename(args.database),
        "nets": len(rows),
        "min_length_um": MIN_LENGTH_UM,
        "columns": [],
        "error": {
            "capacitance_platform": [percentile(errors(platform_cap, caps), s) for s in (0.5, 0.9)],
            "capacitance_fitted": [percentile(errors(capacitance_fit, caps), s) for s in (0.5, 0.9)],
            "resistance_platform": [percentile(errors(platform_res, resistances), s) for s in (0.5, 0.9)],
            "resistance_fitted": [percentile(errors(resistance_fit, resistances), s) for s in (0.5, 0.9)],
        },
    }
    for i, column in enumerate(columns):
        if totals[i] == 0:
            continue
        summary["columns"].append({
            "name": column,
            "amount": float(totals[i]),
            "nets": int(counts[i]),
            "resistance_platform": resistance_platform[i],
            "resistance": float(resistance[i]),
            "resistance_fitted": i in resistance_free,
            "capacitance_platform": capacitance_platform[i] if column in layers else None,
            "capacitance": float(capacitance[i]) if column in layers else None,
            "capacitance_fitted": i in capacitance_free,
        })

    write_tcl(args.tcl, summary)
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)

    for entry in summary["columns"]:
        if entry["name"].startswith("M"):
            print(f"      {entry['name']:<4} {entry['amount']:12.1f} um  "
                  f"R {entry['resistance_platform']:.4e} -> {entry['resistance']:.4e} kohm/um"
                  f"{'' if entry['resistance_fitted'] else ' (platform)'}  "
                  f"C {entry['capacitance_platform']:.4e} -> {entry['capacitance']:.4e} fF/um"
                  f"{'' if entry['capacitance_fitted'] else ' (platform)'}")
        else:
            print(f"      {entry['name']:<4} {entry['amount']:12.0f} cuts "
                  f"R {entry['resistance_platform']:.4e} -> {entry['resistance']:.4e} kohm"
                  f"{'' if entry['resistance_fitted'] else ' (platform)'}")
    error = summary["error"]
    print(f"      net C error  median {100 * error['capacitance_platform'][0]:.1f} % -> "
          f"{100 * error['capacitance_fitted'][0]:.1f} %, 90th percentile "
          f"{100 * error['capacitance_platform'][1]:.1f} % -> {100 * error['capacitance_fitted'][1]:.1f} %")
    print(f"      net R error  median {100 * error['resistance_platform'][0]:.1f} % -> "
          f"{100 * error['resistance_fitted'][0]:.1f} %, 90th percentile "
          f"{100 * error['resistance_platform'][1]:.1f} % -> {100 * error['resistance_fitted'][1]:.1f} %")
    print(f"PASS  fit          {len(rows)} nets, written to {args.tcl}")


# ---------------------------------------------------------------- outputs

def write_tcl(path, summary):
    rule = "# " + "=" * 76
    lines = [
        rule,
        f"# {os.path.basename(path)} : layer RC fitted to OpenRCX extraction",
        rule,
        "",
        "# Generated by flow/setup/fit_layer_rc.py from the OpenRCX extraction of",
        f"# {summary['database']} ({summary['nets']} signal nets of {summary['min_length_um']:g} um and longer).",
        "# Run 'make rc-fit-refresh' rather than editing this file. Source it after the",
        "# platform's setRC.tcl, whose values stand for every layer not listed.",
        "",
    ]
    for entry in summary["columns"]:
        name = entry["name"]
        if name.startswith("M") and (entry["resistance_fitted"] or entry["capacitance_fitted"]):
            lines.append(f"set_layer_rc -layer {name} -resistance {entry['resistance']:.5E} "
                         f"-capacitance {entry['capacitance']:.5E}")
    lines.append("")
    for entry in summary["columns"]:
        if entry["name"].startswith("V") and entry["resistance_fitted"]:
            lines.append(f"set_layer_rc -via {entry['name']} -resistance {entry['resistance']:.5E}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")


def table(args):
    with open(args.summary) as handle:
        summary = json.load(handle)
    verdict = read_verdict(args.verdict)
    route = read_route_settings(args.grt)
    rows = read_correlation(args.correlation)
    if len(rows) != verdict["paths"]:
        fail(f"{len(rows)} paths in {args.correlation}, {verdict['paths']} wanted")
    within = sum(1 for row in rows if abs(row["estimated_delay_ps"] - row["extracted_delay_ps"])
                 <= verdict["tolerance"] * row["extracted_delay_ps"])
    if within != verdict["within"]:
        fail(f"{within} paths within tolerance in {args.correlation}, the comparison counted {verdict['within']}")

    lines = [
        "Layer RC fit and path correlation",
        "==================================",
        "",
        *paragraph(f"This record is generated by ``flow/setup/fit_layer_rc.py`` from the OpenRCX "
                   f"extraction of ``{shown(summary['database'])}``. ``make rc-fit`` writes it under "
                   f"build/checks, and ``make records`` or ``make rc-fit-refresh`` copies it here."),
        "",
        "1. Layer RC",
        "-----------",
        "",
        *paragraph(f"Resistance and capacitance per unit length were fitted by least squares of the "
                   f"relative error over {summary['nets']} signal nets of {summary['min_length_um']:g} um "
                   f"and longer, from each net's routed length per layer and via count and its extracted "
                   f"total resistance and capacitance. The table gives the platform's values and the fit."
                   + ("" if os.path.basename(args.used) == "layer_rc_fit.tcl" and shown(args.used).startswith("build")
                      else f" This fit of the database is shown for comparison only. The estimates of "
                           f"section 2 used ``{shown(args.used)}``, which the flow read.")),
        "",
    ]
    header = ("Layer", "Routed", "R platform", "R fitted", "C platform", "C fitted")
    body = []
    for entry in summary["columns"]:
        if entry["name"].startswith("M"):
            body.append((entry["name"], f"{entry['amount']:.0f} um",
                         f"{entry['resistance_platform']:.4e}",
                         f"{entry['resistance']:.4e}" + ("" if entry["resistance_fitted"] else " (held)"),
                         f"{entry['capacitance_platform']:.4e}",
                         f"{entry['capacitance']:.4e}" + ("" if entry["capacitance_fitted"] else " (held)")))
        else:
            body.append((entry["name"], f"{entry['amount']:.0f} cuts",
                         f"{entry['resistance_platform']:.4e}",
                         f"{entry['resistance']:.4e}" + ("" if entry["resistance_fitted"] else " (held)"),
                         "", ""))
    lines += rst_table(header, body)
    lines += [
        "",
        *paragraph("Resistance is in kohm/um for layers and kohm per cut for vias, capacitance in "
                   "fF/um. A held value had too little routed data and stays at the platform's. "
                   "The table gives the error of the net totals against extraction."),
        "",
    ]
    error = summary["error"]
    lines += rst_table(("Net total", "Platform, median", "Platform, 90%", "Fitted, median", "Fitted, 90%"), [
        ("Capacitance", *[f"{100 * v:.1f} %" for v in error["capacitance_platform"] + error["capacitance_fitted"]]),
        ("Resistance", *[f"{100 * v:.1f} %" for v in error["resistance_platform"] + error["resistance_fitted"]]),
    ])

    tolerance = 100.0 * verdict["tolerance"]
    delay = [row["difference_pct"] for row in rows]
    arrival = [row["arrival_difference_pct"] for row in rows]
    found = sum(1 for row in rows if row["found_in_search"] == 1)
    ports = sum(1 for row in rows if row["start"] == "port")
    lines += [
        "",
        "2. Path correlation",
        "-------------------",
        "",
        *paragraph(f"The {len(rows)} worst setup paths at SS (one per endpoint) were found with "
                   f"global-route estimates and the layer RC of ``{shown(args.used)}``, and timed again on the "
                   f"extracted SPEF. The estimate removed the routed wires in its own session and routed "
                   f"{route['nets_routed']} nets globally again, with overflow {route['overflow']}, with the "
                   f"settings of the flow's global-route stage: signal layers {route['signal_layers']}, clock "
                   f"layers {route['clock_layers']}, capacity held back {route['adjustment_text']}, and "
                   f"{route['congestion_iterations']} congestion iterations. A path's delay is taken from the clock pin of its launching register "
                   f"({len(rows) - ports} paths) or from its input port ({ports} paths) to the endpoint, so "
                   f"the launch clock's arrival is left out. {within} path delays "
                   f"({100.0 * within / len(rows):.1f} %) are within {tolerance:g} % of the extracted ones, "
                   f"against the target of {100 * verdict['target']:g} %, and the check "
                   f"{'passes' if verdict['verdict'] == 'PASS' else 'fails'}. {found} paths were found among "
                   f"the worst extracted paths to their endpoint, and the rest were timed through every pin "
                   f"of the estimated path."),
        "",
        *paragraph("The table sets the judged path delay beside the launch clock arrival, which is read at "
                   "the launching register's clock pin and, for a path from an input port, includes the "
                   "input delay. The data arrival is the sum of the two and is given for information only."),
        "",
    ]
    body = [("Path delay (judged)", str(len(rows)), f"{100.0 * within / len(rows):.1f} %", f"{mean(delay):+.1f} %",
             f"{largest(delay):+.1f} %")]
    for kind, name in (("register", "Launch clock, registers"), ("port", "Launch clock, input ports")):
        pairs = [(row["estimated_launch_ps"], row["extracted_launch_ps"]) for row in rows if row["start"] == kind]
        if not pairs:
            continue
        differences = [estimate - extracted for estimate, extracted in pairs]
        relative = 100.0 * sum(differences) / sum(extracted for _, extracted in pairs)
        body.append((name, str(len(pairs)),
                     share([100.0 * (estimate / extracted - 1) for estimate, extracted in pairs], tolerance),
                     f"{mean(differences):+.1f} ps ({relative:+.1f} %)", f"{largest(differences):+.1f} ps"))
    body.append(("Data arrival (information)", str(len(rows)), share(arrival, tolerance), f"{mean(arrival):+.1f} %",
                 f"{largest(arrival):+.1f} %"))
    lines += rst_table(("Quantity", "Paths", f"Within {tolerance:g} %", "Mean difference", "Largest difference"), body)
    lines += [
        "",
        *paragraph("The table gives the largest differences of path delay, with the launch clock arrival "
                   "of each path."),
        "",
    ]
    ranked = sorted(rows, key=lambda row: -abs(row["difference_pct"]))[:10]
    lines += rst_table(("Endpoint", "Estimated (ps)", "Extracted (ps)", "Difference", "Launch, est. (ps)",
                        "Launch, ext. (ps)"), [
        (f"``{row['endpoint']}``", f"{row['estimated_delay_ps']:.1f}", f"{row['extracted_delay_ps']:.1f}",
         f"{row['difference_pct']:+.1f} %", f"{row['estimated_launch_ps']:.1f}", f"{row['extracted_launch_ps']:.1f}")
        for row in ranked])
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"      table        {args.out}")


def read_verdict(path):
    try:
        with open(path) as handle:
            verdict = json.load(handle)
    except ValueError as error:
        fail(f"unparsed verdict in {path}: {error}")
    missing = [key for key in ("paths", "tolerance", "target", "within", "verdict") if key not in verdict]
    if missing:
        fail(f"{', '.join(missing)} missing in {path}")
    return verdict


def read_route_settings(path):
    try:
        with open(path) as handle:
            route = json.load(handle)
        adjustment = route["layer_adjustment"]
        if not adjustment or not all(isinstance(value, (int, float)) for value in adjustment.values()):
            raise ValueError("no layer adjustment")
        route["adjustment_text"] = ", ".join(f"{value:.2f} on {layers.replace('-', ' to ')}"
                                             for layers, value in adjustment.items())
        route["signal_layers"] = str(route["signal_layers"]).replace("-", " to ")
        route["clock_layers"] = str(route["clock_layers"]).replace("-", " to ")
        route["congestion_iterations"] = int(route["congestion_iterations"])
        route["nets_routed"] = int(route["nets_routed"])
        route["overflow"] = int(route["overflow"])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"global-route settings {path}: {error}")
    return route


def read_correlation(path):
    numbers = ("estimated_delay_ps", "extracted_delay_ps", "difference_pct", "estimated_launch_ps",
               "extracted_launch_ps", "estimated_arrival_ps", "extracted_arrival_ps", "arrival_difference_pct")
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not set(numbers) <= set(reader.fieldnames):
            fail(f"unexpected header in {path}")
        for row in reader:
            try:
                row.update({key: float(row[key]) for key in numbers})
                row["found_in_search"] = int(row["found_in_search"])
            except (TypeError, ValueError):
                fail(f"unparsed line {reader.line_num} of {path}")
            if row["start"] not in ("register", "port") or None in row:
                fail(f"unparsed line {reader.line_num} of {path}")
            rows.append(row)
    return rows


def mean(values):
    return sum(values) / len(values)


def largest(values):
    return max(values, key=abs)


def share(values, tolerance):
    return f"{100.0 * sum(1 for value in values if abs(value) <= tolerance) / len(values):.1f} %"


def shown(path):
    if not os.path.isabs(path) and not os.path.exists(path):
        return path
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def paragraph(text):
    # A number and its unit stay on one line.
    lines = textwrap.wrap(text.replace(" %", "\0%").replace(" um", "\0um"), width=78, break_on_hyphens=False)
    return [line.replace("\0", " ") for line in lines]


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    fit_parser = commands.add_parser("fit")
    fit_parser.add_argument("--platform", required=True, help="the platform's setRC.tcl")
    fit_parser.add_argument("--lengths", required=True, help="routed length per net and layer (csv)")
    fit_parser.add_argument("--spef", required=True)
    fit_parser.add_argument("--database", required=True, help="name of the extracted database")
    fit_parser.add_argument("--tcl", required=True, help="fitted set_layer_rc commands")
    fit_parser.add_argument("--summary", required=True, help="fit results (json)")

    table_parser = commands.add_parser("table")
    table_parser.add_argument("--summary", required=True)
    table_parser.add_argument("--correlation", required=True, help="path figures (csv)")
    table_parser.add_argument("--verdict", required=True, help="counts and verdict of the comparison (json)")
    table_parser.add_argument("--used", required=True, help="layer RC that the estimates used")
    table_parser.add_argument("--grt", required=True, help="global-route settings of the estimates (json)")
    table_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    for name in ("platform", "lengths", "spef", "summary", "correlation", "verdict"):
        path = getattr(args, name, None)
        if path and not (name == "summary" and args.command == "fit") and not os.path.isfile(path):
            fail(f"{path} missing")
    if args.command == "fit":
        fit(args)
    else:
        table(args)


if __name__ == "__main__":
    main()
