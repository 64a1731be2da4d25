import re
import sys

import klayout.db as db
import klayout.lay as lay


def components(path):
    """Instance name to (x, y, master) from a DEF's COMPONENTS section, fill aside."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        name, master, x, y = match.groups()
        if not master.startswith("FILLER"):
            placed[name] = (int(x), int(y), master)
    return placed


def main():
    gds, layers, released_def, eco_def, png = sys.argv[1:6]
    width = int(sys.argv[6]) if len(sys.argv) > 6 else 900

    released = components(released_def)
    changed = components(eco_def)
    added = [item for name, item in changed.items() if name not in released]
    removed = [item for name, item in released.items() if name not in changed]
    if not added:
        sys.exit("eco_image: the ECO's DEF adds no cell")

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell

    # The routed metals are drawn dim; added cells go on a marker layer in red and removed ones in blue,
    # each as a 3 um square about its origin so that single cells show at this scale.
    for layer in view.each_layer():
        words = layer.name.split()
        if "drawing" in words and any(metal in words for metal in ("M2", "M3", "M4", "M5", "M6")):
            layer.fill_color = 0x303030
            layer.frame_color = 0x303030
            layer.dither_pattern = 0
        else:
            layer.visible = False
    units = 1000.0
    half = 1.5
    for number, (items, color) in enumerate(((removed, 0x3080ff), (added, 0xff2020))):
        marker = layout.layer(db.LayerInfo(1000 + number, 0))
        for x, y, master in items:
            top.shapes(marker).insert(db.DBox(x / units - half, y / units - half, x / units + half, y / units + half))
        properties = lay.LayerPropertiesNode()
        properties.source_layer = 1000 + number
        properties.source_datatype = 0
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.zoom_fit()
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"eco_image: {len(added)} cells added (red), {len(removed)} removed (blue), {png}")


main()
