import re
import sys
from pathlib import Path

# The first pin's first rectangle is drawn again on M8, in the pin's own port.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
pin = re.search(r"^  PIN (\S+)\n(?:.*\n)*?    PORT\n(?:.*\n)*?\s*(RECT [^;]*;)", text, re.M)
if not pin:
    sys.exit(f"abstract_m8: no pin with a rectangle in {source}")
port = text.index("    PORT\n", pin.start()) + len("    PORT\n")
target.write_text(text[:port] + f"      LAYER M8 ;\n        {pin.group(2)}\n" + text[port:])
print(f"abstract_m8: wrote {target} with an M8 rectangle on pin {pin.group(1)}")
