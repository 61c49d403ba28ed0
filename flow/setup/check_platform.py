#!/usr/bin/env python3
# ============================================================================
# check_platform.py : holds the generated set-up to the stock platform
# ============================================================================

import argparse
import filecmp
import os
import re
import subprocess
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
GENERATED = ("config.mk", "setRC.tcl")
SLVT_ALLOWED = False

failures = []


def report(ok, item, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {item:28s} {detail}")
    if not ok:
        failures.append(item)


# ---------------------------------------------------------------- make values

def exported_names(config):
    with open(config) as handle:
        return sorted(set(re.findall(r"^\s*(?:override\s+)?export\s+([A-Z0-9_]+)", handle.read(), re.M)))


def make_values(platform, names):
    marker = "@@value@@"
    text = (f"PLATFORM_DIR := {platform}\n"
            f"include {platform}/config.mk\n"
            f"$(foreach v,$(NAMES),$(info {marker}$(v)=$($(v))))\n"
            "all: ;@:\n")
    environment = {"PATH": os.environ.get("PATH", "/usr/bin:/bin")}
    result = subprocess.run(["make", "--no-print-directory", "-f", "-", f"NAMES={' '.join(names)}"],
                            input=text, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"check_platform: make could not read {platform}/config.mk\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith(marker):
            name, _, value = line[len(marker):].partition("=")
            values[name] = value.split()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"check_platform: no value read for {missing}")
    return values


def normalise(tokens, stock, generated):
    # Flavour tags and the platform folder are set aside, so that only a
    # change of content is left.
    found = []
    for token in tokens:
        if token.startswith(generated + "/"):
            token = stock + token[len(generated):]
        token = re.sub(r"_(LVT|RVT|SLVT)_", "_@VT_", token)
        token = re.sub(r"_75t_(SL|L|R)\b", "_75t_@", token)
        token = re.sub(r"_28_(SL|L|R)_", "_28_@_", token)
        token = re.sub(r"_(SL|L|R)\.v$", "_@.v", token)
        token = re.sub(r"_(SL|L|R)_220121a", "_@_220121a", token)
        if token not in found:
            found.append(token)
    return found


def layer_index(name):
    if name not in LAYERS:
        return None
    return LAYERS.index(name)


def compare_make(stock, generated):
    names = exported_names(os.path.join(stock, "config.mk"))
    before = make_values(stock, names)
    after = make_values(generated, names)

    # Dont-use list may only grow
    removed = [cell for cell in before["DONT_USE_CELLS"] if cell not in after["DONT_USE_CELLS"]]
    added = [cell for cell in after["DONT_USE_CELLS"] if cell not in before["DONT_USE_CELLS"]]
    report(not removed, "DONT_USE_CELLS",
           f"removed {removed}" if removed else f"stock {len(before['DONT_USE_CELLS'])} kept, added {added}")

    # Routing layers may only narrow
    for name, direction in (("MIN_ROUTING_LAYER", 1), ("MIN_CLK_ROUTING_LAYER", 1), ("MAX_ROUTING_LAYER", -1)):
        old = layer_index(before[name][0]) if before[name] else None
        new = layer_index(after[name][0]) if after[name] else None
        ok = old is not None and new is not None and (new - old) * direction >= 0
        report(ok, name, f"stock {before[name]}, generated {after[name]}")

    # Halos and the synthesis load may only grow
    for name in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "ABC_LOAD_IN_FF"):
        try:
            old = [float(value) for value in before[name]]
            new = [float(value) for value in after[name]]
            ok = len(old) == len(new) and all(b >= a for a, b in zip(old, new))
        except ValueError:
            ok = False
        report(ok, name, f"stock {before[name]}, generated {after[name]}")

    # Vt flavours
    flavours = after["VT_LIST"]
    ok = bool(flavours) and all(vt in ("LVT", "RVT", "SLVT") for vt in flavours)
    ok = ok and (SLVT_ALLOWED or "SLVT" not in flavours)
    report(ok, "VT_LIST", f"{flavours} (SLVT {'allowed under a cap' if SLVT_ALLOWED else 'excluded'})")

    # No file or cell of a flavour outside the list, in any variable
    short = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
    permitted = set(flavours) | {short[vt] for vt in flavours if vt in short}
    strays = []
    for name in names:
        for token in after[name]:
            tags = re.findall(r"_(LVT|RVT|SLVT)_", token) + re.findall(r"_75t_(SL|L|R)\b", token) + \
                re.findall(r"_28_(SL|L|R)_", token)
            strays += [f"{name}: {token}" for tag in tags if tag not in permitted]
    report(not strays, "flavour files", f"outside {flavours}: {strays[:3]}" if strays else f"only {flavours}")

    judged = {"DONT_USE_CELLS", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MAX_ROUTING_LAYER",
              "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "ABC_LOAD_IN_FF",
              "VT_LIST", "PRIMARY_VT", "PRIMARY_VT_TAG", "OTHER_VT"}

    # Everything else must be the stock value, flavour aside
    for name in names:
        if name in judged:
            continue
        old = normalise(before[name], stock, generated)
        new = normalise(after[name], stock, generated)
        # A second flavour brings its own cell LEF, which the stock list names as SC_LEF
        flavour_files = normalise(before["SC_LEF"] + before["GDS_FILES"], stock, generated)
        new = [token for token in new if token in old or token not in flavour_files]
        if old != new:
            report(False, name, f"changed: stock {before[name]}, generated {after[name]}")
            continue
        for token in after[name]:
            if token.startswith("/") and os.path.exists(token):
                inside = os.path.realpath(token).startswith(os.path.realpath(stock) + os.sep)
                generated_file = os.path.basename(token) in GENERATED
                if not inside and not generated_file:
                    report(False, name, f"{token} is not a kit file")
    report(True, "other variables", f"{len(names) - len(judged)} equal to stock, flavour aside")


# ---------------------------------------------------------------- layer RC

def read_rc(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                sys.exit(f"check_platform: {path}:{number}: unread line '{line}'")
            options = {}
            index = 1
            while index < len(words):
                if words[index] in ("-signal", "-clock"):
                    options["kind"] = words[index][1:]
                    index += 1
                    continue
                if index + 1 >= len(words):
                    sys.exit(f"check_platform: {path}:{number}: unread line '{line}'")
                options[words[index][1:]] = words[index + 1]
                index += 2
            key = (words[0], options.get("layer") or options.get("via") or options.get("kind", "signal"))
            for field in ("resistance", "capacitance"):
                if field in options:
                    values.setdefault(key, {})[field] = float(options[field])
    return values


def compare_rc(stock, generated):
    before = read_rc(os.path.join(stock, "setRC.tcl"))
    after = read_rc(os.path.join(generated, "setRC.tcl"))
    for key, fields in before.items():
        for field, value in fields.items():
            new = after.get(key, {}).get(field)
            ok = new is not None and new >= value
            report(ok, f"RC {key[1]} {field}", f"stock {value:g}, generated {new if new is None else f'{new:g}'}")
    for key, fields in after.items():
        if key in before:
            continue
        ok = all(value > 0 for value in fields.values())
        report(ok, f"RC {key[1]} (added)", ", ".join(f"{field} {value:g}" for field, value in fields.items()))


# ---------------------------------------------------------------- kit files

def compare_files(stock, generated):
    checked = 0
    for root, folders, files in os.walk(stock):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, stock)
            if relative in GENERATED:
                continue
            twin = os.path.join(generated, relative)
            if not os.path.exists(twin):
                report(False, "kit file", f"{relative} missing from the set-up")
                continue
            same = os.path.realpath(twin) == os.path.realpath(path) or filecmp.cmp(twin, path, shallow=False)
            if not same:
                report(False, "kit file", f"{relative} differs from the kit")
            checked += 1
    for root, folders, files in os.walk(generated, followlinks=False):
        for name in files + [folder for folder in folders if os.path.islink(os.path.join(root, folder))]:
            relative = os.path.relpath(os.path.join(root, name), generated)
            if relative not in GENERATED and not os.path.lexists(os.path.join(stock, relative)):
                report(False, "extra file", f"{relative} is not in the kit")
    report(checked > 0, "kit files", f"{checked} identical to the kit")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()
    stock = os.path.abspath(args.stock)
    generated = os.path.abspath(args.platform)
    for folder in (stock, generated):
        for name in GENERATED:
            if not os.path.isfile(os.path.join(folder, name)):
                sys.exit(f"check_platform: {folder}/{name} is missing")

    compare_files(stock, generated)
    compare_make(stock, generated)
    compare_rc(stock, generated)

    if failures:
        print(f"check_platform: FAIL, {len(failures)} item(s) loosened or changed")
        sys.exit(1)
    print("check_platform: PASS, the set-up only removes or tightens")


if __name__ == "__main__":
    main()
