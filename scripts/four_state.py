import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ICG_MODEL, Failure, need_file, prepare_models, read_netlist, run_tool, say  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(PROJECT, "build/flow/results/asap7/pme/base")


def compile_bench(args, name, sources, work):
    """Compiles the bench with Icarus; errors are reported with the source line refused."""
    image = os.path.join(work, f"{name}.vvp")
    if os.path.exists(image):
        os.remove(image)
    log = os.path.join(work, f"{name}_iverilog.log")
    defines = [f"-D{define}" for define in args.define]
    command = ["iverilog", "-g2012", "-s", "four_state_tb", "-o", image] + defines + [args.bench] + sources
    # Icarus 13 can exit with 0 after elaboration errors, so its log and its output decide.
    try:
        seconds = run_tool(command, log, args.timeout)
        exit_failure = None
    except Failure as failure:
        seconds, exit_failure = 0.0, failure
    text = open(log).read()
    refused = []
    for location, message in sorted(set(re.findall(r"^(\S+:\d+): error: (.*)$", text, flags=re.M))):
        path, line = location.rsplit(":", 1)
        source = open(path).read().splitlines()[int(line) - 1].strip() if os.path.isfile(path) else "?"
        refused.append(f"{location}: {message}\n    {source}")
    if refused:
        total = re.search(r"^(\d+) error\(s\)", text, flags=re.M)
        raise Failure(f"Icarus refuses {len(refused)} source lines ({total.group(1) if total else 'some'} errors in all):\n  "
                      + "\n  ".join(refused))
    if exit_failure:
        raise exit_failure
    if re.search(r"(^|\s)([Ee]rror:|\d+ error\(s\))", text, flags=re.M) or not os.path.isfile(image):
        tail = "\n  ".join(text.splitlines()[-10:])
        raise Failure(f"Icarus reported an error or wrote no image (log {log}):\n  {tail}")
    notes = sorted(set(re.findall(r"^\S+:\d+: sorry: (.*)$", text, flags=re.M)))
    say(f"{name}: compiled in {seconds:.0f} s" + ("".join(f"\n  note from Icarus: {note}" for note in notes)))
    return image


def simulate(args, name, image, work):
    log = os.path.join(work, f"{name}_run.log")
    seconds = run_tool(["vvp", "-n", image, f"+cycles={args.cycles}"], log, args.timeout, cwd=work)
    lines = [line for line in open(log).read().splitlines() if line.startswith("four_state:")]
    for line in lines:
        say(f"{name}: {line[len('four_state: '):]}")
    passed = any(line.startswith("four_state: pass") for line in lines) and not any("FAIL" in line for line in lines)
    if not lines:
        raise Failure(f"the bench printed no result (log {log})")
    say(f"{name}: {'pass' if passed else 'FAIL'}, simulated in {seconds:.0f} s")
    return passed


def rtl_sources(args, work):
    design = json.load(open(need_file(args.design, "design description")))
    files = [os.path.join(os.path.dirname(args.design), path) for path in design["files"]]
    for path in files:
        need_file(path, "RTL file")
    models = sorted(os.path.join(args.models, name) for name in os.listdir(args.models) if name.endswith(".v"))
    icg = os.path.join(work, "icg.v")
    with open(icg, "w") as handle:
        handle.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_L"))
    say(f"rtl: {len(files)} files of {args.design}, models {', '.join(os.path.basename(path) for path in models)}, "
        f"clock-gate model ICGx1_ASAP7_75t_L")
    return files + models + [icg]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no control output unknown after reset.")
    parser.add_argument("netlist", nargs="?", default=os.path.join(RESULTS, "6_final.v"))
    parser.add_argument("--only", choices=("rtl", "gate"), help="run one of the two")
    parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"))
    parser.add_argument("--bench", default=os.path.join(PROJECT, "tests/four_state_tb.sv"))
    parser.add_argument("--liberty", default=os.path.join(PROJECT, "build/platform/asap7/lib/NLDM"), help="Liberty folder")
    parser.add_argument("--models", default=os.path.join(PROJECT, "models"), help="SRAM macro models")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build/four_state"))
    parser.add_argument("--cycles", type=int, default=300, help="clk_core cycles to run")
    parser.add_argument("--define", action="append", default=[], help="a define for the bench, e.g. FOUR_STATE_UNDRIVEN")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()
    for name in ("netlist", "design", "bench", "liberty", "models", "work"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    start = time.time()
    results = {}
    for name in ("rtl", "gate"):
        if args.only and args.only != name:
            say(f"{name}: not run (--only {args.only})")
            continue
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        try:
            need_file(args.bench, "bench")
            if not os.path.isdir(args.models):
                raise Failure(f"missing macro model folder: {args.models}")
            if name == "rtl":
                sources = rtl_sources(args, work)
            else:
                netlist, used = read_netlist(args.netlist)
                chosen, models, macro_files, model_ports = prepare_models(netlist, used, args.liberty, args.models, work, args.timeout)
                sources = [args.netlist, models] + macro_files
            image = compile_bench(args, name, sources, work)
            results[name] = simulate(args, name, image, work)
        except Failure as failure:
            say(f"{name}: FAIL: {failure}")
            results[name] = False
    failed = [name for name, passed in results.items() if not passed]
    say(f"four state: {'FAIL (' + ', '.join(failed) + ')' if failed else 'pass'} in {time.time() - start:.0f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
