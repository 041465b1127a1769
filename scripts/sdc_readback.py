#!/usr/bin/env python3
# ============================================================================
# sdc_readback.py : verdict on a standalone SDC read back
# ============================================================================
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import tomllib

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sdc_readback.tcl")
COMPLAINT = re.compile(r"warning|error|not found|unknown|invalid|ignored", re.IGNORECASE)


def limit_period_ps(limits, clock, mode):
    """Period in ps that the first matching [[timing.clock]] entry gives."""
    for entry in limits.get("timing", {}).get("clock", []):
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if not any(fnmatch.fnmatchcase(clock, name) for name in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "period_ns" not in entry:
            return None
        return entry["period_ns"] * 1000.0
    return None


def main():
    parser = argparse.ArgumentParser(description="Read a standalone SDC back on the hand-off views.")
    parser.add_argument("--timer", required=True, help="timer command, without the script")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--mode", required=True, help="mode that the SDC constrains")
    parser.add_argument("--limits", required=True, help="the product's limits file")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--log", required=True)
    parser.add_argument("--port-slack", help="CSV of the worst slack of every port, written if given")
    args = parser.parse_args()

    name = os.path.basename(args.sdc)
    if not os.path.isfile(args.sdc):
        print(f"FAIL {name}: file not found")
        return 1
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {name}: limits not read: {error}")
        return 1

    environment = dict(os.environ, SDC_FILE=args.sdc, VIEW_CORNER=args.corner, VIEW_DIR=args.views)
    if args.port_slack:
        environment["PORT_SLACK"] = args.port_slack
        if os.path.exists(args.port_slack):
            os.remove(args.port_slack)
    with open(args.log, "w") as log:
        status = subprocess.call(shlex.split(args.timer) + [SCRIPT], stdout=log,
                                 stderr=subprocess.STDOUT, env=environment)
    with open(args.log) as log:
        lines = log.read().splitlines()

    # Lines between the markers belong to the SDC.
    inside = False
    began = ended = False
    slack_written = False
    complaints = []
    records = []
    periods = {}
    clock_line = re.compile(r"^sdc_readback: clock (\S+) period (\S+) ps$")
    for line in lines:
        if line.startswith("sdc_readback: begin"):
            inside = began = True
            continue
        if line.startswith("sdc_readback: end"):
            inside = False
            ended = True
            continue
        if line.startswith("sdc_readback: error"):
            complaints.append(line)
            continue
        if inside and COMPLAINT.search(line):
            complaints.append(line)
        match = clock_line.match(line)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        if line.startswith("sdc_readback: clock "):
            complaints.append(f"clock line not parsed: {line}")
            continue
        if line.startswith("sdc_readback: port slack of "):
            slack_written = True
            continue
        if line.startswith("sdc_readback: ") and ("slack" in line or "no timed path" in line):
            records.append(line.split("sdc_readback: ", 1)[1])

    problems = []
    if status != 0:
        problems.append(f"timer exit {status}")
    if not began or not ended:
        problems.append("SDC read did not finish")
    if len(records) != 4:
        problems.append(f"{len(records)} of 4 port path reports")
    if args.port_slack and not (slack_written and os.path.isfile(args.port_slack)):
        problems.append("no port slack table")
    if not periods:
        problems.append("no clock read")
    for clock, period in sorted(periods.items()):
        limit = limit_period_ps(limits, clock, args.mode)
        if limit is None:
            problems.append(f"clock {clock}: no period for mode {args.mode} in {args.limits}")
        elif abs(period - limit) > 0.0005:
            problems.append(f"clock {clock} period {period:g} ps, the limits give {limit:g} ps "
                            f"in mode {args.mode}")
        else:
            records.insert(0, f"clock {clock} period {period:g} ps as in the limits")
    problems += complaints

    if problems:
        print(f"FAIL {name} ({args.corner}): " + "; ".join(problems[:5]))
        return 1
    print(f"PASS {name} ({args.corner}): read with no error or warning; " + "; ".join(records))
    return 0


if __name__ == "__main__":
    sys.exit(main())
