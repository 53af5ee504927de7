#!/usr/bin/env python3
# ============================================================================
# base_layers_trials.py: bad copies of a final DEF and GDS
# ============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
parser.add_argument("--gds", required=True, help="final GDS of the level")
parser.add_argument("--out", required=True, help="folder of the copies, one subfolder a trial")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")

Component = collections.namedtuple("Component", "line name master state x y orientation")


def stop(message):
    sys.exit(f"base_layers_trials: {message}")


# ----------------------------------------------------------------------------
# DEF components, rows and units
# ----------------------------------------------------------------------------
def_lines = Path(args.def_file).read_text().splitlines(keepends=True)
units = None
site = None
header_line = None
components = []
inside = False
for number, text in enumerate(def_lines):
    words = text.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[:1] == ["ROW"] and site is None and "STEP" in words:
        site = int(words[words.index("STEP") + 1])
    elif words[:1] == ["COMPONENTS"]:
        header_line = number
        inside = True
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif inside:
        match = COMPONENT.match(text)
        if match:
            name, master, state, x, y, orientation = match.groups()
            components.append(Component(number, name, master, state, int(x), int(y), orientation))
if units is None or site is None or header_line is None or not components:
    stop(f"{args.def_file}: no units, row step or components")

# ----------------------------------------------------------------------------
# GDS instances of standard cells
# ----------------------------------------------------------------------------
# Every trial takes a cell in a row of orientation N, whose GDS transform is
# the plain displacement to its DEF point, so instances match exactly.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
scale = 1.0 / (units * layout.dbu)


def to_dbu(value):
    result = value * scale
    if abs(result - round(result)) > 1e-6:
        stop(f"DEF point {value} is off the GDS grid")
    return int(round(result))


def leaf(name):
    cell = layout.cell(name)
    return cell is not None and cell.child_cells() == 0


masters = {entry.master for entry in components}
logic = [entry for entry in components if entry.orientation == "N" and entry.state == "PLACED"
         and leaf(entry.master) and not entry.master.startswith(NOT_LOGIC)]
fillers = [entry for entry in components
           if entry.orientation == "N" and entry.master.startswith("FILLER") and leaf(entry.master)]
if not logic or not fillers:
    stop("no standard cell or filler of orientation N")

moved = logic[0]
filler = fillers[0]


def family(master):
    return master.partition("x")[0], master.split("_", 1)[-1]


changed = None
for entry in logic:
    others = sorted(other for other in masters
                    if other != entry.master and family(other) == family(entry.master) and leaf(other))
    if others:
        changed, new_master = entry, others[0]
        break
if changed is None:
    stop("no standard cell with another drive strength of its function in the layout")

wanted = {(layout.cell(entry.master).cell_index(), to_dbu(entry.x), to_dbu(entry.y)): entry.name
          for entry in (moved, changed)}
found = {}
for instance in top.each_inst():
    key = (instance.cell_index, instance.trans.disp.x, instance.trans.disp.y)
    if key in wanted and instance.trans.rot == 0 and not instance.is_regular_array():
        found[wanted[key]] = key
for entry in (moved, changed):
    if entry.name not in found:
        stop(f"no GDS instance of {entry.master} at the DEF point of {entry.name}")


def instance_of(copy, name):
    cell_index, x, y = found[name]
    for instance in copy.top_cell().each_inst():
        if (instance.cell_index, instance.trans.disp.x, instance.trans.disp.y) == (cell_index, x, y) \
                and instance.trans.rot == 0:
            return instance
    stop(f"instance {name} lost in the copy")


# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
def write_trial(trial, edit_def, edit_gds, description):
    folder = Path(args.out) / trial
    folder.mkdir(parents=True, exist_ok=True)

    lines = list(def_lines)
    edit_def(lines)
    (folder / "6_final.def").write_text("".join(lines))

    copy = db.Layout()
    copy.read(args.gds)
    edit_gds(copy)
    copy.write(str(folder / "6_final.gds"))

    (folder / "trial.txt").write_text(description + "\n")
    print(f"{trial:8s} {description}")


def component_line(entry, master=None, x=None):
    return re.sub(r"^(\s*- \S+ )\S+( .*\( )-?\d+ ", lambda match: f"{match.group(1)}{master or entry.master}"
                  f"{match.group(2)}{entry.x if x is None else x} ", def_lines[entry.line], count=1)


# Identical, through the same reader and writer as the bad copies
write_trial("same", lambda lines: None, lambda copy: None, "no change, GDS written again by KLayout")

# One cell moved by one site
def move_def(lines):
    lines[moved.line] = component_line(moved, x=moved.x + site)


def move_gds(copy):
    instance = instance_of(copy, moved.name)
    instance.trans = db.Trans(instance.trans.disp.x + to_dbu(site), instance.trans.disp.y)


write_trial("moved", move_def, move_gds,
            f"{moved.name} {moved.master} moved from ( {moved.x} {moved.y} ) to ( {moved.x + site} {moved.y} )")

# One cell added over a filler
added_name = "base_layers_added"
if any(entry.name == added_name for entry in components):
    stop(f"{added_name} is already a component")


def add_def(lines):
    count = int(lines[header_line].split()[1])
    lines[header_line] = f"COMPONENTS {count + 1} ;\n"
    lines[filler.line] += f"    - {added_name} {moved.master} + PLACED ( {filler.x} {filler.y} ) N ;\n"


def add_gds(copy):
    cell_index = copy.cell(moved.master).cell_index()
    copy.top_cell().insert(db.CellInstArray(cell_index, db.Trans(to_dbu(filler.x), to_dbu(filler.y))))


write_trial("added", add_def, add_gds,
            f"{added_name} {moved.master} added at ( {filler.x} {filler.y} ) over {filler.name} {filler.master}")

# One cell given another master
def master_def(lines):
    lines[changed.line] = component_line(changed, master=new_master)


def master_gds(copy):
    instance = instance_of(copy, changed.name)
    instance.cell_index = copy.cell(new_master).cell_index()


write_trial("master", master_def, master_gds,
            f"{changed.name} at ( {changed.x} {changed.y} ) changed from {changed.master} to {new_master}")
