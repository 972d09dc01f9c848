import multiprocessing
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sensor_lef = os.path.abspath(os.path.join(os.environ["SENSOR_VIEWS"], "tpp_sensor.lef"))
sensor = "tpp_sensor"
top_name = "gambrel_tpp"
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
# GatPoly:nofill is left out, since the kit allows none wider than 400 um (GFil.i). The fill below keeps out of
# the sensor's outline by itself.
NO_FILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23), (1, 23)]
PR_BOUNDARY = (189, 0)


def merge(def_file, out_file):
    # LEF paths are given in full, because a technology file's paths count from the DEF's folder and a DEF read
    # from elsewhere would lose its vias with only a warning.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "sg13g2_io.lef"),
        os.path.join(platform, "lef", "bondpad_70x70.lef"),
        *[os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef") for name in srams],
        sensor_lef,
    ]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(os.path.abspath(def_file), options)
    top = layout.cell(top_name)

    # Library cells are replaced by their GDS. The sensor has none, so its cell keeps the pins of its LEF
    # and loses the obstructions, and its outline from the LEF is marked against fill.
    with open(sensor_lef) as lef:
        width, height = [float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read()).groups()]
    outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.name == sensor:
            for index in layout.layer_indexes():
                if layout.get_info(index).datatype == 4:
                    cell.shapes(index).clear()
            for layer, datatype in NO_FILL:
                cell.shapes(layout.layer(layer, datatype)).insert(outline)
            continue
        cell.clear()
    for path in [
        os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
        os.path.join(platform, "gds", "sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
        *[os.path.join(kit, "sg13g2_sram", "gds", f"{name}.gds") for name in srams],
    ]:
        layout.read(path)

    # Only the top cell's tree is written, so the libraries' unused cells stay out.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top_name).copy_tree(top)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_")]
    print(f"GDS merged {result.cells()} cells, empty: {empty}")
    result.write(out_file)


def finish(in_file, out_file):
    layout = db.Layout()
    layout.read(in_file)
    top = layout.cell(top_name)

    # The seal ring comes as a cell of its own and is flattened into the top cell.
    for instance in list(top.each_inst()):
        if "sealring" in instance.cell.name.lower():
            instance.flatten()
    layout.cleanup()
    die = top.bbox()
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(die)

    # ACTIV AND GATPOLY FILL
    # The kit's script reads every device shape flat and takes over half an hour on this die. Here the outline of
    # every instance is the keep-out: it holds all the cells' Activ, GatPoly, Cont, pSD and NWell, so fill 1.2 um
    # outside it keeps the spacing rules of both fills (AFil.c to AFil.e, GFil.d to GFil.f). Pads and macros are
    # kept 1.5 um away, for their PWell:block (AFil.i). Fill goes into the ring between core and pads and into the
    # core's free areas beside the macros, but not into the sensor's outline.
    keep_out = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or "FILL_CELL" in name:
            continue
        margin = 1200 if name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")) else 1500
        keep_out.insert(instance.bbox().enlarged(margin, margin))
    free = (db.Region(die.enlarged(-75000, -75000)) - keep_out).merged()

    # Each tile of 4.6 x 4.8 um holds an Activ rectangle crossed by a GatPoly bar, which overhangs its sides by
    # 0.2 um (GFil.j asks 0.18). Activ rectangles stand 0.45 um apart at least (AFil.b asks 0.42), GatPoly bars
    # 0.85 um (GFil.c asks 0.8). The tiles start at the corner of each free area.
    tile_width, tile_height = 4600, 4800
    activ_box = db.Box(625, 225, 3975, 4575)
    gatpoly_box = db.Box(425, 1100, 4175, 3700)
    activ = db.Region()
    gatpoly = db.Region()
    for polygon in free.each():
        box = polygon.bbox()
        tiles = db.Region()
        tiles.merged_semantics = False
        for x in range(box.left, box.right - tile_width + 1, tile_width):
            for y in range(box.bottom, box.top - tile_height + 1, tile_height):
                tiles.insert(db.Box(x, y, x + tile_width, y + tile_height))
        for placed in tiles.inside(db.Region(polygon)).each():
            corner = db.Vector(placed.bbox().p1)
            activ.insert(activ_box.moved(corner))
            gatpoly.insert(gatpoly_box.moved(corner))
    top.shapes(layout.layer(*ACTIV_FILL)).insert(activ)
    top.shapes(layout.layer(*GATPOLY_FILL)).insert(gatpoly)
    print(f"GDS {activ.count()} fill tiles, Activ {100 * activ.area() / die.area():.1f}% and "
          f"GatPoly {100 * gatpoly.area() / die.area():.1f}% of the die")

    # Activ alone fills what the tiles leave, in squares of 2, 1.4 and 1 um (AFil.a1 asks 1 um) at least 0.45 um
    # from other fill, placed by KLayout's region fill. In s28 the 800 um window over the east SRAMs and the east
    # pads reached 24.66% Activ with the tiles alone, against the 25% of AFil.g2. The cells' names mark them as fill
    # for the metal fill below.
    room = (free - (activ.sized(450) + gatpoly.sized(450))).merged().sized(225) & free
    squares = 0
    for piece in (2000, 1400, 1000):
        cell = layout.create_cell(f"ACTIV{piece}_FILL_CELL")
        cell.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(225, 225, 225 + piece, 225 + piece))
        left = db.Region()
        top.fill_region(room, cell.cell_index(), db.Box(0, 0, piece + 450, piece + 450), None, left,
                        db.Vector(0, 0), None)
        squares += sum(max(instance.na, 1) * max(instance.nb, 1) * piece * piece for instance in top.each_inst()
                       if instance.cell.cell_index() == cell.cell_index())
        room = left
    print(f"GDS Activ squares in the tiles' gaps: {squares / 1e6:.0f} um2, {100 * squares / die.area():.2f}% of the die")
    metal_fill(layout, top, die)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out_file, options)


# METAL FILL
# The kit's script keeps its squares 1.5 to 2 um away from metal, which leaves the routed logic of Metal1 to Metal5
# at 16 to 20% in some 800 um windows (M1Fil.h to M5Fil.h ask 25%). Its squares are therefore removed everywhere but
# in pads, macros and the sensor, and the free area is filled again with separate rectangles 0.42 um from metal and
# from each other (MFil.c, MFil.b), 1 to 4 um wide (MFil.a1, MFil.a2). Each size fills what the larger ones left.
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
FILL_SPACE = 420
# The 4 um squares stand 1.5 um apart, so that open areas stay near 53% and far from the 75% of MFil.k.
FILL_SHAPES = [(4000, 4000, 1500), (2500, 2500, FILL_SPACE), (1600, 1600, FILL_SPACE), (1000, 4000, FILL_SPACE),
               (4000, 1000, FILL_SPACE), (1000, 1000, FILL_SPACE)]
FILL_PIECE = 200000
FILL_ROUNDS = 3
fill_context = {}


def metal_fill(layout, top, die):
    keep_out = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or "FILL_CELL" in name:
            continue
        if name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        keep_out.insert(instance.bbox().enlarged(1000, 1000))
    area = db.Region(top.begin_shapes_rec(layout.layer(39, 0))).holes() - keep_out

    # Kit squares
    kept = {}
    kit_cells = []
    for _, number in METALS:
        fill_layer = layout.layer(number, 22)
        squares = db.Region(top.begin_shapes_rec(fill_layer))
        squares.merged_semantics = False
        kept[number] = squares.interacting(keep_out)
        kit_cells += [cell.cell_index() for cell in layout.each_cell()
                      if cell.name.endswith("FILL_CELL") and not cell.bbox_per_layer(fill_layer).empty()]
    layout.delete_cells(kit_cells)
    for _, number in METALS:
        top.shapes(layout.layer(number, 22)).insert(kept[number])

    # Pieces run in four processes, which inherit the layout. A gap of 0.42 um between pieces keeps their fill apart.
    fill_context.update(layout=layout, top=top, area=area)
    bounds = area.bbox()
    pieces = [(number, db.Box(x, y, x + FILL_PIECE, y + FILL_PIECE).enlarged(-FILL_SPACE // 2, -FILL_SPACE // 2))
              for _, number in METALS
              for x in range(bounds.left, bounds.right, FILL_PIECE)
              for y in range(bounds.bottom, bounds.top, FILL_PIECE)]
    with multiprocessing.get_context("fork").Pool(4) as pool:
        results = pool.starmap(fill_piece, pieces, chunksize=1)
    for name, number in METALS:
        shapes = top.shapes(layout.layer(number, 22))
        boxes = [db.Box(*box) for (piece_number, _), found in zip(pieces, results) if piece_number == number
                 for box in found]
        for box in boxes:
            shapes.insert(box)
        print(f"GDS {name} fill: {len(boxes)} rectangles, {100 * sum(box.area() for box in boxes) / die.area():.1f}% "
              f"of the die, {kept[number].count()} kit squares kept")


def fill_piece(number, piece):
    layout, top, area = fill_context["layout"], fill_context["top"], fill_context["area"]
    reach = piece.enlarged(FILL_SPACE, FILL_SPACE)
    metal = db.Region()
    for datatype in (0, 2, 22):
        metal += db.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), reach))
    free = (area & db.Region(piece)) - metal.sized(FILL_SPACE)
    free -= db.Region(top.begin_shapes_rec_touching(layout.layer(number, 23), reach))

    scratch = db.Layout()
    scratch.dbu = layout.dbu
    scratch_top = scratch.create_cell("fill")
    scratch_layer = scratch.layer(number, 22)
    boxes = []
    for width, height, space in FILL_SHAPES:
        shape = db.Box(0, 0, width, height)
        cell = scratch.create_cell(f"fill_{width}x{height}")
        cell.shapes(scratch_layer).insert(shape)
        for _ in range(FILL_ROUNDS):
            scratch_top.fill_region_multi(free, cell.cell_index(), shape, db.Vector(width + space, 0),
                                          db.Vector(0, height + space), db.Vector(space, space), None, db.Box())
            placed = db.Region()
            placed.merged_semantics = False
            placed.insert(scratch_top.begin_shapes_rec(scratch_layer))
            scratch_top.clear_insts()
            placed = drop_conflicts(placed)
            if placed.is_empty():
                break
            boxes += [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())]
            free -= placed.sized(FILL_SPACE)
    return boxes


# The enhanced fill places each part of a polygon on its own grid, and parts split at a neck can come closer than
# 0.42 um. Of each such pair, the rectangle on the first edge's inner side is dropped, and a later round refills.
def drop_conflicts(placed):
    pairs = placed.space_check(FILL_SPACE)
    if pairs.is_empty():
        return placed
    marks = db.Region()
    for pair in pairs.each():
        edge = pair.first
        length = max(abs(edge.dx()), abs(edge.dy()), 1)
        center = db.Point((edge.p1.x + edge.p2.x) // 2 + 2 * edge.dy() // length,
                          (edge.p1.y + edge.p2.y) // 2 - 2 * edge.dx() // length)
        marks.insert(db.Box(center, center).enlarged(1, 1))
    placed = placed.not_interacting(marks)
    placed.merged_semantics = False
    leftover = placed.space_check(FILL_SPACE)
    if not leftover.is_empty():
        placed = placed.not_interacting(leftover.edges())
        placed.merged_semantics = False
    return placed


if __name__ == "__main__":
    {"merge": merge, "finish": finish}[sys.argv[1]](*sys.argv[2:])
