#!/usr/bin/env python3
# ============================================================================
# sdc_compare.py : hand-off SDC port slack against the flow's
# ============================================================================
import argparse
import csv
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]
CHECKS = ["setup", "hold"]
HEADER = ["port", "direction", "setup_ps", "setup_endpoint", "hold_ps", "hold_endpoint"]
LIMIT_PS = 1.0
LISTED_MISSES = 10
REFERENCES = {
    "final": ("flow", "the final SPEF"),
    "signoff": ("sign-off", "the final DEF extracted again as the sign-off extracts it"),
}


class TableError(Exception):
    pass


def read_table(path):
    """{port: (direction, {check: slack or None})} from one port slack CSV."""
    if not os.path.isfile(path):
        raise TableError(f"{path}: file not found")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        raise TableError(f"{path}: header is not {','.join(HEADER)}")
    table = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise TableError(f"{path} line {number}: {len(row)} fields, not {len(HEADER)}")
        port, direction = row[0], row[1]
        if not port or direction not in ("input", "output", "bidirect"):
            raise TableError(f"{path} line {number}: bad port or direction: {','.join(row)}")
        if port in table:
            raise TableError(f"{path} line {number}: {port} listed twice")
        slacks = {}
        for check, (value, endpoint) in zip(CHECKS, (row[2:4], row[4:6])):
            if value == "none" and endpoint == "none":
                slacks[check] = None
                continue
            try:
                slacks[check] = float(value)
            except ValueError:
                raise TableError(f"{path} line {number}: {check} slack not a number: {value}")
            if not endpoint or endpoint == "none":
                raise TableError(f"{path} line {number}: {check} slack without an endpoint")
        table[port] = (direction, slacks)
    if not table:
        raise TableError(f"{path}: no port")
    return table


def compare(flow, handoff, name):
    """Worst difference per check, untimed checks, and the misses of one mode and corner."""
    problems = []
    for port in sorted(set(flow) ^ set(handoff)):
        side = name if port in flow else "hand-off"
        problems.append(f"{port}: only in the {side} table")

    worst = {check: None for check in CHECKS}
    untimed = []
    misses = []
    for port in sorted(set(flow) & set(handoff)):
        flow_direction, flow_slack = flow[port]
        handoff_direction, handoff_slack = handoff[port]
        if flow_direction != handoff_direction:
            problems.append(f"{port}: {flow_direction} in the {name} table, {handoff_direction} in the hand-off")
            continue
        for check in CHECKS:
            old, new = flow_slack[check], handoff_slack[check]
            if old is None and new is None:
                untimed.append(f"{port} {check}")
                continue
            if old is None or new is None:
                timed = name if new is None else "hand-off"
                problems.append(f"{port} {check}: timed only in the {timed}")
                continue
            difference = new - old
            if worst[check] is None or difference > worst[check][0]:
                worst[check] = (difference, port)
            if difference > LIMIT_PS:
                misses.append((difference, port, check, new, old))
    return worst, untimed, misses, problems


def main():
    parser = argparse.ArgumentParser(description="Compare the port slack of the hand-off SDC with the flow's.")
    parser.add_argument("--flow", required=True, help="folder of flow_slack_MODE_CORNER.csv")
    parser.add_argument("--handoff", required=True, help="folder of handoff_slack_MODE_CORNER.csv")
    parser.add_argument("--reference", choices=sorted(REFERENCES), default="final",
                        help="parasitics that the flow tables were timed on")
    args = parser.parse_args()
    name, parasitics = REFERENCES[args.reference]

    print(f"sdc_compare: hand-off read-back minus {name}, worst slack per port (ps); limit +{LIMIT_PS:.1f}")
    print(f"sdc_compare: {name} side timed on {parasitics}")
    failed = False
    summary = []
    for mode in MODES:
        for corner in CORNERS:
            label = f"{mode} {corner}"
            try:
                flow = read_table(os.path.join(args.flow, f"flow_slack_{mode}_{corner}.csv"))
                handoff = read_table(os.path.join(args.handoff, f"handoff_slack_{mode}_{corner}.csv"))
            except TableError as error:
                print(f"FAIL {label}: {error}")
                summary.append([mode, corner, "-", "unread", "unread", "FAIL"])
                failed = True
                continue

            worst, untimed, misses, problems = compare(flow, handoff, name)
            for problem in problems:
                print(f"FAIL {label}: {problem}")
            misses.sort(key=lambda miss: (-miss[0], miss[1], miss[2]))
            for difference, port, check, new, old in misses[:LISTED_MISSES]:
                print(f"FAIL {label}: {port} {check} hand-off {new:.2f} {name} {old:.2f} difference {difference:+.2f}")
            if len(misses) > LISTED_MISSES:
                print(f"FAIL {label}: {len(misses) - LISTED_MISSES} more port checks over the limit")

            cells = []
            for check in CHECKS:
                if worst[check] is None:
                    cells.append("no timed port")
                    problems.append(f"no {check} check timed")
                else:
                    cells.append(f"{worst[check][0]:+.2f} at {worst[check][1]}")
            verdict = "FAIL" if misses or problems else "PASS"
            failed = failed or verdict == "FAIL"
            shown = ", ".join(untimed[:LISTED_MISSES]) + (", ..." if len(untimed) > LISTED_MISSES else "")
            print(f"{verdict} {label}: {len(flow)} ports, over the limit {len(misses)}; "
                  f"setup {cells[0]}; hold {cells[1]}; untimed in both {len(untimed)}: {shown or 'none'}")
            summary.append([mode, corner, str(len(flow))] + cells + [verdict])

    print()
    widths = [max(len(row[column]) for row in summary + [["Mode", "Corner", "Ports", "Setup", "Hold", "Result"]])
              for column in range(6)]
    for row in [["Mode", "Corner", "Ports", "Setup", "Hold", "Result"]] + summary:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print(f"sdc_compare: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
