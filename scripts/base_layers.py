#!/usr/bin/env python3
# ============================================================================
# base_layers.py: placements and layers below V1 of two layouts
# ============================================================================

import argparse
import collections
import glob
import multiprocessing
import os
import re
import resource
import sys
import time
import traceback
from fractions import Fraction
from pathlib import Path

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--ref-def", required=True, help="DEF of the reference layout")
parser.add_argument("--ref-gds", required=True, help="GDS of the reference layout")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the compared layout")
parser.add_argument("--gds", required=True, help="GDS of the compared layout")
parser.add_argument("--kit", help="kit folder (default $KIT_DIR, then $FLOW_HOME/platforms/asap7)")
parser.add_argument("--threads", type=int, default=4, help="layers compared at once, one process each")
parser.add_argument("--report", help="copy of the report")
parser.add_argument("--examples", type=int, default=20, help="differences listed a category")
args = parser.parse_args()

# A metal-only change may redraw this layer and every routing or cut layer
# above it in the technology LEF.
LOWEST_METAL_ONLY = "V1"

# Layers that every standard-cell row draws, named as in the layer
# properties. Each must hold shapes in at least one of the layouts, or the
# layer numbers read from the kit do not fit the GDS.
ROW_LAYERS = ["well", "fin", "Gate", "GCut", "Active", "Nselect", "Pselect",
              "LIG", "LISD", "V0", "M1", "SDT", "BOUNDARY"]

lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def write_report(verdict):
    say(verdict)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")


def finish(verdict, status):
    write_report(verdict)
    sys.exit(status)


def cannot_run(message):
    say(f"base_layers: {message}")
    finish("BASE LAYERS NOT COMPARED", 2)


# An uncaught exception would leave Python's exit status 1, which reads as
# a difference, so it stops the check with status 2 instead.
def stopped(kind, error, trace):
    traceback.print_exception(kind, error, trace)
    say(f"base_layers: stopped by {kind.__name__}: {error}")
    write_report("BASE LAYERS NOT COMPARED")
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(2)


sys.excepthook = stopped


try:
    import klayout.db as db
except ImportError as error:
    cannot_run(f"no klayout module in {sys.executable} ({error})")

started = time.time()

for path in (args.ref_def, args.ref_gds, args.def_file, args.gds):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        cannot_run(f"{path} is missing or unreadable")

# ============================================================================
# Kit layer numbers
# ============================================================================
kit = args.kit or os.environ.get("KIT_DIR") or (
    os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7") if os.environ.get("FLOW_HOME") else None)
if not kit or not os.path.isdir(kit):
    cannot_run(f"no kit folder (--kit, KIT_DIR or FLOW_HOME): {kit}")

technologies = sorted(glob.glob(os.path.join(kit, "KLayout", "*.lyt")))
if len(technologies) != 1:
    cannot_run(f"expected one KLayout technology file in {kit}/KLayout, found {len(technologies)}")
technology_file = Path(technologies[0])
technology = technology_file.read_text()

# ----------------------------------------------------------------------------
# LEF layer names to GDS numbers
# ----------------------------------------------------------------------------
lefdef = re.search(r"<lefdef>(.*?)</lefdef>", technology, re.S)
layer_map = {}
if lefdef:
    mapping = re.search(r"<layer-map>(.*?)</layer-map>", lefdef.group(1), re.S)
    for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)\s*/\s*(\d+)\s*'", mapping.group(1) if mapping else ""):
        layer_map[name] = (int(layer), int(datatype))
if not layer_map:
    cannot_run(f"no LEF/DEF layer map in {technology_file}")

# ----------------------------------------------------------------------------
# Layer order of the technology LEF
# ----------------------------------------------------------------------------
# The technology names its LEF relative to the flow folder, so the folders
# above the technology file are tried in turn.
tech_lef = None
for relative in re.findall(r"<lef-files>(.*?)</lef-files>", technology):
    for folder in [technology_file.parent, *technology_file.parents]:
        if (folder / relative).is_file():
            tech_lef = folder / relative
            break
    if tech_lef:
        break
if tech_lef is None:
    found = sorted(glob.glob(os.path.join(kit, "lef", "*tech*.lef")))
    if len(found) != 1:
        cannot_run(f"no technology LEF named by {technology_file} or found in {kit}/lef")
    tech_lef = Path(found[0])

stack = []
current = None
for text in tech_lef.read_text().splitlines():
    text = text.split("#", 1)[0]
    start = re.match(r"LAYER\s+(\S+)\s*$", text)
    if start:
        current = start.group(1)
        continue
    kind = re.match(r"\s*TYPE\s+(\w+)\s*;", text)
    if current and kind:
        if kind.group(1) in ("ROUTING", "CUT"):
            stack.append(current)
        current = None
if LOWEST_METAL_ONLY not in stack:
    cannot_run(f"{LOWEST_METAL_ONLY} is no routing or cut layer of {tech_lef}")
metal_only_names = stack[stack.index(LOWEST_METAL_ONLY):]

# ----------------------------------------------------------------------------
# Layer names from the layer properties
# ----------------------------------------------------------------------------
properties_name = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", technology)
properties_file = technology_file.parent / (properties_name.group(1) if properties_name else "")
if not properties_name or not properties_file.is_file():
    cannot_run(f"no layer properties file named by {technology_file}")

layer_names = {}
for block in re.findall(r"<properties>(.*?)</properties>", properties_file.read_text(), re.S):
    name = re.search(r"<name>(.*?)</name>", block)
    source = re.search(r"<source>\s*(\d+)\s*/\s*(\d+)", block)
    if name and source:
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1))
        layer_names[(int(source.group(1)), int(source.group(2)))] = " ".join(title.split()[:2])

for name, key in layer_map.items():
    layer_names.setdefault(key, name)

# ----------------------------------------------------------------------------
# Layer numbers a metal-only change may alter
# ----------------------------------------------------------------------------
# Every datatype of a metal-only layer number is free (drawing, pin, label,
# net, blockage). The two kit files must agree on the number's name.
metal_only = {}
for name in metal_only_names:
    if name not in layer_map:
        continue
    number = layer_map[name][0]
    drawn = layer_names.get((number, 0), "")
    if drawn.split(" ")[0].lower() != name.lower():
        cannot_run(f"{technology_file.name} maps {name} to {number}/0, {properties_file.name} names it '{drawn}'")
    metal_only[number] = name
for name in ("M2", LOWEST_METAL_ONLY):
    if name not in layer_map:
        cannot_run(f"{technology_file.name} maps no GDS layer to {name}")

# Row layers
row_layers = {}
for name in ROW_LAYERS:
    numbers = [key for key, title in layer_names.items() if title.lower() == f"{name.lower()} drawing"]
    if len(numbers) != 1:
        cannot_run(f"{properties_file.name} has no single '{name} drawing' layer")
    if numbers[0][0] in metal_only:
        cannot_run(f"{name} ({numbers[0][0]}/{numbers[0][1]}) is among the metal-only layers")
    row_layers[numbers[0]] = name

# ============================================================================
# DEF placements
# ============================================================================
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATES       = {"PLACED", "FIXED", "COVER"}


def read_components(path):
    design = None
    units = None
    expected = None
    components = {}
    statement = []
    statement_line = 0
    inside = False

    with open(path, errors="replace") as handle:
        for number, text in enumerate(handle, start=1):
            text = text.split("#", 1)[0]
            words = text.split()
            if not inside:
                if words[:1] == ["DESIGN"] and len(words) >= 2:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        cannot_run(f"{path}:{number}: COMPONENTS header does not parse")
                    expected = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                if statement:
                    cannot_run(f"{path}:{statement_line}: component without its closing ';'")
                break
            for word in words:
                if not statement:
                    statement_line = number
                if word == ";":
                    parse_component(path, statement_line, statement, components)
                    statement = []
                elif word.endswith(";"):
                    statement.append(word[:-1])
                    parse_component(path, statement_line, statement, components)
                    statement = []
                else:
                    statement.append(word)

    if expected is None:
        cannot_run(f"{path}: no COMPONENTS section")
    if inside:
        cannot_run(f"{path}: COMPONENTS section has no END")
    if units is None:
        cannot_run(f"{path}: no UNITS DISTANCE MICRONS")
    if len(components) != expected:
        cannot_run(f"{path}: COMPONENTS {expected} announced, {len(components)} read")
    for name, (master, location, orientation) in components.items():
        if location is not None:
            components[name] = (master, (Fraction(location[0], units), Fraction(location[1], units)), orientation)
    return design, components


def parse_component(path, line, words, components):
    def broken(reason):
        cannot_run(f"{path}:{line}: component does not parse ({reason}): {' '.join(words)[:160]}")

    if len(words) < 3 or words[0] != "-":
        broken("no '- name master'")
    name, master = words[1], words[2]
    if name in components:
        broken("name given twice")
    location = None
    orientation = None
    placed = False
    position = 3
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            broken(f"'{words[position]}' where '+ KEYWORD' was expected")
        keyword = words[position + 1]
        rest = words[position + 2:]
        if keyword in STATES:
            if len(rest) < 5 or rest[0] != "(" or rest[3] != ")" or rest[4] not in ORIENTATIONS:
                broken(f"{keyword} needs '( x y ) orientation'")
            try:
                location = (int(rest[1]), int(rest[2]))
            except ValueError:
                broken(f"{keyword} coordinates are not integers")
            orientation = rest[4]
            placed = True
            used = 5
        elif keyword == "UNPLACED":
            used = 0
        elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT"):
            used = 1
        elif keyword == "HALO":
            used = 5 if rest[:1] == ["SOFT"] else 4
        elif keyword == "ROUTEHALO":
            used = 3
        elif keyword == "PROPERTY":
            used = 0
            while used + 1 < len(rest) and rest[used] != "+":
                used += 2
        else:
            broken(f"unknown keyword {keyword}")
        if len(rest) < used:
            broken(f"{keyword} is short of values")
        position += 2 + used
    if not placed and "UNPLACED" not in words:
        broken("neither placed nor unplaced")
    components[name] = (master, location, orientation)


# ============================================================================
# Layouts
# ============================================================================
say("base layers: reference and compared layout")
say(f"  reference DEF  {args.ref_def}")
say(f"  reference GDS  {args.ref_gds}")
say(f"  compared DEF   {args.def_file}")
say(f"  compared GDS   {args.gds}")
say(f"  layer numbers  {technology_file}, {properties_file.name}, {tech_lef}")
say()

reference_design, reference_components = read_components(args.ref_def)
compared_design, compared_components = read_components(args.def_file)
if reference_design != compared_design:
    cannot_run(f"the DEFs hold different designs: {reference_design} and {compared_design}")


def read_layout(path):
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            cannot_run(f"{path} is not a GDS file (no HEADER record)")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        cannot_run(f"{path} does not read as GDS: {error}")
    tops = layout.top_cells()
    if len(tops) > 1:
        tops = [cell for cell in tops if cell.name == reference_design]
    if len(tops) != 1:
        cannot_run(f"{path}: no single top cell (DEF design {reference_design})")
    return layout, tops[0]


reference_layout, reference_top = read_layout(args.ref_gds)
compared_layout, compared_top = read_layout(args.gds)
if reference_top.name != compared_top.name:
    cannot_run(f"GDS top cells differ: {reference_top.name} and {compared_top.name}")
if reference_top.name != reference_design:
    cannot_run(f"GDS top cell {reference_top.name} is not the DEF design {reference_design}")
if reference_layout.dbu != compared_layout.dbu:
    cannot_run(f"GDS database units differ: {reference_layout.dbu} and {compared_layout.dbu} um")

say(f"design {reference_design}, read in {time.time() - started:.0f} s")
say()

# ============================================================================
# Instances
# ============================================================================
# Pass or fail rests on the multiset of (master, location, orientation), since
# a renamed instance draws the same masks. Names serve only to tell which
# instance moved, came, went or changed master.
reference_places = collections.Counter(reference_components.values())
compared_places = collections.Counter(compared_components.values())
placements_differing = sum(((reference_places - compared_places) + (compared_places - reference_places)).values())


def placement(entry):
    master, location, orientation = entry
    if location is None:
        return f"{master} unplaced"
    return f"{master} ( {float(location[0]):.3f} {float(location[1]):.3f} ) {orientation}"


# Differences by name
categories = collections.OrderedDict((key, []) for key in ("moved", "added", "removed", "master changed"))
for name, old in reference_components.items():
    new = compared_components.get(name)
    if new is None:
        categories["removed"].append(f"{name} {placement(old)}")
        continue
    if old[0] != new[0]:
        categories["master changed"].append(f"{name} {old[0]} -> {new[0]}")
    if old[1:] != new[1:]:
        categories["moved"].append(f"{name} {placement(old)} -> {placement(new)}")
for name, new in compared_components.items():
    if name not in reference_components:
        categories["added"].append(f"{name} {placement(new)}")

# Instance report
say("instances (DEF COMPONENTS, um)")
say(f"  reference            {len(reference_components):9d}")
say(f"  compared             {len(compared_components):9d}")
for category, entries in categories.items():
    say(f"  {category:20s} {len(entries):9d}")
say(f"  placements differing {placements_differing:9d}   (master, location, orientation, any name)")
for category, entries in categories.items():
    for entry in entries[:args.examples]:
        say(f"    {category}: {entry}")
    if len(entries) > args.examples:
        say(f"    {category}: {len(entries) - args.examples} more")
if placements_differing == 0 and any(categories.values()):
    say("  the differences by name are renames only, which draw the same masks")
say()

# ============================================================================
# Layers below V1
# ============================================================================
def numbers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


reference_numbers = numbers_of(reference_layout)
compared_numbers = numbers_of(compared_layout)
present = set(reference_numbers) | set(compared_numbers)
compared_layers = sorted((present | set(row_layers)) - {key for key in present if key[0] in metal_only})
skipped = sorted(key for key in present if key[0] in metal_only)

shape_kinds = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


def region(store, top, numbers, key):
    if key not in numbers:
        return db.Region()
    shapes = top.begin_shapes_rec(numbers[key])
    shapes.shape_flags = shape_kinds
    return db.Region(shapes, store)


def has_shapes(top, numbers, key):
    if key not in numbers:
        return False
    shapes = top.begin_shapes_rec(numbers[key])
    shapes.shape_flags = shape_kinds
    return not shapes.at_end()


# Row layers drawn
empty_row_layers = [key for key in sorted(row_layers)
                    if not has_shapes(reference_top, reference_numbers, key)
                    and not has_shapes(compared_top, compared_numbers, key)]
if empty_row_layers:
    cannot_run("row layers without shapes in both layouts, so the layer numbers do not fit: "
               + " ".join(f"{row_layers[key]} {key[0]}/{key[1]}" for key in empty_row_layers))

# ----------------------------------------------------------------------------
# XOR of each layer
# ----------------------------------------------------------------------------
# Texts are no mask shapes and are left out. The areas are of the XOR of the
# merged layers, so shapes drawn twice over the same area do not count.
worker_store = []


def compare_layer(key):
    if not worker_store:
        store = db.DeepShapeStore()
        store.threads = 1
        worker_store.append(store)
    store = worker_store[0]
    reference_region = region(store, reference_top, reference_numbers, key)
    compared_region = region(store, compared_top, compared_numbers, key)
    reference_count = reference_region.count()
    compared_count = compared_region.count()
    if reference_count == 0 and compared_count == 0:
        return key, 0, 0, 0, 0.0
    difference = reference_region ^ compared_region
    return key, reference_count, compared_count, difference.count(), difference.area() * reference_layout.dbu ** 2


# Layers run in worker processes forked once the layouts are read, each
# keeping one deep store for all its layers. Threads of a single store gained
# nothing, since nearly all of a layer sits in the level's top cell.
with multiprocessing.get_context("fork").Pool(args.threads) as pool:
    results = {result[0]: result[1:] for result in pool.imap_unordered(compare_layer, compared_layers)}

# Layer report
say(f"layers below {LOWEST_METAL_ONLY} (whole hierarchy flattened, texts left out, {args.threads} workers)")
say(f"  {'layer':9s} {'name':18s} {'reference':>12s} {'compared':>12s} {'xor polygons':>12s} {'xor um2':>14s}")
layers_differing = []
for key in compared_layers:
    reference_count, compared_count, xor_count, xor_area = results[key]
    label = f"{key[0]}/{key[1]}"
    name = layer_names.get(key, "")
    mark = "  DIFFERS" if xor_count else "  no shapes" if reference_count == compared_count == 0 else ""
    say(f"  {label:9s} {name:18s} {reference_count:12d} {compared_count:12d} {xor_count:12d} {xor_area:14.6f}{mark}")
    if xor_count:
        layers_differing.append(label)

say(f"  layers compared      {len(compared_layers)}")
say(f"  layers differing     {len(layers_differing)}" + (f"   {' '.join(layers_differing)}" if layers_differing else ""))
say(f"  not compared ({LOWEST_METAL_ONLY} and above): {' '.join(f'{layer}/{datatype}' for layer, datatype in skipped)}")
main_peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
worker_peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
say(f"  time {time.time() - started:.0f} s, peak memory {main_peak:.0f} MB, of a worker {worker_peak:.0f} MB")
say()

# Verdict
if placements_differing or len(reference_components) != len(compared_components) or layers_differing:
    finish("BASE LAYERS DIFFER", 1)
finish("BASE LAYERS SAME", 0)
