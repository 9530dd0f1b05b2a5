# ------------------------------------------------------------------
# fill.py    Density fill of every layer in the top cell
# ------------------------------------------------------------------

import math
import os
import sys
import time

import klayout.db as db


# Inputs come from KLayout's -rd NAME=VALUE
def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        print(f"fill: missing -rd {name}=...")
        sys.exit(1)
    return value


input_file = setting("input")
output_file = setting("output")
top_name = setting("top")
threads = int(setting("threads", "4"))
tile_um = float(setting("tile", "250"))

# ==================================================================
# Rules
# ==================================================================

# Filler rules of the kit's decks, in um
SEAL_SPACE = 5.0            # Seal.b is 4.9 for drawn Activ, kept for every layer
PAD_SPACE = 3.0
MARGIN = 0.01

METAL = dict(drawn=0.42, fill=0.42, trans=1.0)     # MFil.c, MFil.b, MFil.d
TOP_METAL = dict(drawn=3.0, fill=3.0, trans=4.9)   # TMnFil.c, TMnFil.b, TMnFil.d

# GatPoly filler spaces (GFil.c to itself, GFil.d to Activ, GatPoly,
# Cont, pSD, nSD:block and SalBlock, GFil.e to NWell and nBuLay, GFil.f
# to TRANS) all cover the Activ filler ones with the end cap added.
FEOL_SPACE = 1.1
FEOL_FILL_SPACE = 0.8
ACTIV_FILL_SPACE = 0.42     # AFil.b
PWELL_BLOCK_SPACE = 1.5     # AFil.i
END_CAP = 0.3               # GFil.j asks 0.18

# Fill boxes per pass as (size, pitch, offset), largest first. Sizes keep
# within the filler widths (Activ and GatPoly 1 to 5, Metal 1 to 5,
# TopMetal 5 to 10) and the open-area density under the 75 % window
# limit. The last metal pass repeats the smallest box on a lattice
# shifted by half a pitch, which reaches the gaps between routed wires
# that the first one misses. Without it Metal2 stayed just under 25 %
# in three 800 um windows beside the frame RAM column.
FEOL_PASSES = [(4.6, 5.6, 0.0), (2.0, 2.8, 0.0)]
METAL_PASSES = [(3.5, 4.5, 0.0), (1.8, 2.25, 0.0), (1.05, 1.5, 0.0), (1.05, 1.5, 0.75)]
TOP_METAL_PASSES = [(8.0, 11.2, 0.0), (5.0, 8.4, 0.0)]

# Global densities in percent (AFil.g/g1, GFil.g, M1.j/k, Mn.j/k,
# TM1.c/d, TM2.c/d)
LAYERS = [
    # name        drawn     fill       minimum maximum
    ("Activ",     (1, 0),   (1, 22),   35.0,   55.0),
    ("GatPoly",   (5, 0),   (5, 22),   15.0,   100.0),
    ("Metal1",    (8, 0),   (8, 22),   35.0,   60.0),
    ("Metal2",    (10, 0),  (10, 22),  35.0,   60.0),
    ("Metal3",    (30, 0),  (30, 22),  35.0,   60.0),
    ("Metal4",    (50, 0),  (50, 22),  35.0,   60.0),
    ("Metal5",    (67, 0),  (67, 22),  35.0,   60.0),
    ("TopMetal1", (126, 0), (126, 22), 25.0,   70.0),
    ("TopMetal2", (134, 0), (134, 22), 25.0,   70.0),
]

# Layers the Activ and GatPoly fillers keep away from
FEOL_LAYERS = [(1, 0), (1, 2), (1, 20), (5, 0), (5, 2), (6, 0), (7, 0), (7, 21),
               (14, 0), (28, 0), (31, 0), (32, 0), (26, 0), (46, 21)]

PIN, NOFILL, SLIT, TEXT = 2, 23, 24, 25
EDGE_SEAL = (39, 0)
EDGE_SEAL_BOUNDARY = (39, 4)
PR_BOUNDARY = (189, 0)
PASSIV = (9, 0)
DFPAD = (41, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Standard cells stay below this area, larger cells (macros, pad cells)
# keep their own density and get no fill inside on their layers.
BLOCK_AREA = 1000.0

start = time.time()

# ==================================================================
# Layout
# ==================================================================

if not os.path.isfile(input_file):
    print(f"fill: no input file {input_file}")
    sys.exit(1)

layout = db.Layout()
layout.read(input_file)
top = layout.cell(top_name)
if top is None:
    print(f"fill: no top cell {top_name} in {input_file}")
    sys.exit(1)

dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def layer(spec):
    return layout.layer(spec[0], spec[1])


def shapes(spec):
    return top.begin_shapes_rec(layer(spec))


def flat(spec):
    return db.Region(shapes(spec))


print(f"fill: read {input_file} in {time.time() - start:.0f} s")

# ==================================================================
# Die and fill frame
# ==================================================================

# The die follows the density deck: prBoundary, else the seal ring
# boundary, else the extent of the layout.
die = flat(PR_BOUNDARY)
if die.is_empty():
    die = flat(EDGE_SEAL_BOUNDARY)
if die.is_empty():
    die = db.Region(top.bbox())
die.merge()
die_box = die.bbox()

seal = flat(EDGE_SEAL).merged()
if seal.is_empty():
    frame = die.sized(-units(SEAL_SPACE))
else:
    holes = sorted(seal.holes().each(), key=lambda polygon: polygon.area(), reverse=True)
    frame = db.Region(holes[0]).sized(-units(SEAL_SPACE))
print(f"fill: die {die_box.to_dtype(dbu)}, fill inside {frame.bbox().to_dtype(dbu)}")

# ==================================================================
# Keep-outs from the cells
# ==================================================================

feol_indexes = [layer(spec) for spec in FEOL_LAYERS]
metal_indexes = {name: layer(drawn) for name, drawn, _, _, _ in LAYERS[2:]}
dfpad_index = layer(DFPAD)
seal_index = layer(EDGE_SEAL)


def cell_box(cell, indexes):
    box = db.Box()
    for index in indexes:
        box += cell.bbox(index)
    return box


# Per cell: its FEOL box, its box per metal if it is a block, its box
# if it holds a pad
feol_cache, block_cache, pad_cache = {}, {}, {}
feol_boxes = db.Region()
block_boxes = {name: db.Region() for name in metal_indexes}
pad_boxes = db.Region()

# The seal ring cell spans the die and is kept away by the frame.
for inst in top.each_inst():
    index = inst.cell_index
    if index not in feol_cache:
        cell = inst.cell
        feol_cache[index] = db.Box()
        block_cache[index] = {}
        pad_cache[index] = db.Box()
        if not cell.bbox(seal_index).empty():
            continue
        feol_cache[index] = cell_box(cell, feol_indexes)
        if cell.dbbox().area() >= BLOCK_AREA:
            for name, metal_index in metal_indexes.items():
                box = cell.bbox(metal_index)
                if not box.empty():
                    block_cache[index][name] = box
        pad_cache[index] = cell.bbox() if not cell.bbox(dfpad_index).empty() else db.Box()
    feol = feol_cache[index]
    blocks = block_cache[index]
    pad = pad_cache[index]
    if feol.empty() and not blocks and pad.empty():
        continue
    if inst.is_regular_array():
        for sub in inst.cell_inst.each_cplx_trans():
            if not feol.empty():
                feol_boxes.insert(feol.transformed(sub))
            for name, box in blocks.items():
                block_boxes[name].insert(box.transformed(sub))
            if not pad.empty():
                pad_boxes.insert(pad.transformed(sub))
        continue
    trans = inst.cplx_trans
    if not feol.empty():
        feol_boxes.insert(feol.transformed(trans))
    for name, box in blocks.items():
        block_boxes[name].insert(box.transformed(trans))
    if not pad.empty():
        pad_boxes.insert(pad.transformed(trans))

# FEOL shapes drawn in the top cell itself
for index in feol_indexes:
    feol_boxes.insert(top.shapes(index))

pad_keepout = (pad_boxes + flat(PASSIV)).sized(units(PAD_SPACE))
print(f"fill: {feol_boxes.count()} FEOL outlines, {pad_boxes.count()} pads "
      f"after {time.time() - start:.0f} s")

# ==================================================================
# Tiled fill
# ==================================================================

# The lattices of fill boxes live in a layout of their own, so nothing
# of them reaches the output.
lattice_layout = db.Layout()
lattice_layout.dbu = dbu
lattice_layer = lattice_layout.layer(1, 0)
frame_box = frame.bbox()


def lattice(size, pitch, offset):
    box_cell = lattice_layout.create_cell(f"box_{size}_{pitch}_{offset}")
    box_cell.shapes(lattice_layer).insert(db.Box(0, 0, units(size), units(size)))
    grid_cell = lattice_layout.create_cell(f"grid_{size}_{pitch}_{offset}")
    step = units(pitch)
    gap = units(pitch - size) // 2 + units(offset)
    origin = db.Vector(frame_box.left + gap, frame_box.bottom + gap)
    columns = frame_box.width() // step + 1
    rows = frame_box.height() // step + 1
    grid_cell.insert(db.CellInstArray(box_cell.cell_index(), db.Trans(origin),
                                      db.Vector(step, 0), db.Vector(0, step), columns, rows))
    return grid_cell.begin_shapes_rec(lattice_layer)


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


def sized(name, value):
    return f"{name}.sized({units(value + MARGIN)})"


def run_fill(name, passes, fill_space, reach, inputs, keepout, outputs, densities):
    """Fill one layer group in tiles and sum its areas before and after.

    Each pass places the lattice boxes that touch neither the keep-out
    nor the boxes of the passes before it.
    """
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu

    # The tile is a multiple of every pitch and starts at the lattice
    # origin, so tile edges run through the gaps of the unshifted
    # lattices and each of their boxes belongs to exactly one tile. A
    # shifted box across a tile edge belongs to none and is left out.
    # The border holds all that decides the boxes next to the tile.
    common = 1
    for _, pitch, _ in passes:
        common = math.lcm(common, units(pitch))
    tile = common * max(1, round(units(tile_um) / common))
    border = sum(size + fill_space for size, _, _ in passes) + reach + 1.0
    processor.tile_size(tile * dbu, tile * dbu)
    processor.tile_origin(frame_box.left * dbu, frame_box.bottom * dbu)
    processor.tiles(frame_box.width() // tile + 1, frame_box.height() // tile + 1)
    processor.tile_border(border, border)

    processor.input("frame", frame)
    processor.input("die", die)
    for key, source in inputs.items():
        processor.input(key, source)
    # The room left for the fill is never formed, because a polygon with
    # that many holes makes every later step slow. Boxes are tested
    # against the keep-out instead.
    script = [f"var inner = frame & _tile.sized({units(border)})",
              f"var keep0 = {keepout}"]
    boxes = []
    for number, (size, pitch, offset) in enumerate(passes):
        processor.input(f"lattice{number}", lattice(size, pitch, offset))
        script.append(f"var boxes{number} = lattice{number}.inside(inner).not_interacting(keep{number})")
        script.append(f"var keep{number + 1} = keep{number} + {sized(f'boxes{number}', fill_space)}")
        boxes.append(f"boxes{number}")
    script.append(f"var owned = ({' + '.join(boxes)}).inside(_tile)")
    script.append("var area = die & _tile")

    placed = Total()
    processor.output("placed", placed)
    script.append("_output(placed, owned.count, false)")
    scratch = {}
    for key, (spec, inset) in outputs.items():
        scratch[spec] = layout.insert_layer(db.LayerInfo())
        processor.output(key, layout, top.cell_index(), scratch[spec])
        shape = "owned" if inset == 0 else f"owned.sized({-units(inset)})"
        script.append(f"_output({key}, {shape}, false)")
    for layer_name, (before, after) in densities.items():
        for key, expression in (("before", before), ("after", after)):
            totals[layer_name][key] = Total()
            processor.output(f"{key}_{layer_name}", totals[layer_name][key])
            script.append(f"_output({key}_{layer_name}, (({expression}) & area).area, false)")

    processor.queue("; ".join(script) + ";")
    processor.execute(f"fill {name}")

    for spec, index in scratch.items():
        top.shapes(layer(spec)).insert(top.shapes(index))
        layout.delete_layer(index)
    print(f"fill: {name} with {placed.value} boxes after {time.time() - start:.0f} s")


totals = {name: {} for name, _, _, _, _ in LAYERS}

# ------------------------------------------------------------------
# Activ and GatPoly
# ------------------------------------------------------------------

# Each box is a GatPoly filler with an Activ filler inside it by the
# end cap, so the GatPoly spaces also hold for the Activ filler.
activ_fill, gatpoly_fill = LAYERS[0][2], LAYERS[1][2]
feol_inputs = {
    "outline": feol_boxes,
    "pwblock": shapes((46, 21)),
    "activ_nofill": shapes((1, NOFILL)),
    "gatpoly_nofill": shapes((5, NOFILL)),
    "activ_old": shapes(activ_fill),
    "gatpoly_old": shapes(gatpoly_fill),
    "pads": pad_keepout,
    "activ": shapes(LAYERS[0][1]),
    "gatpoly": shapes(LAYERS[1][1]),
    "activ_mask": shapes((1, 20)),
}
feol_keepout = " + ".join([
    sized("outline", FEOL_SPACE),
    sized("pwblock", PWELL_BLOCK_SPACE),
    "activ_nofill", "gatpoly_nofill", "pads",
    sized("activ_old", ACTIV_FILL_SPACE),
    sized("gatpoly_old", FEOL_FILL_SPACE),
])
run_fill("Activ/GatPoly", FEOL_PASSES, FEOL_FILL_SPACE, PWELL_BLOCK_SPACE, feol_inputs, feol_keepout,
         {"gatpoly_out": (gatpoly_fill, 0), "activ_out": (activ_fill, END_CAP)},
         {"Activ": ("activ + activ_mask", f"activ + activ_mask + activ_old + owned.sized({-units(END_CAP)})"),
          "GatPoly": ("gatpoly", "gatpoly + gatpoly_old + owned")})

# ------------------------------------------------------------------
# Metal1 to TopMetal2
# ------------------------------------------------------------------

trans_input = shapes(TRANS)
no_metal_input = shapes(NO_METAL_FILLER)

for name, drawn, fill, _, _ in LAYERS[2:]:
    top_metal = name.startswith("TopMetal")
    rules = TOP_METAL if top_metal else METAL
    passes = TOP_METAL_PASSES if top_metal else METAL_PASSES
    number = drawn[0]

    # Labels become small squares, so a filler never lands on a pin name
    texts = db.Texts()
    for datatype in (0, PIN, TEXT):
        texts.insert(db.Texts(shapes((number, datatype))))
    inputs = {
        "drawn": shapes(drawn),
        "pin": shapes((number, PIN)),
        "slit": shapes((number, SLIT)),
        "nofill": shapes((number, NOFILL)),
        "labels": texts.polygons(units(0.1)),
        "old": shapes(fill),
        "trans": trans_input,
        "nometal": no_metal_input,
        "blocks": block_boxes[name].sized(units(rules["drawn"])),
        "pads": pad_keepout,
    }
    keepout = " + ".join([
        sized("(drawn + pin + labels + slit)", rules["drawn"]),
        sized("old", rules["fill"]),
        sized("trans", rules["trans"]),
        "nofill", "nometal", "blocks", "pads",
    ])
    run_fill(name, passes, rules["fill"], max(rules["drawn"], rules["trans"]), inputs, keepout,
             {"out": (fill, 0)},
             {name: ("drawn - slit", "(drawn + old + owned) - slit")})

# ==================================================================
# Densities
# ==================================================================

die_area = die.area()
failed = []
for name, _, _, minimum, maximum in LAYERS:
    before = 100.0 * totals[name]["before"].value / die_area
    after = 100.0 * totals[name]["after"].value / die_area
    print(f"fill: {name} density {after:.1f} % (was {before:.1f} %, kit {minimum:g} to {maximum:g} %)")
    if after < minimum or after > maximum:
        failed.append(name)

layout.write(output_file)
print(f"fill: wrote {output_file} after {time.time() - start:.0f} s")

if failed:
    print("fill: outside the global density limits: " + " ".join(failed))
    sys.exit(1)
