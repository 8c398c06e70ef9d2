"""One-line faults of the RTL against the bench.

Each fault is one line of one RTL file replaced, on a private copy of the RTL under build/. The bench is
built with Verilator as sign-off builds it (--binary --timing), with the SRAM models that the sign-off
configuration names and the clock-gate model of the scan shift check, and runs the cases listed for the
fault. The unchanged RTL must pass those runs and every fault must fail them with a MISS line that
names the case. A run that cannot be built, times out or ends without BENCH PASS or BENCH FAIL fails
the check. Exit status 0 only when every row holds.
"""
import argparse
import concurrent.futures
import json
import os
import shutil
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
from scan_shift import ICG_MODEL, Failure, run_tool, say  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, file, line, text that the line must hold, replacement, plusargs, text that a MISS line must hold
FAULTS = [
    ("none", None, 0, None, None, ["+test=directed", "+case=blind_edge"], None),
    # the lane's slot is no longer read where the same-cycle blind report is matched against a slot
    ("blind_slot_lost", "rtl/migration_ctrl.sv", 157, "reported = report_slot[lane];", ";",
     ["+test=directed", "+case=blind_edge"], "blind edge set"),
    # the same line holding another constant: slot 50 is set 25, way 0, so only the second set shows it
    ("blind_slot_50", "rtl/migration_ctrl.sv", 157, "reported = report_slot[lane];", "reported = 7'd50;",
     ["+test=directed", "+case=blind_edge"], "blind edge set 38"),
]


def prepare(fault, work, design):
    """Copies the RTL and plants the fault; a line that does not hold the expected text fails."""
    name, path, line, old, new = fault[:5]
    rtl = os.path.join(work, name)
    if os.path.exists(rtl):
        shutil.rmtree(rtl)
    files = []
    for source in design["files"]:
        target = os.path.join(rtl, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(os.path.join(PROJECT, source), target)
        files.append(target)
    if path is not None:
        target = os.path.join(rtl, path)
        lines = open(target).read().split("\n")
        if line < 1 or line > len(lines) or lines[line - 1].strip() != old:
            raise Failure(f"{name}: {path} line {line} does not hold '{old}'")
        indent = lines[line - 1][:len(lines[line - 1]) - len(lines[line - 1].lstrip())]
        lines[line - 1] = indent + new
        open(target, "w").write("\n".join(lines))
    return rtl, files


def run_fault(fault, work, design, models, jobs, timeout):
    name, path, line, old, new, plusargs, miss_text = fault
    rtl, files = prepare(fault, work, design)
    build = os.path.join(rtl, "obj")
    bench = [os.path.join(PROJECT, f) for f in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", design["bench"]["top"], "-Mdir", build,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files + models + bench
    run_tool(command, os.path.join(rtl, "verilator.log"), timeout)
    period = design["clocks"][0]["period_ns"]
    log = os.path.join(rtl, "run.log")
    binary = os.path.join(build, "V" + design["bench"]["top"])
    try:
        run_tool([binary] + plusargs + [f"+period_ns={period}"], log, timeout, cwd=PROJECT)
    except Failure as failure:
        if "timed out" in str(failure) or "did not start" in str(failure):
            raise
    text = open(log, errors="replace").read().splitlines()
    passed = "BENCH PASS" in text
    failed = "BENCH FAIL" in text
    misses = [t for t in text if t.startswith("MISS")]
    if passed == failed:
        raise Failure(f"{name}: the run ended with neither BENCH PASS nor BENCH FAIL alone (log {log})")
    if path is None:
        if not passed or misses:
            raise Failure(f"{name}: the unchanged RTL failed {' '.join(plusargs)}: {misses[:1]} (log {log})")
        return f"PASS  {name}: unchanged RTL passes {' '.join(plusargs)}"
    named = [t for t in misses if miss_text in t]
    if passed or not named:
        raise Failure(f"{name}: {path}:{line} '{old}' -> '{new}' not caught by {' '.join(plusargs)} (log {log})")
    return f"PASS  {name}: {path}:{line} '{old}' -> '{new}' caught, {len(misses)} MISS lines, first: {named[0]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=os.path.join(PROJECT, "build/line_faults"))
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs for each build")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each build and each run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    design = json.load(open(os.path.join(PROJECT, "design.json")))
    config = tomllib.load(open(os.path.join(PROJECT, "signoff/pme.toml"), "rb"))
    models = [os.path.join(PROJECT, m) for macro in config.get("macro", []) for m in macro["model"]]
    icg = os.path.join(args.work, "icg_model.v")
    with open(icg, "w") as handle:
        handle.write(ICG_MODEL.format(name="ICGx1_ASAP7_75t_L"))
    models.append(icg)
    for model in models:
        if not os.path.isfile(model):
            say(f"FAIL  missing model {model}")
            return 1
    status = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(FAULTS)) as pool:
        futures = [pool.submit(run_fault, fault, args.work, design, models, args.jobs, args.timeout) for fault in FAULTS]
        for fault, future in zip(FAULTS, futures):
            try:
                say(future.result())
            except Failure as failure:
                say(f"FAIL  {failure}")
                status = 1
    say("line faults: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
