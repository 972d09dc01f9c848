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
    metal_fill(layout, top, die)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(out_file, options)


# METAL FILL
# The kit's script fills Metal1 to Metal5 with squares on a fixed grid, 1.5 to 2 um from any metal, which leaves the
# routed logic at 12 to 16% on some layers and the 800 um windows there under 25% (M1Fil.h to M5Fil.h, run s01).
# Here every free spot of the core that is at least 1 um wide gets fill: 0.42 um from metal (MFil.c), 0.6 um from
# other fill, in pieces of at most 4 x 4 um on a 5 um grid (MFil.a2 allows 5). Pads, macros and the sensor keep
# their own metal and get none.
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
FILL_PITCH = 5000
FILL_SIZE = 4000
FILL_TILE = 250000


def metal_fill(layout, top, die):
    keep_out = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or "FILL_CELL" in name:
            continue
        if name.startswith("sg13g2_") and not name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        keep_out.insert(instance.bbox().enlarged(1000, 1000))
    area = die.enlarged(-75000, -75000)
    for name, number in METALS:
        fill_layer = layout.layer(number, 22)
        sources = [layout.layer(number, 0), layout.layer(number, 2)]
        no_fill = layout.layer(number, 23)
        added = db.Region()
        for x in range(area.left - area.left % FILL_PITCH, area.right, FILL_TILE):
            for y in range(area.bottom - area.bottom % FILL_PITCH, area.top, FILL_TILE):
                tile = db.Box(x, y, min(x + FILL_TILE, area.right), min(y + FILL_TILE, area.top))
                reach = tile.enlarged(1000, 1000)
                metal = db.Region()
                for source in sources:
                    metal += db.Region(top.begin_shapes_rec_touching(source, reach))
                fill = db.Region(top.begin_shapes_rec_touching(fill_layer, reach))
                blocked = metal.sized(420) + fill.sized(600) + db.Region(top.begin_shapes_rec_touching(no_fill, reach))
                blocked += keep_out & db.Region(reach)
                free = (db.Region(tile) - blocked).sized(-500).sized(500)
                grid = db.Region()
                for gx in range(tile.left, tile.right, FILL_PITCH):
                    for gy in range(tile.bottom, tile.top, FILL_PITCH):
                        grid.insert(db.Box(gx, gy, gx + FILL_SIZE, gy + FILL_SIZE))
                added += (free & grid).sized(-500).sized(500)
        top.shapes(fill_layer).insert(added)
        print(f"GDS {name} fill: {added.count()} shapes, {100 * added.area() / area.area():.1f}% of the core area")


if __name__ == "__main__":
    {"merge": merge, "finish": finish}[sys.argv[1]](*sys.argv[2:])
