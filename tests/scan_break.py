import argparse
import re
import sys

DEFAULTS = {"swap": (0, [100, 700]), "cut": (5, [300]), "hold": (14, [500])}


def listed_flops(path):
    flops = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            chain, clock, position, instance = line.rstrip("\n").split("\t")
            flops[(int(chain), int(position))] = instance.replace("\\", "")
    return flops


def statement(text, instance):
    """Start and end offsets of an instance statement, found by its name, escaped or plain."""
    match = re.search(r"^ *\S+ +\\?" + re.escape(instance) + r" *\(", text, flags=re.M)
    if not match:
        sys.exit(f"scan_break: no instance {instance} in the netlist")
    return match.start(), text.index(";", match.start()) + 1


def pin_net(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        sys.exit(f"scan_break: no pin {pin} in {text[span[0]:span[0] + 80]!r}")
    return match


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist with one scan chain broken.")
    parser.add_argument("mode", choices=sorted(DEFAULTS))
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int)
    parser.add_argument("--positions", type=int, nargs="+")
    args = parser.parse_args()
    chain = args.chain if args.chain is not None else DEFAULTS[args.mode][0]
    positions = args.positions or DEFAULTS[args.mode][1]
    flops = listed_flops(args.listing)
    names = []
    for position in positions:
        if (chain, position) not in flops:
            sys.exit(f"scan_break: chain {chain} has no position {position}")
        names.append(flops[(chain, position)])
    text = open(args.netlist).read()

    edits = []
    if args.mode == "swap":
        if len(names) != 2:
            sys.exit("scan_break: swap takes two positions")
        first, second = (pin_net(text, statement(text, name), "SI") for name in names)
        edits = [(first.span(1), second.group(1)), (second.span(1), first.group(1))]
        note = f"SI of {names[0]} ({first.group(1).strip()}) and {names[1]} ({second.group(1).strip()}) swapped"
    elif args.mode == "cut":
        scan_in = pin_net(text, statement(text, names[0]), "SI")
        declaration = re.search(r"^ wire ", text, flags=re.M)
        edits = [(scan_in.span(1), "scan_break_open"), ((declaration.start(), declaration.start()), " wire scan_break_open;\n")]
        note = f"SI of {names[0]} moved from {scan_in.group(1).strip()} to the undriven net scan_break_open"
    else:
        tie = re.search(r"^ *TIELO\w* +\S+ +\(\.L\(([^()]*)\)\);", text, flags=re.M)
        if not tie:
            sys.exit("scan_break: the netlist has no TIELO cell")
        enable = pin_net(text, statement(text, names[0]), "SE")
        edits = [(enable.span(1), tie.group(1))]
        note = f"SE of {names[0]} moved from {enable.group(1).strip()} to the tie-low net {tie.group(1).strip()}"

    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_break: {args.mode} on chain {chain}: {note}; written to {args.output}")


if __name__ == "__main__":
    main()
