"""Renders a placed or routed DEF of finch_dec to a PNG with KLayout.

Usage: python3 flow/layout_picture.py DEF PNG [WIDTH_PX [LAYERS]]

LAYERS is a comma-separated list of the layers to show, for example M5,M6,M7 on a
routed DEF, where the lower layers hide everything else.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    shown = set(sys.argv[4].split(",")) if len(sys.argv) > 4 else None
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

    # LEF views of the technology, the cells and the two macros
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lef = os.path.join(platform, "lef")
    lefdef.lef_files = [os.path.join(lef, name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef",
        "fakeregfile_128x64.lef",
    )]
    lefdef.read_lef_with_def = False

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, True)
    view.max_hier()

    # Layer selection
    if shown is not None:
        layout = view.cellview(0).layout()
        node = view.begin_layers()
        while not node.at_end():
            properties = node.current()
            info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
            name = info.name.split(".")[0] if info is not None and info.name else ""
            properties.visible = name in shown
            node.next()
    box = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
