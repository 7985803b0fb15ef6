# Picture of an ECO layout with its new cells marked: cells of the carried cones and their
# buffers in red, new and changed registers in orange, spare cells in blue, the rest grey.
# Run as: klayout -zz -r scripts/eco_map.py -rd def_file=DEF -rd targets_file=TARGETS -rd png_file=PNG
import re
import klayout.db as db
import klayout.lay as lay

KINDS = [("other", "#d8d8d8"), ("cone", "#e6194b"), ("register", "#f58231"), ("spare", "#1f5fd0")]
SKIP = re.compile(r"FILLER|DECAP|TAPCELL")

registers = set()
with open(targets_file) as text:
    for line in text:
        words = line.split()
        if len(words) >= 2:
            registers.add(words[1])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("pnt")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(KINDS)}
macro_layer = layout.layer(100, 0)
outline_layer = layout.layer(101, 0)

counts = {name: 0 for name, _ in KINDS}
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
        plain = name.replace("\\", "")
        if plain.startswith("spare_"):
            kind, size = "spare", 1600
        elif plain in registers:
            kind, size = "register", 1200
        elif plain.startswith("eco_"):
            kind, size = "cone", 900
        else:
            kind, size = "other", 270
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.Box(x, y, x + 2 * size, y + size))
print("eco map:", ", ".join(f"{counts[name]} {name}" for name, _ in KINDS))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for number, (name, colour) in enumerate(KINDS):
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
