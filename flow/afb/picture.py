# A picture drawn in a scratch layout and saved as PNG, for flow/afb/layout_image.py and
# flow/afb/clock_tree_image.py: one layer a style (fill and frame colour, line width), boxes,
# lines and marks in microns, and labels.
import pya


class Picture:
    def __init__(self, cell, line_width=0, text_font=None):
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(cell)
        self.styles = []
        self.line_width = line_width
        self.text_font = text_font

    def layer(self, fill, frame, width=None):
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, fill, frame, self.line_width if width is None else width))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.DBox(x0, y0, x1, y1))

    def outline(self, layer, x0, y0, x1, y1):
        for edge in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
            self.line(layer, *edge)

    def line(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(pya.DEdge(x0, y0, x1, y1))

    def dot(self, layer, x, y, radius):
        self.top.shapes(layer).insert(pya.DPolygon.ellipse(pya.DBox(x - radius, y - radius, x + radius, y + radius), 16))

    def diamond(self, layer, x, y, radius):
        points = [pya.DPoint(x - radius, y), pya.DPoint(x, y + radius), pya.DPoint(x + radius, y), pya.DPoint(x, y - radius)]
        self.top.shapes(layer).insert(pya.DPolygon(points))

    def triangle(self, layer, x, y, radius):
        points = [pya.DPoint(x - radius, y - radius), pya.DPoint(x, y + radius), pya.DPoint(x + radius, y - radius)]
        self.top.shapes(layer).insert(pya.DPolygon(points))

    def label(self, layer, words, x, y, size, halign=1):
        shape = pya.DText(words, pya.DTrans(x, y))
        shape.size = size
        shape.halign = halign
        shape.valign = 1
        self.top.shapes(layer).insert(shape)

    def save(self, png, world, width):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        if self.text_font is not None:
            view.set_config("text-font", self.text_font)
            view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, line in self.styles:
            properties = pya.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source = "%d/%d@1" % (info.layer, info.datatype)
            properties.frame_color = int(frame[1:], 16)
            properties.fill_color = int((fill or frame)[1:], 16)
            properties.dither_pattern = 0 if fill else 1
            properties.width = line
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(png, width, int(width * world.height() / world.width()), 0, 0, 0, world, False)
