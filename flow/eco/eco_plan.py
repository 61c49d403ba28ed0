#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : changed cones of one unit, frozen against resynthesized
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "ICG")


def module_text(path, name):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)\s*", "", text, flags=re.S)
    match = re.search(r"^module " + re.escape(name) + r"\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_plan: module {name} not found in {path}")
    return match.group(0)


def parse(text):
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    cells = {}
    for match in re.finditer(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit("eco_plan: assign statements are not handled")
    return cells, ports


def connectivity(cells):
    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def is_register(master):
    return master.startswith(REGISTER_PREFIXES)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def database_name(unit, name):
    escaped = plain(name).replace("[", "\\[").replace("]", "\\]")
    return f"{unit}/{escaped}"


def private(net):
    return re.fullmatch(r"_\d+_", net) is not None


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def inline(text_path, cells):
    """Cells of the unit with its submodule instances flattened one level."""
    flat = {}
    for name, (master, pins) in cells.items():
        if not master.startswith("\\"):
            flat[name] = (master, pins)
            continue
        inner_cells, inner_ports = parse(module_text(text_path, master))
        prefix = plain(name) + "/"
        for inner, (inner_master, inner_pins) in inner_cells.items():
            mapped = {}
            for pin, net in inner_pins.items():
                mapped[pin] = pins[net] if net in inner_ports else prefix + plain(net)
            flat[prefix + plain(inner)] = (inner_master, mapped)
    return flat


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--replace", action="append", default=[],
                        help="FROZEN=NEW: a frozen net whose loads the patch gives to a new net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    frozen_cells, frozen_ports = parse(module_text(args.frozen, args.module))
    frozen_cells = inline(args.frozen, frozen_cells)
    cells, ports = parse(module_text(args.patched, args.module))
    cells = inline(args.patched, cells)
    frozen_drivers, frozen_loads = connectivity(frozen_cells)
    drivers, loads = connectivity(cells)

    # Added registers
    added = sorted(name for name, (master, _) in cells.items()
                   if is_register(master) and name not in frozen_cells)
    removed = sorted(name for name, (master, _) in frozen_cells.items()
                     if is_register(master) and name not in cells)
    if removed:
        sys.exit(f"eco_plan: registers removed by the patch: {removed}")
    if not added:
        sys.exit("eco_plan: the patch adds no register")
    for name in added:
        for pin in cells[name][1]:
            if pin not in ("D", "CLK", "QN"):
                sys.exit(f"eco_plan: added register {name} has pin {pin}")

    # Replaced nets: every frozen load now reads the new net, and in the
    # patched unit the frozen net feeds the new logic alone
    replacements = []
    for entry in args.replace:
        frozen_net, new_net = entry.split("=")
        if frozen_net not in frozen_drivers or new_net not in drivers:
            sys.exit(f"eco_plan: {entry} names a net that is missing")
        replacements.append((frozen_net, new_net))

    # Nets that the added registers reach
    front = [cells[name][1]["QN"] for name in added]
    affected = set()
    while front:
        net = front.pop()
        if net in affected:
            continue
        affected.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if not is_register(master):
                front.extend(out for pin_name, out in pins.items() if pin_name in OUTPUT_PINS)

    # New logic: the cones of the added registers' data and of the new
    # nets, cut at registers, unit inputs and named nets that the frozen
    # unit has too and the patch leaves unchanged
    frozen_named = {net for net in list(frozen_drivers) + list(frozen_loads) if not private(net)}
    start = [cells[name][1]["D"] for name in added] + [new for _, new in replacements]
    seen = set()
    cone = set()
    anchors = set()
    while start:
        net = start.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            anchors.add(net)
            continue
        name, _ = drivers[net]
        master, pins = cells[name]
        if is_register(master):
            if name not in added:
                anchors.add(net)
            continue
        if net not in affected and net in frozen_named and net not in dict(replacements).values():
            anchors.add(net)
            continue
        cone.add(name)
        start.extend(in_net for pin, in_net in pins.items() if pin not in OUTPUT_PINS)

    for frozen_net, new_net in replacements:
        outside = [load for load in loads.get(frozen_net, []) if load[0] not in cone]
        if outside:
            sys.exit(f"eco_plan: {frozen_net} still has loads outside the new logic: {outside}")
        if frozen_net not in anchors:
            sys.exit(f"eco_plan: the new logic does not read {frozen_net}")

    # Frozen pins on a net, driver first, as instance and pin names
    def candidates_of(net):
        found = []
        if net in drivers and is_register(cells[drivers[net][0]][0]):
            found.append(drivers[net])
        if not private(net):
            if net in frozen_drivers and frozen_drivers[net] not in found:
                found.append(frozen_drivers[net])
            found.extend(sorted(frozen_loads.get(net, [])))
        if not found:
            sys.exit(f"eco_plan: net {net} has no register or frozen pin")
        return tcl_list(f"{{{database_name(args.unit, name)}}} {pin}" for name, pin in found)

    anchor_lines = []
    for net in sorted(anchors):
        top = plain(net).replace("[", "\\[").replace("]", "\\]") if net in ports else ""
        anchor_lines.append(f"  {{{net}}} {{{top}}} {candidates_of(net)}")

    # Added registers' clocks: the clock net of a frozen register beside them
    clock_lines = []
    for name in added:
        clock = cells[name][1]["CLK"]
        siblings = sorted(load for load, pin in loads.get(clock, [])
                          if pin == "CLK" and load in frozen_cells and load not in added)
        if not siblings:
            sys.exit(f"eco_plan: no frozen register shares the clock of {name}")
        clock_lines.append(f"  {{{database_name(args.unit, name)}}} {{{database_name(args.unit, siblings[0])}}}")

    with open(args.out, "w") as handle:
        handle.write(f"# ECO plan of {args.unit}, written by eco_plan.py\n\n")
        handle.write(f"set eco_plan(unit) {{{args.unit}}}\n\n")
        handle.write("set eco_plan(registers) {\n")
        for name in added:
            master, pins = cells[name]
            handle.write(f"  {{{database_name(args.unit, name)}}} {master} {{{pins['D']}}} {{{pins['QN']}}}\n")
        handle.write("}\n\nset eco_plan(clocks) {\n" + "\n".join(clock_lines) + "\n}\n\n")
        handle.write("set eco_plan(cells) {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            label = re.sub(r"[^A-Za-z0-9]+", "_", plain(name)).strip("_")
            handle.write(f"  {{{args.unit}/eco1_{label}}} {master} {{{pin_list}}}\n")
        handle.write("}\n\nset eco_plan(anchors) {\n" + "\n".join(anchor_lines) + "\n}\n\n")
        handle.write("set eco_plan(replace) {\n")
        for frozen_net, new_net in replacements:
            handle.write(f"  {{{frozen_net}}} {{{new_net}}} {candidates_of(frozen_net)}\n")
        handle.write("}\n")

    print(f"eco_plan: {len(added)} added registers, {len(replacements)} replaced nets, "
          f"{len(cone)} new cells, {len(anchors)} anchors")


if __name__ == "__main__":
    main()
