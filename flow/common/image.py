# Layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Color named cells by the unit that holds them, and unnamed logic grey
units = [(name, color, re.compile(pattern)) for name, color, pattern in (
    ("lanes", 0xd62728, r"g_lane\[\d\]\.(u_lane_rx|u_fifo\.(storage|write|u_write|u_read))"),
    ("fifo", 0xff7f0e, r"g_lane\[\d\]\.u_fifo"),
    ("receive", 0x2ca02c, r"u_(deframer|rx_check|link|clock_monitor)"),
    ("rx buffer", 0x1f77b4, r"u_rx_buffer"),
    ("tx buffer", 0x9467bd, r"u_tx_buffer"),
    ("packetizer", 0x8c564b, r"u_packetizer|u_fwd_clock"),
    ("partitions and banks", 0x17becf, r"u_bank|u_port"),
)]
colors = {name: color for name, color, _ in units}
colors.update({"logic": 0xc8c8c8, "taps": 0xe8e8e8, "die": 0x000000, "keepout": 0x000000,
               "pin": 0x303030})

# Put each box on the layer of its kind
picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {name: picture.layer(index + 1, 0, name) for index, name in enumerate(colors)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers[:4])
        if kind == "cell":
            name = numbers[4]
            kind = "taps" if name.startswith(("TAP_", "PHY_")) else "logic"
            for unit, _, pattern in units:
                if pattern.match(name):
                    kind = unit
                    break
        canvas.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Render to a file
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.add_missing_layers()
cursor = view.begin_layers()
while not cursor.at_end():
    properties = cursor.current()
    name = picture.get_info(properties.layer_index()).name
    properties.fill_color = colors[name]
    properties.frame_color = colors[name]
    properties.dither_pattern = 1 if name == "die" else 0
    view.set_layer_properties(cursor, properties)
    cursor.next()
view.zoom_fit()
view.save_image(png_file, 1600, 820)
print(f"image: {png_file}, " + ", ".join(f"{name} #{color:06x}" for name, color, _ in units))
