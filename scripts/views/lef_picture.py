# Picture of a level's abstract
#
# Run with: klayout -b -r scripts/views/lef_picture.py -rd lef=LEVEL.lef -rd tech=TECH.lef -rd picture=OUT.png

import pya

HEIGHT = 800
PIN_SIZE = 5
WHITE = 0xFFFFFFFF
OUTLINE = 0xFF404040
OBSTRUCTION = 0xFFD8D8D8
SUPPLY = 0xFF9DB8E0
PIN_COLOURS = {"Metal2": 0xFF1A9850, "Metal3": 0xFFD73027, "Metal4": 0xFF7B3294, "Metal5": 0xFFFF9900}

# Read the abstract with KLayout's own LEF reader
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [tech]
options.lefdef_config.produce_cell_outlines = True
layout = pya.Layout()
layout.read(lef, options)
cells = [cell for cell in layout.each_cell()]
if len(cells) != 1:
    raise RuntimeError(f"lef_picture: expected one macro in {lef}, found {len(cells)}")
macro = cells[0]
box = macro.bbox()
scale = (HEIGHT - 1) / box.height()
width = int(box.width() * scale) + 1
print(f"lef_picture: {macro.name} {box.width() / 1000:.2f} x {box.height() / 1000:.2f} um")


def pixel(x, y):
    return int((x - box.left) * scale), HEIGHT - 1 - int((y - box.bottom) * scale)


def fill(image, shape_box, colour, least=1):
    left, top = pixel(shape_box.left, shape_box.top)
    right, bottom = pixel(shape_box.right, shape_box.bottom)
    if right - left < least:
        middle = (left + right) // 2
        left, right = middle - least // 2, middle + least // 2
    if bottom - top < least:
        middle = (top + bottom) // 2
        top, bottom = middle - least // 2, middle + least // 2
    for y in range(max(top, 0), min(bottom, HEIGHT - 1) + 1):
        for x in range(max(left, 0), min(right, width - 1) + 1):
            image.set_pixel(x, y, colour)


# Sort the shapes by layer and purpose
shapes = {}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    layer, _, purpose = name.partition(".")
    for shape in macro.shapes(index).each():
        shapes.setdefault((layer, purpose), []).append(shape)

image = pya.PixelBuffer(width, HEIGHT)
image.fill(WHITE)

# Draw the obstructions of the lowest routing layer, then note the others
obstructed = sorted(layer for layer, purpose in shapes if purpose == "OBS")
for shape in shapes.get(("Metal1", "OBS"), []):
    for part in pya.Region(shape.polygon).each():
        fill(image, part.bbox(), OBSTRUCTION)
area = pya.Region([shape.polygon for shape in shapes.get(("Metal1", "OBS"), [])]).area() / 1e6
print(f"lef_picture: obstructions on {', '.join(obstructed)}")
print(f"lef_picture: Metal1 obstruction {area:,.0f} um2 of a {box.width() * box.height() / 1e6:,.0f} um2 box")

# Draw the supply pins, then the signal pins enlarged so that they show
for (layer, purpose), items in sorted(shapes.items()):
    if purpose != "PIN" or layer in PIN_COLOURS:
        continue
    for shape in items:
        fill(image, shape.bbox(), SUPPLY)
    print(f"lef_picture: {len(items)} supply pin shapes on {layer}")

# Count the signal pins on each edge
notch = pya.Region([shape.polygon for shape in shapes.get(("Metal1", "OBS"), [])])
for (layer, purpose), items in sorted(shapes.items()):
    if purpose != "PIN" or layer not in PIN_COLOURS:
        continue
    edges = {}
    for shape in items:
        pin_box = shape.bbox()
        if pin_box.left <= box.left:
            edge = "west"
        elif pin_box.bottom <= box.bottom:
            edge = "south"
        elif pin_box.right >= box.right:
            edge = "east"
        elif pin_box.top >= box.top:
            edge = "north"
        elif notch.interacting(pya.Region(pin_box)).is_empty():
            edge = "outside the obstruction"
        else:
            edge = "notch"
        edges[edge] = edges.get(edge, 0) + 1
        fill(image, pin_box, PIN_COLOURS[layer], PIN_SIZE)
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    print(f"lef_picture: {len(items)} signal pins on {layer}: {summary}")

# Outline the bounding box
for x in range(width):
    image.set_pixel(x, 0, OUTLINE)
    image.set_pixel(x, HEIGHT - 1, OUTLINE)
for y in range(HEIGHT):
    image.set_pixel(0, y, OUTLINE)
    image.set_pixel(width - 1, y, OUTLINE)

image.write_png(picture)
print(f"lef_picture: wrote {picture}, {width} x {HEIGHT} pixels")
