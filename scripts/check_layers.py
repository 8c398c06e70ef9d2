import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LAYERS = ("M8", "M9", "V7", "V8")

project = Path(__file__).resolve().parent.parent
gds = Path(os.environ.get("LAYERS_GDS", project / "build/flow/results/asap7/pme/base/6_final.gds"))
layer_file = Path(os.environ.get("LAYERS_LYP", project / "build/platform/asap7/KLayout/asap7.lyp"))
technology = layer_file.with_suffix(".lyt")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# LAYER NUMBERS
# Every purpose of a layer (drawing, pin, label, net, blockage) is taken from the layer properties, and the drawing
# numbers must agree with the LEF/DEF layer map of the technology file, which the GDS stream-out uses.
if not layer_file.is_file():
    fail(f"{layer_file} not found")
if not technology.is_file():
    fail(f"{technology} not found")
try:
    properties = ElementTree.parse(layer_file).getroot()
except ElementTree.ParseError as error:
    fail(f"{layer_file} does not parse: {error}")

numbers = {name: [] for name in LAYERS}
known = set()
for entry in properties.iter("properties"):
    words = (entry.findtext("name") or "").replace("/", " ").split()
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    if source:
        known.add((int(source.group(1)), int(source.group(2))))
    if len(words) >= 4 and words[2] in numbers:
        if not source or (words[0], words[1]) != source.group(1, 2):
            fail(f"{layer_file}: entry '{entry.findtext('name')}' has the source '{entry.findtext('source')}'")
        numbers[words[2]].append((int(source.group(1)), int(source.group(2)), words[3].lower()))
print(f"check_layers: read {layer_file}")

mapped = {}
for name, layer, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read_text()):
    mapped[name] = (int(layer), int(datatype))
for name in LAYERS:
    drawing = [(layer, datatype) for layer, datatype, purpose in numbers[name] if purpose == "drawing"]
    if not drawing:
        fail(f"{name} has no drawing layer in {layer_file}")
    if name not in mapped:
        fail(f"{name} is not in the layer map of {technology}")
    if mapped[name] != drawing[0]:
        layer, datatype = mapped[name]
        fail(f"{name} is {drawing[0][0]}/{drawing[0][1]} in {layer_file} but {layer}/{datatype} in {technology}")
    listed = ", ".join(f"{layer}/{datatype} {purpose}" for layer, datatype, purpose in numbers[name])
    print(f"  {name}: {listed}")

# SHAPES
# Shapes are counted through the hierarchy, once for every placement of their cell. Texts count, because a label on
# one of these layers marks a pin there.
if not gds.is_file():
    fail(f"{gds} not found")
layout = db.Layout()
try:
    layout.read(str(gds))
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")
tops = list(layout.each_top_cell())
if not tops:
    fail(f"{gds} has no top cell")
if all(layout.cell(top).bbox().empty() for top in tops):
    fail(f"{gds} holds no shapes")
print(f"check_layers: read {gds}")
names = ", ".join(layout.cell(top).name for top in tops[:3]) + (", ..." if len(tops) > 3 else "")
print(f"  {len(tops)} top cells ({names}), {layout.cells()} cells in all, {layout.layers()} layers")
unknown = sorted((info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())
                 if (info.layer, info.datatype) not in known)
if unknown:
    print(f"  layers not in {layer_file.name}: {', '.join(f'{layer}/{datatype}' for layer, datatype in unknown)}")

found = 0
for name in LAYERS:
    for layer, datatype, purpose in numbers[name]:
        index = layout.find_layer(layer, datatype)
        shapes = texts = 0
        if index is not None:
            for top in tops:
                walk = db.RecursiveShapeIterator(layout, layout.cell(top), index)
                while not walk.at_end():
                    if walk.shape().is_text():
                        texts += 1
                    else:
                        shapes += 1
                    walk.next()
        found += shapes + texts
        print(f"  {name} {purpose:9} {layer:3}/{datatype:<3} {shapes:6} shapes {texts:6} texts")

if found:
    fail(f"{found} shapes and texts on {', '.join(LAYERS)}")
print(f"pass: no shape on {', '.join(LAYERS)}")
