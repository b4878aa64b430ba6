# Routed layout picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, def_path, png_path = sys.argv[1:4]
width = int(sys.argv[4])

# Read the register file places from the DEF
with open(def_path) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = re.findall(r"-\s+(\S+)\s+(fakeregfile_\w+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components)
print(f"Picture: {len(macros)} register files in {def_path}")
if not macros:
    sys.exit("Picture: no register file found in the DEF")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
# Name the register files in the screen font, which is drawn upright at a
# fixed size whatever the text's transformation
view.set_config("text-font", "0")
view.set_config("text-color", "#ffffff")
view.load_layout(gds_path, True)
view.max_hier()
layout = view.cellview(0).layout()
top = layout.top_cell()
print(f"Picture: {gds_path}, top cell {top.name}")

# Draw and name each register file
# The register files are streamed empty, so their outlines come from the LEF sizes.
sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
outline = layout.layer(1000, 0)
for name, master, x, y, orient in macros:
    macro_width, macro_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        macro_width, macro_height = macro_height, macro_width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + macro_width, int(y) / units + macro_height)
    top.shapes(outline).insert(db.DPolygon(box))
    label = re.sub(r"^(g_)?(\w+?)(\[(\d+)\])?\..*$", lambda m: m.group(2).replace("u_", "") + (m.group(4) or ""),
                   name.replace("\\", ""))
    caption = db.DText(label, db.DTrans(box.center().x, box.center().y))
    caption.halign = db.HAlign.HAlignCenter
    caption.valign = db.VAlign.VAlignCenter
    top.shapes(outline).insert(caption)

# Show M2 to M7 and the register files
colors = {20: 0x3060ff, 30: 0x20c020, 40: 0xff4040, 50: 0xe0c000, 60: 0xc040ff, 70: 0x008080, 1000: 0x404040}
view.clear_layers()
for layer_number, color in colors.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_number}/0@1"
    props.fill_color = color
    props.frame_color = 0xffffff if layer_number == 1000 else color
    props.dither_pattern = 0
    props.width = 2 if layer_number == 1000 else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_box(top.dbbox())
view.save_image(png_path, width, int(width * top.dbbox().height() / top.dbbox().width()))
print(f"Picture: wrote {png_path}")
