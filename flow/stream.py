# ==============================================================================
# stream.py : GDS of the routed level
# ==============================================================================

import os
import sys

import klayout.db as db


def routed_layout(def_path, instance_names=None):
    """The routed level read from its DEF with every master's own layout, and
    its top cell; instance_names names a property that carries each
    instance's name (left out of the streamed GDS)"""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    lefs = [os.environ["TECH_LEF"], os.environ["STD_LEF"]]
    lefs += os.environ["MACRO_LEFS"].split() + os.environ["BLOCK_LEFS"].split()
    cell_gds = [os.path.join(kit, "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")]
    cell_gds += os.environ["MACRO_GDS"].split() + os.environ["BLOCK_GDS"].split()

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------

    # Every master is taken from its GDS, never from its LEF, so a missing
    # cell layout stops the stream instead of leaving a LEF outline in the GDS.
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.join(kit, "libs.tech/klayout/tech/sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2
    config.produce_labels = True
    config.produce_pins = True
    config.dbu = 0.001
    if instance_names:
        config.instance_property_name = instance_names
    options.lefdef_config = config

    # --------------------------------------------------------------------------
    # Routed level
    # --------------------------------------------------------------------------

    design = os.environ["DESIGN_NAME"]
    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(design)
    if top is None:
        sys.exit(f"stream: no cell {design} in {def_path}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())

    # The kit's SRAM layouts hold some empty cells of their own, so only the
    # placed masters are checked.
    empty = [layout.cell(index).name for index in top.each_child_cell()
             if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
    if empty:
        sys.exit(f"stream: {len(empty)} cells have no layout, for example {empty[:5]}")
    return layout, top


# The antenna stage streams each of its rounds under its own name
if __name__ == "__main__":
    out = os.environ["OUT"]
    def_path = os.environ.get("STREAM_DEF", os.path.join(out, "9_final.def"))
    gds_path = os.environ.get("STREAM_GDS", os.path.join(out, "9_final.gds"))
    layout, top = routed_layout(def_path)
    layout.write(gds_path)
    print(f"stream: {top.name} with {len(list(top.called_cells()))} cells written to {gds_path}")
