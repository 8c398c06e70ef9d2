import os
import re
import shutil
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9", "Pad")
NAMED = re.compile(r"\b(" + "|".join(REMOVED) + r")\b")

source = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
target = Path(sys.argv[1])


def edit(path, change):
    text = path.read_text()
    path.write_text(change(text))


def without_blocks(text):
    # V9 and Pad go too: they only stack on M9, and a cut layer needs a routing layer on each side.
    kept, block = [], None
    for line in text.splitlines(keepends=True):
        start = re.match(r"\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if block is None and start and not line.rstrip().endswith(";"):
            block = [line]
            continue
        if block is not None:
            block.append(line)
            if re.match(r"\s*END\b", line) and not re.match(r"\s*END\s+(DIST|PROPERTYDEFINITIONS)\b", line):
                body = "".join(block)
                if not NAMED.search(body):
                    kept.append(body)
                block = None
            continue
        kept.append(line)
    return "".join(kept)


def without_lines(text):
    return "".join(line for line in text.splitlines(keepends=True) if not NAMED.search(line))


# COPY
if target.exists():
    shutil.rmtree(target)
target.parent.mkdir(parents=True, exist_ok=True)
shutil.copytree(source, target, symlinks=False)

# TECHNOLOGY LEF
tech = target / "lef" / "asap7_tech_1x_201209.lef"
edit(tech, without_blocks)

# RC, TRACKS AND GRID
edit(target / "setRC.tcl", without_lines)
edit(target / "openRoad" / "make_tracks.tcl", without_lines)
for grid in (target / "openRoad" / "pdn").glob("*.tcl"):
    edit(grid, without_lines)

# The extraction rules number their layers and list none by name. OpenRCX looks up a level only where a wire
# exists, so levels 8 to 10 are never used once the technology stops at M7, and the file is kept as shipped.

# CHECK
found = []
for lef in (target / "lef").glob("*.lef"):
    for number, line in enumerate(lef.read_text().splitlines(), 1):
        if re.match(r"\s*(LAYER|VIA|VIARULE)\b", line) and NAMED.search(line):
            found.append(f"{lef.name}:{number}: {line.strip()}")
for script in [target / "setRC.tcl", target / "openRoad" / "make_tracks.tcl", *(target / "openRoad" / "pdn").glob("*.tcl")]:
    for number, line in enumerate(script.read_text().splitlines(), 1):
        if NAMED.search(line):
            found.append(f"{script.name}:{number}: {line.strip()}")
layers = re.findall(r"^LAYER\s+(\S+)\s*$", tech.read_text(), re.M)
routing = [name for name in layers if re.fullmatch(r"M\d", name)]
if found or routing[-1] != "M7":
    print("platform: layers above M7 remain", *found, sep="\n  ", file=sys.stderr)
    sys.exit(1)
print(f"platform: {target} has routing layers {' '.join(routing)}")
