# Writes a small picture of a layout: klayout -zz -r layout_image.py -rd gds=GDS -rd png=PNG
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metals and the SRAM outlines only: cell layers at this size are noise
shown = {8, 10, 30, 50, 67, 126, 189}
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    visible = info is not None and info.layer in shown and info.datatype == 0
    if visible:
        properties.dither_pattern = 1 if info.layer in (126, 189) else 0
    properties.visible = visible
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, 1100, 520)
