import pya

PIN = 16
DRAWING = 20
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

layout = pya.Layout()
layout.read(in_gds)
top = layout.top_cell()

# PIN SHAPES
# The block's pins are streamed on the pin purpose alone. They are copied to the drawing purpose of
# the same metal, so that the rule decks count them as metal and wires from the level above reach them.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1
    print(f"{name}: {shapes.size()} pin shapes")
if copied == 0:
    raise SystemExit(f"{in_gds}: no pin shapes found in {top.name}")

layout.write(out_gds)
print(f"{copied} pin shapes copied to the drawing purpose in {out_gds}")
