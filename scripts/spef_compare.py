"""Net-by-net comparison of two SPEF files of one netlist: the estimate from global routes against the
extraction of the routed block (flow/estimate_calibration.tcl writes the first).

For each net it sums the resistors and takes the D_NET total capacitance (coupling included), in kOhm and
fF whatever the files' units, and prints the ratio extracted / estimated by class of estimated capacitance
(median and 90th percentile). Nets named on the command line after --nets are printed one by one. A file
without units, nets or a common net stops the script with an error.
"""
import argparse
import statistics
import sys

UNITS = {"OHM": 1e-3, "KOHM": 1.0, "PF": 1e3, "FF": 1.0}


def fail(message):
    sys.exit(f"spef_compare: {message}")


def load(path):
    names, nets, units = {}, {}, {}
    section, current = None, None
    with open(path) as spef:
        for line in spef:
            if line.startswith(("*R_UNIT", "*C_UNIT")):
                parts = line.split()
                if parts[2].upper() not in UNITS or float(parts[1]) != 1.0:
                    fail(f"{path}: unit {line.strip()} not known")
                units[parts[0]] = UNITS[parts[2].upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*PORTS", "*D_NET", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                name = names.get(parts[1], parts[1].replace("\\", ""))
                current = nets[name] = [0.0, float(parts[2])]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = "other"
            elif line.startswith("*END"):
                current, section = None, None
            elif current is not None and section == "res":
                parts = line.split()
                if len(parts) == 4:
                    current[0] += float(parts[3])
    if set(units) != {"*R_UNIT", "*C_UNIT"}:
        fail(f"{path}: R_UNIT or C_UNIT missing")
    if not nets:
        fail(f"{path}: no D_NET")
    for values in nets.values():
        values[0] *= units["*R_UNIT"]
        values[1] *= units["*C_UNIT"]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--nets", nargs="*", default=[])
    args = parser.parse_args()
    estimate, extracted = load(args.estimate), load(args.extracted)
    common = [name for name in estimate if name in extracted]
    if not common:
        fail("no net in both files")
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
    total_e = sum(estimate[n][1] for n in common)
    total_x = sum(extracted[n][1] for n in common)
    print(f"total capacitance: estimated {total_e:.1f} fF, extracted {total_x:.1f} fF, ratio {total_x / total_e:.3f}")
    print("estimated C (fF)   nets   R ratio median p90   C ratio median p90")
    for low, high in ((0, 1), (1, 3), (3, 10), (10, 30), (30, float("inf"))):
        chosen = [n for n in common if low <= estimate[n][1] < high and estimate[n][0] > 0 and estimate[n][1] > 0]
        if not chosen:
            print(f"{low:>5g} to {high:<6g}        0")
            continue
        r = sorted(extracted[n][0] / estimate[n][0] for n in chosen)
        c = sorted(extracted[n][1] / estimate[n][1] for n in chosen)
        print(f"{low:>5g} to {high:<6g} {len(chosen):>7}   {statistics.median(r):>13.2f} {r[9 * len(r) // 10]:>4.2f}"
              f"   {statistics.median(c):>13.2f} {c[9 * len(c) // 10]:>4.2f}")
    for name in args.nets:
        name = name.replace("\\", "")
        if name not in estimate or name not in extracted:
            fail(f"net {name} not in both files")
        (re_, ce), (rx, cx) = estimate[name], extracted[name]
        print(f"{name}: R {re_:.3f} -> {rx:.3f} kOhm ({rx / re_:.2f}), C {ce:.2f} -> {cx:.2f} fF ({cx / ce:.2f})")


if __name__ == "__main__":
    main()
