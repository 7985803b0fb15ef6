# Picture of a placed DEF with the standard cells coloured by the unit that holds them, for the
# README. Run as: klayout -zz -r scripts/module_map.py -rd def_file=DEF -rd png_file=PNG
import re
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_ingress", "#e6194b"), ("u_front", "#f58231"), ("u_accum", "#ffe119"),
    ("u_tracker", "#3cb44b"), ("u_writer", "#42d4f4"), ("u_buffer", "#4363d8"),
    ("u_drain", "#911eb4"), ("g_lane", "#f032e6"), ("u_egress", "#fabed4"),
    ("u_regs", "#000075"), ("other", "#dcdcdc"),
]
SKIP = re.compile(r"FILLER|DECAP|TAPCELL")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnt")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(UNITS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)

scale = 1000
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
in_components = False
with open(def_file) as text:
    for line in text:
        if line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            top.shapes(outline_layer).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = component.match(line)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if SKIP.search(master):
            continue
        if master.startswith("fakeram"):
            top.shapes(macro_layer).insert(db.Box(x, y, x + 33250, y + 84000))
            continue
        # Gates of a flat netlist lose their unit's name; registers keep it.
        unit = next((u for u, _ in UNITS if name.startswith(u)), "other")
        size = 270 if unit == "other" else 900
        top.shapes(layers[unit]).insert(db.Box(x, y, x + 2 * size, y + size))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (name, colour) in reversed(list(enumerate(UNITS))):
    node = lay.LayerProperties()
    node.source = f"{number + 1}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    node.name = name
    view.insert_layer(view.end_layers(), node)
for source, colour, pattern in (("100/0@1", 0x9db4d0, 0), ("101/0@1", 0x000000, 1)):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = 0x000000
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(png_file, 900, 660)
