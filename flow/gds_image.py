import sys

import klayout.lay as lay


def main():
    gds, layers, png = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 900

    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()

    # Only the signal metals and their vias are drawn. The wells and diffusion would cover the cells, and the
    # supply straps on M7 to M9 the whole block, so those are hidden with every layer that is not drawing.
    colors = {"M1": 0x808080, "M2": 0x3060ff, "M3": 0x20c040, "M4": 0xff6020, "M5": 0xc040ff, "M6": 0xffd020}
    hidden = 0
    for layer in view.each_layer():
        words = layer.name.split()
        metal = next((name for name in colors if name in words), None)
        if "drawing" in words and metal:
            layer.fill_color = colors[metal]
            layer.frame_color = colors[metal]
            layer.dither_pattern = 0
            continue
        layer.visible = False
        hidden += 1
    view.set_config("background-color", "#000000")
    if hidden == 0:
        sys.exit(f"gds_image: no supply layer found to hide in {layers}")

    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    if top is None or top.bbox().empty():
        sys.exit(f"gds_image: {gds} has no top cell to draw")
    box = top.dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png, width, height)
    print(f"gds_image: {top.name} {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells, "
          f"{hidden} layers hidden, {png}")


main()
