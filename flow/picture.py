# ============================================================================
# picture.py : placed layout picture from the DEF
# ============================================================================
# klayout -b -r flow/picture.py -rd def=DEF -rd out=PNG -rd lefs="LEF ..."

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
view.max_hier()

# Cell outlines and pins over faint routing layers, supply straps on top
layout = view.cellview(0).layout()
for props in view.each_layer():
    name = props.source_name if hasattr(props, "source_name") else props.source
    props.transparent = True
    props.dither_pattern = 1
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out, 2400, 700)
