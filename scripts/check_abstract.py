import os
import re
import sys
from collections import Counter
from pathlib import Path

ABOVE_M7 = ("M8", "M9", "V7", "V8", "V9", "Pad")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

project = Path(__file__).resolve().parent.parent
lef = Path(os.environ.get("ABSTRACT_LEF", project / "build/handoff/pme.lef"))
netlist = Path(os.environ.get("ABSTRACT_NETLIST", project / "build/handoff/pme.v"))


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


for path in (lef, netlist):
    if not path.is_file():
        fail(f"{path} not found")

# ABSTRACT
# Every statement that the abstract writer uses is known here, and any other line fails the check.
IGNORED = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE"
                     r"|DIRECTION|SHAPE|PORT|END LIBRARY)\b")
macro = size = owner = layer = None
pins = {}
obstructions = set()
above = Counter()
for number, line in enumerate(lef.read_text().splitlines(), 1):
    words = line.replace(";", " ").split()
    if not words or IGNORED.match(line.strip()):
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE":
        size = f"{words[1]} x {words[3]} um"
    elif words[0] == "PIN":
        owner = words[1]
        pins[owner] = {"use": None, "layers": Counter()}
    elif words[0] == "USE" and owner in pins:
        pins[owner]["use"] = words[1]
    elif words[0] == "OBS":
        owner = "OBS"
    elif words[0] == "LAYER" and owner:
        layer = words[1]
        if owner == "OBS":
            obstructions.add(layer)
        if layer in ABOVE_M7:
            above[f"{layer} {'in the obstructions' if owner == 'OBS' else 'on pin ' + owner}"] += 1
    elif words[0] in ("RECT", "POLYGON") and layer:
        if owner in pins:
            pins[owner]["layers"][layer] += 1
    elif words[0] == "END" and len(words) == 1:
        layer = None
    elif words[0] == "END" and words[1] in (owner, macro):
        owner = layer = None
    else:
        fail(f"{lef}:{number}: line does not read: {line.strip()}")
if macro is None or not pins:
    fail(f"{lef} holds no macro with pins")
print(f"check_abstract: read {lef}")
print(f"  macro {macro}, {size}, {len(pins)} pins")
shapes = Counter()
for pin in pins.values():
    shapes.update(pin["layers"])
print(f"  pin shapes by layer: {', '.join(f'{name} {count}' for name, count in sorted(shapes.items()))}")
print(f"  obstructions on {', '.join(sorted(obstructions))}")

# NETLIST PORTS
text = netlist.read_text()
header = re.search(r"\bmodule\s+pme\s*\(([^;]*)\);", text)
if not header:
    fail(f"{netlist} has no module pme")
names = [name.strip() for name in header.group(1).split(",")]
widths = {}
for direction, high, low, declared in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 text, re.M):
    for name in declared.split(","):
        widths[name.strip()] = (int(high), int(low)) if high else None
bits = []
for name in names:
    if name not in widths:
        fail(f"{netlist}: port {name} has no direction")
    if widths[name] is None:
        bits.append(name)
    else:
        high, low = widths[name]
        bits.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
print(f"check_abstract: read {netlist}")
print(f"  module pme: {len(names)} ports, {len(bits)} bits")

# CHECKS
if above:
    fail(f"layers above M7 in the abstract: {', '.join(f'{name} ({count})' for name, count in above.items())}")
unpinned = [bit for bit in bits if bit not in pins]
if unpinned:
    fail(f"netlist port bits without a pin in the abstract: {len(unpinned)} of {len(bits)} ({' '.join(unpinned[:5])})")
for supply, use in SUPPLIES.items():
    if supply not in pins:
        fail(f"no supply pin {supply} in the abstract")
    layers = pins[supply]["layers"]
    print(f"  {supply}: USE {pins[supply]['use']}, {sum(layers.values())} shapes on {', '.join(sorted(layers)) or 'no layer'}")
    if pins[supply]["use"] != use or set(layers) != {"M7"}:
        fail(f"supply pin {supply} is not a {use} pin on M7 alone")
extra = sorted(set(pins) - set(bits) - set(SUPPLIES))
if extra:
    print(f"  note: {len(extra)} pins are not ports of the netlist: {' '.join(extra[:5])}")
print(f"pass: no layer above M7, all {len(bits)} port bits have a pin, VDD and VSS on M7")
