# Density fill
#
# Run as: klayout -b -r flow/common/fill.py -rd input=IN.gds -rd output=OUT.gds -rd level=engine|marlstone
#         [-rd lef="A.lef B.lef"] [-rd skip="TopMetal2"] [-rd targets="Metal2=45 TopMetal2=40"] [-rd threads=2]
#         [-rd straps=flow/common/topmetal2_straps.txt]

import re
import sys
import time

import pya

START = time.time()
GRID = 5

# Each metal is evened out towards one target density, not only brought within the kit's
# limits. Oxide erosion grows with the density difference between neighbouring areas
# ("Dummy fill effect on CMP planarity", section 3), and the field thickness follows the
# window-averaged density (the thesis on copper plating and CMP pattern dependencies,
# sections 5.4 and 6.3).

# Metal1 to Metal5 take every free part that is 1 um wide (MFil.a1) and 0.42 um from drawn
# metal (MFil.c), cut on a 5 um grid with 0.5 um between pieces (MFil.a2, MFil.b). Squares
# of a fixed pattern reach only half of the channels between routed wires.
METALS = [
    # name, layer, target density (%)
    ("Metal1", 8, 42.0),
    ("Metal2", 10, 42.0),
    ("Metal3", 30, 42.0),
    ("Metal4", 50, 42.0),
    ("Metal5", 67, 42.0),
]
METAL_SPACE = 0.42
METAL_TRANS_SPACE = 1.0
METAL_WIDTH = 1.0
METAL_PITCH = 5.0
METAL_CUT = 0.5
METAL_TILE = 25.0

# TopMetal fill is squares of 10 um, then 5 um in what is left (TM1Fil.a, TM1Fil.a1). The
# kit's own fill keeps 3.05 um between them, as exactly 3.0 gave markers.
TOP_METALS = [
    ("TopMetal1", 126, 40.0),
    ("TopMetal2", 134, 40.0),
]
TOP_SQUARES = [10.0, 5.0]
TOP_GAP = 3.1
TOP_SPACE = 3.0
TOP_TRANS_SPACE = 4.9
TOP_WIDTH = 5.0
TOP_TILE = 50.0

# Datatypes that hold metal or reserve it
METAL_DATATYPES = [0, 2, 4, 20, 22, 29]
FILLER, NOFILL = 22, 23
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# Device fill patterns (um): Activ and GatPoly boxes, and the pitch. GatPoly fill stays 1.1 um
# from Activ fill as from drawn Activ (GFil.d). The dense Activ squares come first unless
# GatPoly is short of its goal, since plain fill cells in the rows leave both levels close
# to the kit's global Activ minimum. Every shape stays 1.5 um from the extent of every cell
# (AFil.i, the largest of the kit's spaces), so no device fill lies over a cell or near its
# wells, implants and gates.
ACTIV_SQUARE = ([((0.0, 0.0, 4.0, 4.0), None)], (4.6, 4.6))
ACTIV_SMALL = ([((0.0, 0.0, 2.0, 2.0), None)], (2.6, 2.6))
GATPOLY_BAR = ([(None, (0.0, 0.0, 1.0, 4.0))], (1.9, 4.9))
BOTH = ([((0.0, 0.0, 4.0, 4.0), None), (None, (5.1, 0.0, 7.1, 4.0))], (8.2, 4.9))
GATPOLY_GOAL = 17.0
DEVICE_SPACE = 1.5
DEVICE_MARGIN = 1.1
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0),
                 (44, 0), (46, 21), (1, 22), (5, 22), (1, 23), (5, 23)]

# Hardened blocks carry their own fill up to this layer. The engine fills TopMetal2 too, clear
# of the top's power straps (-rd straps at the engine), and the top keeps its own TopMetal2 fill
# off the engines and checks that theirs keeps the kit's space from its straps (TM2.b).
# Over an engine the top's straps (28.3%) and the engine's own fill (32.2%, engine-9) hold about
# 60% of TopMetal2, so the top fills its own area to 56% to keep the step between them small
# (19.4 points at 40%, top-13).
LEVELS = {
    "engine": {"blocks": [], "block_top": None, "targets": {}},
    "marlstone": {"blocks": ["engine"], "block_top": "TopMetal2", "targets": {"TopMetal2": 56.0}},
}
TOPMETAL2 = (134, 0)
TOPMETAL2_SPACE = 2.0
SRAM_NAME = re.compile(r"RM_IHPSG13_")
SRAM_TOP = "Metal4"
VIA_NAME = re.compile(r"VIA_")
LAYER_ORDER = [metal[0] for metal in METALS + TOP_METALS]


def log(message):
    print(f"fill: [{time.time() - START:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL: fill ({message})", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"missing -rd {name}=...")
    return value


def lef_sizes(paths):
    sizes = {}
    for path in paths.split():
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_straps(path):
    """The TopMetal2 strap pattern: period, width, keepout and the strap centres (um)."""
    pattern = {"centres": []}
    try:
        with open(path) as source:
            for line in source:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] in ("period", "width", "keepout") and len(words) == 2:
                    pattern[words[0]] = float(words[1])
                elif words[0] == "strap" and len(words) == 3:
                    pattern["centres"].append(float(words[2]))
                else:
                    fail(f"{path}: unknown line '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = [key for key in ("period", "width", "keepout") if key not in pattern]
    if missing or not pattern["centres"] or pattern["period"] <= 0:
        fail(f"{path}: no {' or '.join(missing) or 'strap'}")
    return pattern


def strap_bands(pattern, die, dbu):
    """The bands across the die that the straps and their keep-out take, from the die's
    lower edge."""
    bands = pya.Region()
    half = pattern["width"] / 2 + pattern["keepout"]
    height = die.height() * dbu
    for centre in pattern["centres"]:
        y = centre
        while y - half < height:
            bands.insert(pya.Box(die.left, die.bottom + int(round((y - half) / dbu)),
                                 die.right, die.bottom + int(round((y + half) / dbu))))
            y += pattern["period"]
    return bands


class Densities(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


def tile_densities(layout, top, die, tile, indexes, threads):
    """Density of the given layers in each tile, clipped to the die."""
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tiles(-(-die.width() // tile), -(-die.height() // tile))
    for position, index in enumerate(indexes):
        processor.input(f"m{position}", layout, top.cell_index(), index)
    # Keep the region referenced: the processor does not own it
    die_region = pya.Region(die)
    processor.input("die", die_region)
    receiver = Densities()
    processor.output("density", receiver)
    union = " + ".join(f"m{position}" for position in range(len(indexes))) or "(die - die)"
    processor.queue(
        f"var area = (_tile & die).area; "
        f"_output(density, area > 0 ? to_f((({union}) & _tile & die).area) / to_f(area) : 0.0)"
    )
    processor.execute("tile densities")
    return receiver.values


def shapes_of(layout, top, layer, skipped=(), top_only=False):
    """Shapes on one layer, flat, without the subtrees of the skipped cells."""
    region = pya.Region()
    index = layout.find_layer(layer[0], layer[1])
    if index is None:
        return region
    iterator = top.begin_shapes_rec(index)
    if top_only:
        iterator.max_depth = 0
    if skipped:
        iterator.unselect_cells(list(skipped))
    region.insert(iterator)
    return region


def layer_area(layout, cell, layers, cache):
    """Area of the layers in a cell and its subtree, merged within each cell only."""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    own = pya.Region()
    for layer in layers:
        index = layout.find_layer(layer[0], layer[1])
        if index is not None:
            own.insert(cell.shapes(index))
    area = own.area()
    for inst in cell.each_inst():
        area += layer_area(layout, inst.cell, layers, cache) * inst.size()
    cache[cell.cell_index()] = area
    return area


def pack(layout, allowed, shapes, footprint, pitch, margin):
    """Fill the allowed region with a pattern, each polygon at its own origin."""
    pattern = layout.create_cell("FILL_PATTERN")
    for index, box in shapes:
        pattern.shapes(index).insert(box)
    scratch = layout.create_cell("FILL_SCRATCH")
    remaining = pya.Region()
    scratch.fill_region_multi(allowed, pattern.cell_index(), footprint, pya.Vector(pitch[0], 0),
                              pya.Vector(0, pitch[1]), pya.Vector(margin, margin), remaining, pya.Box())
    placed = []
    for inst in scratch.each_inst():
        placed += list(inst.cell_inst.each_trans())
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(pattern.cell_index())
    footprints = pya.Region()
    for trans in placed:
        footprints.insert(footprint.transformed(trans))
    return placed, allowed - footprints.sized(margin)


def on_grid(box):
    """The largest box on the manufacturing grid inside the given one."""
    return pya.Box(-(-box.left // GRID) * GRID, -(-box.bottom // GRID) * GRID,
                   box.right // GRID * GRID, box.top // GRID * GRID)


def area_in(piece, window):
    if isinstance(piece, pya.Box):
        return (piece & window).area()
    return piece.area() if window.contains(piece.bbox().center()) else 0


def thin(pieces, surplus, smallest, window):
    """Shrink the rectangular pieces about their centres, then drop pieces, to take surplus
    area out of a window. The result lists the pieces in order, None for a dropped one."""

    def shrunk(step):
        result = []
        for piece in pieces:
            if isinstance(piece, pya.Box):
                across = min(step, max(0, (piece.width() - smallest) // 2 // GRID * GRID))
                upright = min(step, max(0, (piece.height() - smallest) // 2 // GRID * GRID))
                piece = piece.enlarged(-across, -upright)
            result.append(piece)
        return result

    def inside(group):
        return sum(area_in(piece, window) for piece in group)

    area = inside(pieces)
    largest = max(max(piece.bbox().width(), piece.bbox().height()) for piece in pieces) // 2
    smallest_pieces = shrunk(largest)
    floor = inside(smallest_pieces)
    if area - floor <= surplus:
        # Keep an even share of the smallest pieces
        keep = max(0.0, (area - surplus) / floor) if floor else 0.0
        kept, credit = [None] * len(pieces), 0.0
        order = sorted(range(len(pieces)), key=lambda position: (pieces[position].bbox().bottom,
                                                                pieces[position].bbox().left))
        for position in order:
            credit += keep
            if credit >= 1.0:
                kept[position] = smallest_pieces[position]
                credit -= 1.0
        return kept
    low, high = 0, largest
    while high - low > GRID:
        middle = (low + high) // 2 // GRID * GRID
        if area - inside(shrunk(middle)) < surplus:
            low = middle
        else:
            high = middle
    return shrunk(low)


def even_out(pieces, drawn, die, tile, target, smallest):
    """Thin the pieces owned by each tile (by their centre) until the tile, counting every
    piece's overlap with it, holds the target density. Each tile's miss is carried to the
    tiles not yet done (Floyd-Steinberg weights), to be made up there."""
    owned, overlapping = {}, {}
    for position, piece in enumerate(pieces):
        box = piece.bbox()
        centre = box.center()
        owned.setdefault(((centre.x - die.left) // tile, (centre.y - die.bottom) // tile), []).append(position)
        for column in range((box.left - die.left) // tile, (box.right - 1 - die.left) // tile + 1):
            for row in range((box.bottom - die.bottom) // tile, (box.top - 1 - die.bottom) // tile + 1):
                overlapping.setdefault((column, row), []).append(position)
    carried = {}
    for row in range(-(-die.height() // tile)):
        for column in range(-(-die.width() // tile)):
            mine = [position for position in owned.get((column, row), []) if pieces[position]]
            if not mine:
                continue
            window = pya.Box(die.left + column * tile, die.bottom + row * tile,
                             die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
            wanted = (target / 100.0 - drawn.get((column, row), 0.0)) * window.area() - carried.get((column, row), 0.0)
            present = sum(area_in(pieces[other], window) for other in overlapping[(column, row)] if pieces[other])
            if present > wanted:
                for position, piece in zip(mine, thin([pieces[position] for position in mine], present - wanted,
                                                      smallest, window)):
                    pieces[position] = piece
                present = sum(area_in(pieces[other], window) for other in overlapping[(column, row)] if pieces[other])
            limit = 0.05 * window.area()
            miss = max(-limit, min(limit, present - wanted))
            for dx, dy, weight in ((1, 0, 7), (-1, 1, 3), (0, 1, 5), (1, 1, 1)):
                neighbour = (column + dx, row + dy)
                carried[neighbour] = carried.get(neighbour, 0.0) + miss * weight / 16.0
    return [piece for piece in pieces if piece]


def check(name, fill, width, space, largest):
    """Drop fill pieces that break the kit's fill width, space or size rules, and fail if any
    marker is left after that."""
    # Drop in rounds: taking a piece out of merged neighbours can leave a new notch
    dropped = 0
    for _round in range(5):
        # Markers as boxes, since a corner-to-corner pair has no area as a polygon
        markers = pya.Region()
        for pair in list(fill.width_check(width).each()) + list(fill.space_check(space).each()):
            markers.insert(pair.bbox().enlarged(1, 1))
        oversized = fill.with_bbox_max(largest + 1, None)
        bad = fill.interacting(markers) + oversized
        if bad.is_empty():
            if dropped:
                log(f"{name}: {dropped} pieces dropped by the rule check")
            return fill
        dropped += bad.count()
        fill = fill - bad
    fail(f"{name} fill still breaks its width or space rule")


def main():
    source = setting("input")
    target_path = setting("output")
    level = setting("level")
    if level not in LEVELS:
        fail(f"level {level} is not one of {', '.join(LEVELS)}")
    threads = int(setting("threads", "2"))
    overrides = dict(LEVELS[level]["targets"])
    for item in setting("targets", "").split():
        name, _, value = item.partition("=")
        overrides[name] = float(value)
    sizes = lef_sizes(setting("lef", ""))
    straps = setting("straps", "")
    if straps and level != "engine":
        fail("-rd straps is for the engine, whose fill keeps clear of the top's straps")
    skip = setting("skip", "").split()
    unknown = [name for name in skip + list(overrides) if name not in LAYER_ORDER]
    if unknown:
        fail(f"-rd skip and -rd targets take metals only, not {' '.join(unknown)}")

    # Read the layout
    layout = pya.Layout()
    try:
        layout.read(source)
    except Exception as error:
        fail(f"cannot read {source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {source}")
    top = tops[0]
    dbu = layout.dbu
    die = top.bbox()
    log(f"{source}: top {top.name}, die {die.to_dtype(dbu)}, level {level}")

    def units(value):
        return int(round(value / dbu))

    def box_of(values):
        return pya.Box(units(values[0]), units(values[1]), units(values[2]), units(values[3]))

    # Collect the instances' extents
    blocks = LEVELS[level]["blocks"]
    block_top = LEVELS[level]["block_top"]
    cell_boxes, sram_boxes, block_boxes = pya.Region(), pya.Region(), pya.Region()
    sram_cells, block_cells = set(), set()
    for inst in top.each_inst():
        cell = inst.cell
        if VIA_NAME.match(cell.name):
            continue
        box = inst.bbox()
        if box.empty():
            if cell.name not in sizes:
                fail(f"cell {cell.name} has no layout and no LEF size; give its LEF with -rd lef=...")
            width, height = sizes[cell.name]
            box = pya.Box(0, 0, units(width), units(height)).transformed(inst.cplx_trans)
        cell_boxes.insert(box)
        if SRAM_NAME.match(cell.name):
            sram_boxes.insert(box)
            sram_cells.add(cell.cell_index())
        if cell.name in blocks:
            block_boxes.insert(box)
            block_cells.add(cell.cell_index())
    if blocks and block_boxes.is_empty():
        fail(f"no instance of {', '.join(blocks)} at level {level}")
    log(f"{cell_boxes.count()} cells, {sram_boxes.count()} SRAMs, {block_boxes.count()} blocks")

    # Check that no block brings fill of its own on a layer that this level fills over it
    for name, number, _target in METALS + TOP_METALS:
        if block_top is None or LAYER_ORDER.index(name) <= LAYER_ORDER.index(block_top):
            continue
        index = layout.find_layer(number, FILLER)
        for cell_index in block_cells:
            if index is not None and not layout.cell(cell_index).bbox_per_layer(index).empty():
                fail(f"{layout.cell(cell_index).name} carries {name} fill, which this level fills over it; "
                     f"fill that block with -rd skip={name}")
    # Check that the blocks' TopMetal2 fill keeps the kit's space from this level's straps
    if block_cells and block_top == "TopMetal2":
        filler = layout.find_layer(TOPMETAL2[0], FILLER)
        block_fill = pya.Region()
        if filler is not None:
            for inst in top.each_inst():
                if inst.cell.cell_index() in block_cells:
                    block_fill.insert(pya.Region(inst.cell.begin_shapes_rec(filler)).transformed(inst.cplx_trans))
        own = shapes_of(layout, top, TOPMETAL2, top_only=True)
        close = block_fill.separation_check(own, units(TOPMETAL2_SPACE)).polygons() + (block_fill & own)
        if not close.is_empty():
            box = close.bbox().to_dtype(dbu)
            fail(f"engine TopMetal2 fill within {TOPMETAL2_SPACE} um of this level's TopMetal2 "
                 f"({close.count()} places, first in {box})")
        log(f"TopMetal2: {block_fill.count()} block fill shapes, all {TOPMETAL2_SPACE} um or more from "
            f"{own.count()} shapes of this level")
    counts = []

    # Fill Activ and GatPoly outside every cell
    space = units(DEVICE_SPACE)
    obstacles = cell_boxes.dup()
    for layer in DEVICE_LAYERS:
        obstacles += shapes_of(layout, top, layer, top_only=True)
    allowed = pya.Region(die.enlarged(-space, -space)) - obstacles.sized(space)
    activ_now = 100.0 * layer_area(layout, top, [(1, 0), (1, 20), (1, 22)], {}) / die.area()
    gatpoly_now = 100.0 * layer_area(layout, top, [(5, 0), (5, 22)], {}) / die.area()
    patterns = [ACTIV_SQUARE, ACTIV_SMALL, GATPOLY_BAR]
    if gatpoly_now < GATPOLY_GOAL:
        patterns.insert(0, BOTH)
    log(f"before fill about Activ {activ_now:.1f} %, GatPoly {gatpoly_now:.1f} %; "
        f"{'mixed' if gatpoly_now < GATPOLY_GOAL else 'dense Activ'} pattern first")
    activ, gatpoly = pya.Region(), pya.Region()
    for boxes, pitch in patterns:
        shapes = [(layout.layer(1 if activ_box else 5, FILLER), box_of(activ_box or gatpoly_box))
                  for activ_box, gatpoly_box in boxes]
        footprint = pya.Box()
        for _index, box in shapes:
            footprint += box
        placed, allowed = pack(layout, allowed, shapes, footprint, (units(pitch[0]), units(pitch[1])),
                               units(DEVICE_MARGIN))
        for trans in placed:
            for (activ_box, _gatpoly_box), (_index, box) in zip(boxes, shapes):
                (activ if activ_box else gatpoly).insert(on_grid(box.transformed(trans)))

    # Check the device fill against the cells and the kit's fill rules
    if not (activ.interacting(cell_boxes).is_empty() and gatpoly.interacting(cell_boxes).is_empty()):
        fail("device fill over a cell")
    activ = check("Activ", activ, units(1.0), units(0.42), units(5.0))
    gatpoly = check("GatPoly", gatpoly, units(0.7), units(0.8), units(5.0))
    if not activ.separation_check(gatpoly, units(DEVICE_MARGIN)).is_empty():
        fail("GatPoly fill too close to Activ fill")
    top.shapes(layout.layer(1, FILLER)).insert(activ)
    top.shapes(layout.layer(5, FILLER)).insert(gatpoly)
    log(f"Activ: {activ.count()} fill shapes, GatPoly: {gatpoly.count()}")
    counts += [f"Activ {activ.count()}", f"GatPoly {gatpoly.count()}"]

    # Fill each metal, then thin the fill towards an even density
    for name, number, target in METALS + TOP_METALS:
        if name in skip:
            log(f"{name}: left unfilled")
            continue
        target = overrides.get(name, target)
        top_metal = name in [metal[0] for metal in TOP_METALS]
        space = units(TOP_SPACE if top_metal else METAL_SPACE)
        tile = units(TOP_TILE if top_metal else METAL_TILE)
        width = units(TOP_WIDTH if top_metal else METAL_WIDTH)
        skipped = set()
        keepouts = pya.Region()
        if block_top is not None and LAYER_ORDER.index(name) <= LAYER_ORDER.index(block_top):
            skipped |= block_cells
            keepouts += block_boxes
        if LAYER_ORDER.index(name) <= LAYER_ORDER.index(SRAM_TOP):
            skipped |= sram_cells
            keepouts += sram_boxes

        # Find the free area: away from drawn metal, nofill, TRANS and the keep-out boxes
        obstacles = keepouts.dup()
        for datatype in METAL_DATATYPES + [NOFILL]:
            obstacles += shapes_of(layout, top, (number, datatype), skipped)
        obstacles += shapes_of(layout, top, NO_METAL_FILLER, skipped)
        blocked = obstacles.sized(space)
        if name == "TopMetal2" and straps:
            bands = strap_bands(read_straps(straps), die, dbu)
            blocked += bands
            log(f"TopMetal2: {bands.count()} strap bands of the top kept clear")
        trans = shapes_of(layout, top, TRANS, skipped)
        if not trans.is_empty():
            blocked += trans.sized(units(TOP_TRANS_SPACE if top_metal else METAL_TRANS_SPACE))
        allowed = pya.Region(die.enlarged(-space, -space)) - blocked
        log(f"{name}: {obstacles.count()} obstacle shapes")

        # Cut the free area into pieces, or pack TopMetal squares into it
        index = layout.layer(number, FILLER)
        pieces = []
        if top_metal:
            for size_um in TOP_SQUARES:
                square = box_of((0.0, 0.0, size_um, size_um))
                gap = units(TOP_GAP)
                placed, allowed = pack(layout, allowed, [(index, square)], square,
                                       (square.width() + gap, square.height() + gap), gap)
                pieces += [on_grid(square.transformed(trans)) for trans in placed]
        else:
            pitch, cut = units(METAL_PITCH), units(METAL_CUT)
            lines = pya.Region()
            for x in range(die.left + pitch - cut, die.right, pitch):
                lines.insert(pya.Box(x, die.bottom, x + cut, die.top))
            for y in range(die.bottom + pitch - cut, die.top, pitch):
                lines.insert(pya.Box(die.left, y, die.right, y + cut))
            half = width // 2
            opened = allowed.sized(-half).sized(half)
            for polygon in (opened - lines).sized(-half).sized(half).each():
                pieces.append(on_grid(polygon.bbox()) if polygon.is_box() else polygon)

        # Even out the density per tile
        measured = [layout.find_layer(number, datatype) for datatype in (0, 2, FILLER)]
        drawn = tile_densities(layout, top, die, tile, [i for i in measured if i is not None], threads)
        packed = len(pieces)
        pieces = even_out(pieces, drawn, die, tile, target, width)
        fill = pya.Region()
        for piece in pieces:
            fill.insert(piece)
        if top_metal:
            fill = check(name, fill, width, units(3.0), units(10.0))
        else:
            fill = check(name, fill, width, units(0.42), units(5.0))
        top.shapes(index).insert(fill)
        counts.append(f"{name} {fill.count()}")
        log(f"{name}: {packed} pieces, {fill.count()} kept after thinning to {target:g} %")

    # Write the filled layout
    layout.write(target_path)
    log(f"wrote {target_path}")
    print(f"PASS: fill {top.name} ({', '.join(counts)})", flush=True)


try:
    main()
except Exception as error:
    fail(f"error: {error}")
