# =============================================================================
# unit_map.py   Placement by unit beside the routed wires
# =============================================================================
# Usage: $PYTHON_EXE scripts/unit_map.py UNITS_TXT PNG [--source TEXT]
#        [--width PIXELS]
# UNITS_TXT is written by scripts/unit_map.tcl from a routed database.
import argparse
import os
import re
import sys

import numpy as np

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("units")
parser.add_argument("png")
parser.add_argument("--source", default=None)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()
if not os.path.exists(arguments.units):
    sys.exit("unit_map: no cell list %s" % arguments.units)

# -----------------------------------------------------------------------------
# Units, matched on the top level of the instance name
# -----------------------------------------------------------------------------
UNITS = [
    # legend                        top-level instance                                   colour
    ("Input and output stages",     r"u_input|u_output",                                 0x17becf),
    ("Correction lanes",            r"u_corr\d+",                                        0x9edae5),
    ("Farrow lanes",                r"u_farrow\d+",                                      0x1f77b4),
    ("Coefficient bank",            r"u_coef_bank",                                      0x2ca02c),
    ("Capture",                     r"u_capture",                                        0xff7f0e),
    ("Reference generator",         r"u_ref_gen",                                        0xbcbd22),
    ("Estimator",                   r"u_rls_est",                                        0xd62728),
    ("Coefficient post-processing", r"u_coef_post",                                      0xe377c2),
    ("Configuration (AXI)",         r"u_axi_cfg",                                        0x9467bd),
    ("Pass-through",                r"u_fec_pass",                                       0x8c564b),
    ("Clock control and resets",    r"u_occ_\w+|u_tmux_\w+|u_rst_\w+|u_sync_\w+",        0xffbb78),
    ("Clock tree",                  r"(clkbuf|clkload|cts|eco_clock)\w*",                0x7f7f7f),
]
CLOCK_TREE        = [unit[0] for unit in UNITS].index("Clock tree")
UNASSIGNED        = len(UNITS)
UNASSIGNED_COLOUR = 0xdcdcdc

LAYERS = [
    # metal  colour
    ("M1",   0xb0b0b0),
    ("M2",   0x6baed6),
    ("M3",   0x74c476),
    ("M4",   0xfd8d3c),
    ("M5",   0x807dba),
    ("M6",   0xe7298a),
    ("M7",   0x252525),
]

MACRO_COLOUR      = 0x3a3a3a
SHADE_COLOUR      = 0xd9d9d9
LINE_COLOUR       = 0x000000
TEXT_COLOUR       = 0x000000
MAX_VOTING_PINS   = 32

# -----------------------------------------------------------------------------
# Read the cell list
# -----------------------------------------------------------------------------
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
die = None
macros, fences, cells, labels, nets = [], [], [], [], []
wires = {name: [] for name, _ in LAYERS}
dbu = 1000.0

with open(arguments.units) as lines:
    for line in lines:
        field = line.split()
        kind = field[0]
        if kind == "wire":
            if field[1] in wires:
                wires[field[1]].append(db.Box(*map(int, field[2:6])))
        elif kind == "cell":
            cells.append(db.Box(*map(int, field[2:6])))
            top = re.split(r"[./]", field[1].lstrip("\\"))[0]
            unit = next((i for i, p in enumerate(patterns) if p.fullmatch(top)), UNASSIGNED)
            labels.append(unit)
        elif kind == "net":
            nets.append(np.array(field[1:], dtype=np.int64))
        elif kind == "macro":
            macros.append((field[1], db.Box(*map(int, field[2:6]))))
        elif kind == "region":
            fences.append((field[1], db.Box(*map(int, field[2:6]))))
        elif kind == "die":
            die = db.Box(*map(int, field[2:6]))
        elif kind == "dbu":
            dbu = float(field[1])
        else:
            sys.exit("unit_map: unknown line in %s: %s" % (arguments.units, line.strip()))
if die is None or not cells or not macros or not any(wires.values()):
    sys.exit("unit_map: %s lacks the outline, cells, macros or wires" % arguments.units)

# -----------------------------------------------------------------------------
# Unnamed cells take the unit of their neighbours
# -----------------------------------------------------------------------------
# Synthesis names only the flops, so the logic between them is labelled by a
# majority vote over its nets, one ring of cells per pass. Wide nets (scan
# enable, resets) and the clock tree do not vote.
labels = np.array(labels)
named = np.count_nonzero(labels != UNASSIGNED)
voting = [net for net in nets if len(net) <= MAX_VOTING_PINS]
pin_cell = np.concatenate(voting)
pin_net = np.repeat(np.arange(len(voting)), [len(net) for net in voting])
while True:
    known = (labels != UNASSIGNED) & (labels != CLOCK_TREE)
    ballots = np.zeros((len(labels), len(UNITS)))
    net_votes = np.zeros((len(voting), len(UNITS)))
    np.add.at(net_votes, (pin_net[known[pin_cell]], labels[pin_cell[known[pin_cell]]]), 1.0)
    np.add.at(ballots, pin_cell, net_votes[pin_net])
    open_cells = (labels == UNASSIGNED) & (ballots.sum(axis=1) > 0)
    if not open_cells.any():
        break
    labels[open_cells] = ballots[open_cells].argmax(axis=1)
print("unit_map: %d cells, %d named, %d left unassigned"
      % (len(labels), named, np.count_nonzero(labels == UNASSIGNED)))

# -----------------------------------------------------------------------------
# Canvas: two die panels and a legend column
# -----------------------------------------------------------------------------
layout = db.Layout()
layout.dbu = 1.0 / dbu
picture = layout.create_cell("picture")
placement = layout.create_cell("placement")
routing = layout.create_cell("routing")

die_width = die.width() / dbu
die_height = die.height() / dbu
gap = 0.06 * die_width
legend_width = 0.58 * die_width
canvas = db.DBox(-gap / 2, -0.09 * die_height,
                 2 * die_width + 1.5 * gap + legend_width, 1.11 * die_height)
height = int(round(arguments.width * canvas.height() / canvas.width()))
pixel = canvas.width() / arguments.width
text_size = 10 * pixel

picture.insert(db.DCellInstArray(placement.cell_index(), db.DTrans()))
picture.insert(db.DCellInstArray(routing.cell_index(), db.DTrans(db.DVector(die_width + gap, 0))))

drawing_order = []

# Layers are numbered in drawing order, the last on top.
def new_layer(colour, fill=True):
    number = len(drawing_order) + 1
    drawing_order.append((number, colour, fill))
    return layout.layer(number, 0)

# Font 2 is a stroke font, so it scales and turns with the text.
def label(cell, layer, text, x, y, size=None, rotated=False, centred=False):
    shape = db.DText(text, db.DTrans(1 if rotated else 0, False, db.DVector(x, y)), size or text_size, 2)
    if centred:
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
    cell.shapes(layer).insert(shape)

# -- Placement panel -------------------------------------------------------------
unit_layers = [new_layer(colour) for _, _, colour in UNITS]
unit_layers.append(new_layer(UNASSIGNED_COLOUR))
for box, unit in zip(cells, labels):
    placement.shapes(unit_layers[unit]).insert(box)

die_layer   = new_layer(LINE_COLOUR, fill=False)
macro_layer = new_layer(MACRO_COLOUR)
fence_layer = new_layer(LINE_COLOUR, fill=False)
white_text  = new_layer(0xffffff)
black_text  = new_layer(TEXT_COLOUR)

for cell in (placement, routing):
    cell.shapes(die_layer).insert(die)
for name, box in macros:
    placement.shapes(macro_layer).insert(box)
    wrapper = re.split(r"[./]", name)[0]
    centre = box.center().to_dtype(layout.dbu)
    narrow = box.width() < box.height() / 2
    label(placement, white_text, wrapper, centre.x, centre.y, 9 * pixel, rotated=narrow, centred=True)
for name, box in fences:
    placement.shapes(fence_layer).insert(box)
    corner = box.to_dtype(layout.dbu)
    label(placement, black_text, name, corner.left, corner.top + 5 * pixel)

# -- Routing panel ---------------------------------------------------------------
macro_shade = new_layer(SHADE_COLOUR)
for name, box in macros:
    routing.shapes(macro_shade).insert(box)
metal_layers = {}
for name, colour in LAYERS:
    metal_layers[name] = new_layer(colour)
    for box in wires[name]:
        routing.shapes(metal_layers[name]).insert(box)

# Macro edges drawn again over the wires
macro_edge = new_layer(MACRO_COLOUR, fill=False)
for name, box in macros:
    routing.shapes(macro_edge).insert(box)

# -- Titles, legend, source --------------------------------------------------------
title_y = die_height + 0.03 * die_height
label(picture, black_text, "Placement by unit", 0, title_y, 12 * pixel)
label(picture, black_text, "Routed signal and clock wires, M1 to M7", die_width + gap, title_y, 12 * pixel)

legend = db.DPoint(2 * die_width + 1.5 * gap, die_height)
row = 13 * pixel
swatch = 9 * pixel
entries = [(name, unit_layers[i]) for i, (name, _, _) in enumerate(UNITS) if np.any(labels == i)]
if np.any(labels == UNASSIGNED):
    entries.append(("Unassigned", unit_layers[UNASSIGNED]))
entries += [("SRAM macro", macro_layer), ("Pass-through flop fences", fence_layer), None]
entries += [("%s wires" % name, metal_layers[name]) for name, _ in LAYERS]
y = legend.y - swatch
for entry in entries:
    if entry is not None:
        name, layer = entry
        picture.shapes(layer).insert(db.DBox(legend.x, y, legend.x + swatch, y + swatch))
        label(picture, black_text, name, legend.x + swatch + 4 * pixel, y)
    y -= row

source = " from %s" % arguments.source if arguments.source else ""
label(picture, black_text, "Generated by scripts/unit_map.py%s" % source, 0, -0.07 * die_height, 9 * pixel)

# -----------------------------------------------------------------------------
# Render
# -----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.max_hier()

view.clear_layers()
for number, colour, fill in drawing_order:
    properties = lay.LayerProperties()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

view.save_image_with_options(arguments.png, arguments.width, height, 0, 2, 0, canvas, False)
print("unit_map: wrote %s (%d x %d)" % (arguments.png, arguments.width, height))
