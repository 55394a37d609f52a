# ----------------------------------------------------------------------
# gds.py
# Final DEF merged with the cells' and memories' GDS
# ----------------------------------------------------------------------

import os
import sys

import klayout.db as db

# Memory layouts, and the empty placeholder cells of their bit-cell kit
MEMORY_PREFIX = "RM_IHPSG13_"
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")

# Layers whose shapes show that the routing's vias came through
VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}


def fail(message):
    print("GDS ERROR: " + message)
    sys.exit(1)


def main():
    top_name = os.environ["DESIGN_TOP"]
    def_file = os.environ["FINAL_DEF"]
    out_file = os.environ["FINAL_GDS"]
    lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    gds_files = os.environ["GDS_FILES"].split()

    # LEF and map paths are given whole, since the technology's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
    options.lefdef_config.map_file = os.path.abspath(os.environ["KLAYOUT_MAP"])
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    if layout.cell(top_name) is None:
        fail("the DEF has no cell %s" % top_name)
    placed_masters = {layout.cell(index).name for index in layout.cell(top_name).each_child_cell()}

    # Cell layouts fill the abstract cells of the DEF. Each memory layout is copied in as a tree of its
    # own, since the memories share subcell names whose contents differ, and a plain read would merge
    # the shapes of same-named cells from different memories.
    for path in gds_files:
        library = db.Layout()
        library.read(path)
        memories = [cell for cell in library.top_cells() if cell.name.startswith(MEMORY_PREFIX)]
        if not memories:
            layout.read(path)
            continue
        for memory in memories:
            target = layout.cell(memory.name)
            if target is None:
                continue
            target.clear()
            target.copy_tree(memory)

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            cell.prune_cell()
    if [cell.name for cell in layout.top_cells()] != [top_name]:
        fail("top cells %s, %s expected" % ([cell.name for cell in layout.top_cells()], top_name))

    # Every cell of the design has a layout, routing vias included
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            empty.append(cell.name)
    if empty:
        fail("%d cells without layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

    # Routing vias are instances of the DEF's via cells; count them by the cut layer they hold
    top = layout.cell(top_name)
    cut_layers = {name: layout.find_layer(*pair) for name, pair in VIA_LAYERS.items()}
    via_cells = {}
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            via_cells[cell.cell_index()] = [name for name, index in cut_layers.items()
                                            if index is not None and not cell.shapes(index).is_empty()]
    counts = dict.fromkeys(VIA_LAYERS, 0)
    for instance in top.each_inst():
        for name in via_cells.get(instance.cell_index, []):
            counts[name] += 1
    if not all(counts.values()):
        fail("no routing vias on %s" % ", ".join(name for name, count in counts.items() if not count))

    layout.write(out_file)
    print("gds: top %s, %d masters placed, vias %s" % (
        top_name, len(placed_masters), ", ".join("%s %d" % item for item in counts.items())))


if __name__ == "__main__":
    main()
