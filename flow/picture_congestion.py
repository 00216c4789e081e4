import re

import pya

# LAYOUT
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# CONGESTION
# The route stage's report lists each gcell edge whose usage passed the adjusted capacity. Each
# goes on a layer by its excess in tracks, over the macros and dimmed Metal2 and Metal3.
bands = [(1, 2, 1001, 0xffd000), (3, 5, 1002, 0xff8000), (6, 10**6, 1003, 0xff0000)]
counts = {layer: 0 for _, _, layer, _ in bands}
with open(report_file) as report:
    text = report.read()
entries = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
if not entries or len(entries) != text.count("violation type:"):
    raise RuntimeError("cannot read every entry of " + report_file)
for excess, x0, y0, x1, y1 in entries:
    for low, high, layer, _ in bands:
        if low <= int(excess) <= high:
            top.shapes(layout.layer(pya.LayerInfo(layer, 0))).insert(
                pya.DBox(float(x0), float(y0), float(x1), float(y1)))
            counts[layer] += 1
print("picture: %d gcell edges, %s" % (len(entries), ", ".join(
    "%d to %s tracks over: %d" % (low, high if high < 10**6 else "more", counts[layer])
    for low, high, layer, _ in bands)))

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
shown = {(10, 0): 0x303030, (30, 0): 0x404040}
shown.update({(layer, 0): colour for _, _, layer, colour in bands})
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in shown
    if key in shown:
        properties.fill_color = shown[key]
        properties.frame_color = shown[key]
        properties.dither_pattern = 0 if key[0] > 1000 else 1
    layers.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) * top.dbbox().height() / top.dbbox().width()))
