import csv
import io
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

# INPUTS
# openroad -python -exit -no_init scripts/pin_map.py, with PIN_MAP_ODB the database, PIN_MAP_OUT the table and
# PIN_MAP_RUN the run that made the database.
project = Path(__file__).resolve().parent.parent
database = Path(os.environ.get("PIN_MAP_ODB", project / "build/flow/results/asap7/pme/base/6_final.odb"))
out_file = Path(os.environ.get("PIN_MAP_OUT", project / "doc/pin_map.rst"))
run = os.environ.get("PIN_MAP_RUN", "")

EDGES = ("west", "east", "south", "north")
PASS_THROUGH = (("pt_h2m_in", "west", "pt_h2m_out", "east"), ("pt_m2h_in", "east", "pt_m2h_out", "west"))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def um(value):
    return value / dbu


def text(value):
    return f"{value:.3f}"


# DATABASE
if not database.is_file():
    fail(f"{database} not found")
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database} holds no block")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tech = db.getTech()
print(f"pin_map: read {database}, die {text(um(die.dx()))} x {text(um(die.dy()))} um")

# TRACKS
# A pin is on track when its centre across the layer's direction is one of the layer's track coordinates.
tracks = {}


def on_track(layer, centre):
    name = layer.getName()
    if name not in tracks:
        grid = block.findTrackGrid(layer)
        if grid is None:
            fail(f"no track grid on {name}")
        coordinates = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
        if not coordinates:
            fail(f"the track grid of {name} has no tracks across its direction")
        tracks[name] = set(coordinates)
    return centre in tracks[name]


# SIGNAL PINS
# Each signal port has one pin of one box on a die edge. Its place is the box centre along that edge: y for the
# west and east edges, x for the south and north edges, from the die's lower left corner.
pins = {}
supplies = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        supplies[name] = bterm
        continue
    bpins = bterm.getBPins()
    if len(bpins) != 1 or len(bpins[0].getBoxes()) != 1:
        fail(f"{name} has {len(bpins)} pins, not one pin of one box")
    box = bpins[0].getBoxes()[0]
    layer = box.getTechLayer()
    touches = [edge for edge, hit in zip(EDGES, (box.xMin() == die.xMin(), box.xMax() == die.xMax(),
                                                 box.yMin() == die.yMin(), box.yMax() == die.yMax())) if hit]
    if len(touches) != 1:
        fail(f"{name} touches {len(touches)} die edges")
    edge = touches[0]
    across = (box.yMin() + box.yMax()) // 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) // 2
    if not on_track(layer, across):
        fail(f"{name} on {layer.getName()} is off its layer's tracks at {text(um(across))} um")
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", name)
    direction = {"INPUT": "in", "OUTPUT": "out"}.get(bterm.getIoType(), bterm.getIoType().lower())
    pins[name] = {"bus": match.group(1), "bit": int(match.group(2) or 0), "edge": edge, "layer": layer.getName(),
                  "at": um(across), "direction": direction}
if not pins:
    fail(f"{database} has no signal ports")

# BUSES
buses = defaultdict(list)
for name, pin in pins.items():
    buses[(pin["edge"], pin["bus"])].append(pin)
rows = []
for (edge, bus), members in buses.items():
    members.sort(key=lambda pin: pin["bit"])
    places = [pin["at"] for pin in members]
    if any(later <= earlier for earlier, later in zip(places, places[1:])):
        fail(f"the bits of {bus} on the {edge} edge do not rise along the edge")
    directions = {pin["direction"] for pin in members}
    if len(directions) != 1:
        fail(f"{bus} has pins of directions {sorted(directions)}")
    layers = defaultdict(int)
    for pin in members:
        layers[pin["layer"]] += 1
    wide = len(members) > 1
    gaps = [later - earlier for earlier, later in zip(places, places[1:])]
    rows.append({
        "edge": edge,
        "bus": bus,
        "direction": directions.pop(),
        "bits": f"{members[-1]['bit']}:{members[0]['bit']}" if wide else "1",
        "layers": ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
        "first": text(places[0]),
        "last": text(places[-1]) if wide else "",
        "pitch": text((places[-1] - places[0]) / (len(places) - 1)) if wide else "",
        "least": text(min(gaps)) if wide else "",
    })
rows.sort(key=lambda row: (EDGES.index(row["edge"]), float(row["first"])))

# PASS-THROUGH SLOTS
# Bit i of each direction enters and leaves at the same height and on the same layer, so that a neighbour's
# pins line up with both edges alike.
for source, source_edge, sink, sink_edge in PASS_THROUGH:
    entering = {pin["bit"]: pin for pin in buses.get((source_edge, source), [])}
    leaving = {pin["bit"]: pin for pin in buses.get((sink_edge, sink), [])}
    if not entering or set(entering) != set(leaving):
        fail(f"{source} on the {source_edge} edge and {sink} on the {sink_edge} edge have different bits")
    for bit, pin in entering.items():
        if (pin["at"], pin["layer"]) != (leaving[bit]["at"], leaving[bit]["layer"]):
            fail(f"{source}[{bit}] and {sink}[{bit}] are not in the same slot")
    print(f"pin_map: {source} ({source_edge}) and {sink} ({sink_edge}) share all {len(entering)} slots")

# PINS BY EDGE AND LAYER
counts = defaultdict(int)
for pin in pins.values():
    counts[(pin["edge"], pin["layer"])] += 1
pin_layers = sorted({layer for _, layer in counts})

# SUPPLY STRAPS
straps = []
for name in ("VDD", "VSS"):
    bterm = supplies.get(name)
    if bterm is None:
        fail(f"no supply port {name}")
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes or any(box.getTechLayer().getName() != "M7" for box in boxes):
        fail(f"{name} has pins off M7 or none")
    centres = sorted(um(box.xMin() + box.xMax()) / 2 for box in boxes)
    widths = {box.xMax() - box.xMin() for box in boxes}
    spans = {(box.yMin(), box.yMax()) for box in boxes}
    if len(widths) != 1 or len(spans) != 1:
        fail(f"the M7 straps of {name} differ in width or length")
    pitches = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
    if len(pitches) != 1:
        fail(f"the M7 straps of {name} have pitches {sorted(pitches)}")
    low, high = spans.pop()
    straps.append([name, "M7", str(len(centres)), text(um(widths.pop())), text(centres[0]), text(centres[-1]),
                   text(pitches.pop()), text(um(low)), text(um(high))])

# TABLES
label = str(database)
if "build/" in label:
    label = "build/" + label.rsplit("build/", 1)[1]
source_line = f".. Generated by scripts/pin_map.py from {label}" + (f" of the {run}." if run else ".")


def table(title, header, body, widths):
    buffer = io.StringIO()
    csv.writer(buffer, lineterminator="\n").writerows(body)
    lines = [f".. csv-table:: {title}", f"   :header: {', '.join(header)}",
             f"   :widths: {' '.join(map(str, widths))}", ""]
    lines += [f"   {line}" for line in buffer.getvalue().splitlines()]
    return "\n".join(lines) + "\n"


signal_body = [[row["edge"], f"``{row['bus']}``", row["direction"], row["bits"], row["layers"], row["first"],
                row["last"], row["pitch"], row["least"]] for row in rows]
edge_body = [[edge] + [str(counts.get((edge, layer), 0)) for layer in pin_layers]
             + [str(sum(counts.get((edge, layer), 0) for layer in pin_layers))] for edge in EDGES]
edge_body.append(["all"] + [str(sum(counts.get((edge, layer), 0) for edge in EDGES)) for layer in pin_layers]
                 + [str(len(pins))])

parts = [
    source_line,
    "",
    table("Signal pins by edge and layer", ["Edge"] + pin_layers + ["All"], edge_body,
          [2] + [1] * (len(pin_layers) + 1)),
    table("Signal pins by bus (um along the edge)",
          ["Edge", "Port", "Dir", "Bits", "Pins by layer", "Lowest bit", "Highest bit", "Mean pitch", "Least pitch"],
          signal_body, [6, 14, 4, 5, 12, 7, 7, 6, 6]),
    table("Supply straps (um)",
          ["Net", "Layer", "Straps", "Width", "First x", "Last x", "Pitch", "From y", "To y"],
          straps, [4, 4, 4, 4, 5, 5, 4, 5, 5]),
]
out_file.parent.mkdir(parents=True, exist_ok=True)
out_file.write_text("\n".join(parts))
print(f"pin_map: {len(pins)} signal pins in {len(rows)} buses, written to {out_file}")
