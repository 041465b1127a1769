#!/usr/bin/env python3
# ============================================================================
# four_state.py : unknown control outputs after reset
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

BENCH_TOP   = "four_state_tb"
BENCH_FILES = ["tb/bench_probe_pkg.sv", "tb/models/fakeram7_64x256.sv",
               "tb/models/fakeregfile_128x64.sv", "tb/four_state_tb.sv"]
PASS_LINE   = "FOUR-STATE PASS"


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[],
                        help="also run on this netlist (repeatable)")
    parser.add_argument("--no-rtl", action="store_true", help="run on the netlists only")
    parser.add_argument("--rtl-dir", default="rtl", help="folder that replaces rtl/ of design.json")
    parser.add_argument("--build", default="build/checks_own/four_state")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each run")
    parser.add_argument("--simulator", default="tools/sim_check.sh")
    return parser.parse_args()


def simulate(options, name, sources):
    """Run the bench on one design and return an error text, or None on a pass."""
    folder = os.path.join(options.build, name)
    os.makedirs(folder, exist_ok=True)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    log_path = os.path.join(folder, "sim.log")
    command = [options.simulator, file_list, BENCH_TOP, str(options.seed)]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        return "timed out after %d s" % options.timeout
    except OSError as error:
        return "simulator did not start: %s" % error
    with open(log_path, "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith("unknown ") or line.startswith("FOUR-STATE"):
            print("  %s: %s" % (name, line))
    if result.returncode != 0:
        return "simulator exit %d, see %s" % (result.returncode, log_path)
    if any("FOUR-STATE FAIL" in line for line in lines):
        return "bench reported a failure, see %s" % log_path
    if PASS_LINE not in lines:
        return "no pass line in %s" % log_path
    return None


def main():
    options = arguments()
    with open("design.json") as handle:
        design = json.load(handle)

    runs = []
    if not options.no_rtl:
        rtl = [options.rtl_dir + path[len("rtl"):] if path.startswith("rtl/") else path
               for path in design["files"]]
        gate_model = "-v " + os.path.join(cell_models.PLATFORM_MODELS, "asap7sc7p5t_SEQ_RVT_TT_220101.v")
        runs.append(("rtl", rtl + [gate_model] + BENCH_FILES, None))

    for netlist in options.netlist:
        name = os.path.splitext(os.path.basename(netlist))[0]
        runs.append(("netlist_" + name, None, netlist))

    passed = failed = 0
    for name, sources, netlist in runs:
        error = None
        if netlist is not None:
            if not os.path.isfile(netlist):
                error = "netlist %s not found" % netlist
            else:
                os.makedirs(os.path.join(options.build, name), exist_ok=True)
                wrappers = os.path.join(options.build, name, "flavours.v")
                missing = cell_models.write_flavour_wrappers(netlist, wrappers, design["macros"])
                if missing:
                    error = "no model for cells %s" % ", ".join(missing[:10])
                sources = [netlist, wrappers] + ["-v " + path for path in cell_models.model_paths()] + BENCH_FILES
        if error is None:
            error = simulate(options, name, sources)
        if error is None:
            passed += 1
            print("PASS %s" % name)
        else:
            failed += 1
            print("FAIL %s: %s" % (name, error))

    if not runs:
        failed += 1
        print("FAIL nothing to run")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
