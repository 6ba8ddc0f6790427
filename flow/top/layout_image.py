import pya

# LAYOUT
# gds, layer_props, htree_shapes and image are set by klayout -rd. The merged GDS holds the tiles'
# own layouts, so the picture shows their cells and SRAMs under the top's wiring. A window
# ("x1 y1 x2 y2" in um, -rd window) shows that part of the die alone, with the tree's wires at
# their own width. The shapes file may hold other rectangles to mark, such as the cells of an ECO
# (-rd label).
window = globals().get("window", "")
label = globals().get("label", "H-tree")
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# H-TREE
# The tree's wires are drawn again on a layer of their own, widened so that they show at this
# scale over the signal wiring.
htree_layer = layout.layer(pya.LayerInfo(255, 0, "htree"))
widen = 0.0 if window else 3.0                          # um on each side
count = 0
with open(htree_shapes) as shapes:
    for line in shapes:
        name, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1) - widen, float(y1) - widen, float(x2) + widen, float(y2) + widen)
        top.shapes(htree_layer).insert(box)
        count += 1
if count == 0:
    raise SystemExit(f"layout image: no {label} shape to draw")

# PICTURE
# TopMetal2 straps cover the whole die, so they are hidden.
view = pya.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(layer_props)
node = view.begin_layers()
while not node.at_end():
    source = node.current().source
    if source.startswith("TopMetal2") or "134/" in source:
        node.current().visible = False
    node.next()
htree = pya.LayerPropertiesNode()
htree.source = "255/0"
htree.fill_color = 0xff0000
htree.frame_color = 0xff0000
htree.dither_pattern = 0
htree.name = label
view.insert_layer(view.end_layers(), htree)
view.max_hier()
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1600, 1400)
print(f"layout image: {image}, {count} {label} rectangles")
