# Layout picture from a DEF
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: layout_image.py DEF PNG WIDTH HEIGHT [EXTRA_LEF ...]")
    def_file, png_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    extra_lefs = sys.argv[5:]

    # collect the kit's technology and macro LEFs
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    technology = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    lefs = [technology]
    lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                   if name.endswith(".lef") and name != os.path.basename(technology))
    lefs += extra_lefs

    # read the DEF with them
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    # draw the whole hierarchy and save
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.load_layout(def_file, options, True)
    view.max_hier()
    # LAYOUT_HIDE names layers to leave out, such as the top's M8 and M9 mesh
    hidden = os.environ.get("LAYOUT_HIDE", "").split()
    if hidden:
        found = view.begin_layers()
        while not found.at_end():
            node = found.current()
            if node.source.split("@")[0].split(" ")[0].split(".")[0] in hidden or node.source.split("@")[0].split(" ")[0] in hidden or node.name in hidden:
                node.visible = False
                view.set_layer_properties(found, node)
            found.next()
    view.zoom_fit()
    view.save_image(png_file, width, height)
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()
