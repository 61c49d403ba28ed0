# ============================================================================
# stream.py : GDS of the final layout, run by klayout -zz
# ============================================================================

import os
import re
import sys

import pya


# klayout exits with 0 on sys.exit() with a message, so failures print and
# exit with a number.
def fail(message):
    sys.stderr.write("stream: %s\n" % message)
    sys.exit(1)

# def, flow_vars, backend_vars, lyt and out come from klayout's -rd options
arguments = {name: globals().get(name) for name in ("def", "flow_vars", "backend_vars", "lyt", "out")}
missing = [name for name, value in arguments.items() if not value]
if missing:
    fail("missing " + ", ".join(missing))


def read_vars(path, array):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set ::%s\((\w+)\) \{(.*)\}" % array, line.strip())
            if match:
                settings[match.group(1)] = match.group(2).split()
    return settings


flow = read_vars(arguments["flow_vars"], "flow")
backend = read_vars(arguments["backend_vars"], "backend")

# ---------------------------------------------------------------- technology

# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its vias with a warning only. The run-time
# copy names every LEF by its absolute path.
lefs = flow["TECH_LEF"] + flow["SC_LEF"] + flow["ADDITIONAL_LEFS"]
with open(backend["KLAYOUT_TECH_FILE"][0]) as handle:
    template = handle.read()
lef_entries = "".join("<lef-files>%s</lef-files>" % os.path.abspath(lef) for lef in lefs)
technology, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: lef_entries, template, count=1)
if count != 1:
    fail("no <lef-files> entry in " + backend["KLAYOUT_TECH_FILE"][0])
with open(arguments["lyt"], "w") as handle:
    handle.write(technology)

# ---------------------------------------------------------------- merge

sys.path.insert(0, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util"))
import def2stream  # noqa: E402

errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=arguments["lyt"],
    layer_map="",
    in_def=arguments["def"],
    design_name="ebp",
    in_files=" ".join(backend["GDS_FILES"]),
    seal_file="",
    out_file=arguments["out"],
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
if errors:
    fail("%d errors in the merge" % errors)

# ---------------------------------------------------------------- checks

# Every via layer from V1 to V8 must carry shapes under the top cell, and
# every cell but the register files must have a layout.
layout = pya.Layout()
layout.read(arguments["out"])
top = layout.cell("ebp")
if top is None:
    fail("no top cell ebp in " + arguments["out"])

via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}
counts = {}
for name, number in via_layers.items():
    index = layout.find_layer(number, 0)
    shapes = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    counts[name] = shapes
print("stream: via shapes", counts)
lost = [name for name, shapes in counts.items() if shapes == 0]
if lost:
    fail("no shapes on " + " ".join(lost))

# Each via that the DEF's signal routing places must come out as a via
# instance in the top cell, which fails when the LEFs were not found.
via_names = set()
with open(flow["TECH_LEF"][0]) as handle:
    for line in handle:
        match = re.match(r"VIA (\S+)", line)
        if match:
            via_names.add(match.group(1))
with open(arguments["def"]) as handle:
    text = handle.read()
section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
if section:
    via_names.update(re.findall(r"^\s*- (\S+)", section.group(1), re.M))
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
placed = sum(1 for word in section.group(1).split() if word in via_names) if section else 0
streamed = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA"))
print("stream: %d vias in the DEF's signal routing, %d via instances in the top cell" % (placed, streamed))
if streamed < placed:
    fail("signal vias lost in the stream")

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile"))
if empty:
    fail("cells without layout: " + " ".join(empty[:10]))

instances = sum(1 for _ in top.each_inst())
print("stream: %d instances in the top cell, written to %s" % (instances, arguments["out"]))
