#!/usr/bin/env python3
# ============================================================================
# view_changes.py : hand-off views of two releases compared
# ============================================================================

import argparse
import csv
import hashlib
import os
import sys

ORDER_FIELDS = ("pin", "direction", "edge", "order")
SHOWN_DIFFERENCES = 10


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

def read_pin_table(path):
    """Direction, edge and order of each pin, from a pins table."""
    with open(path, newline="") as handle:
        lines = [line.rstrip("\r\n") for line in handle if line.strip() and not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path}: no header")
    header = lines[0].split(",")
    missing = [field for field in ORDER_FIELDS if field not in header]
    if missing:
        raise ValueError(f"{path}: no column {', '.join(missing)}")
    pins = {}
    for line, values in zip(lines[1:], csv.reader(lines[1:])):
        row = dict(zip(header, values))
        if len(values) != len(header) or not row["order"].isdigit() \
                or not all(row[field] for field in ORDER_FIELDS):
            raise ValueError(f"{path}: unparsed row: {line}")
        if row["pin"] in pins:
            raise ValueError(f"{path}: pin {row['pin']} listed twice")
        pins[row["pin"]] = (row["direction"], row["edge"], int(row["order"]))
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def compare_order(old_path, new_path):
    """Problems of the pin order, one line each, and the count compared."""
    old = read_pin_table(old_path)
    new = read_pin_table(new_path)
    problems = []
    for name in list(old) + [name for name in new if name not in old]:
        if name not in new:
            problems.append(f"{name}: missing in this release")
        elif name not in old:
            problems.append(f"{name}: not in the earlier release")
        elif old[name] != new[name]:
            before = " ".join(str(value) for value in old[name])
            after = " ".join(str(value) for value in new[name])
            problems.append(f"{name}: {before} -> {after}")
    return problems, len(set(old) & set(new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views of the earlier release")
    parser.add_argument("--new", required=True, help="views of this release")
    parser.add_argument("--same", nargs="*", default=[], help="views that must not change")
    parser.add_argument("--added", nargs="*", default=[], help="views that only this release has")
    parser.add_argument("--same-order", action="append", default=[], metavar="TABLE",
                        help="pins table whose direction, edge and order must not change")
    args = parser.parse_args()

    old_files = sorted(os.listdir(args.old))
    new_files = sorted(os.listdir(args.new))
    if not new_files:
        sys.exit(f"FAIL no views in {args.new}")

    failed = []
    width = max(len(name) for name in set(old_files) | set(new_files))
    print(f"{'View':{width}}  {'Earlier release':16}  {'This release':16}  Result")
    for name in sorted(set(old_files) | set(new_files)):
        old = os.path.join(args.old, name)
        new = os.path.join(args.new, name)
        old_sum = digest(old)[:16] if os.path.exists(old) else "-"
        new_sum = digest(new)[:16] if os.path.exists(new) else "-"
        if name in args.added:
            result = "added" if old_sum == "-" and new_sum != "-" else "not added"
            if result != "added":
                failed.append(name)
        elif old_sum == "-" or new_sum == "-":
            result = "missing"
            failed.append(name)
        elif old_sum == new_sum:
            result = "identical"
        else:
            result = "changed"
            if name in args.same:
                failed.append(name)
        print(f"{name:{width}}  {old_sum:16}  {new_sum:16}  {result}")

    for name in args.same:
        if name not in new_files:
            failed.append(name)

    # Pin order: positions may move, direction, edge and order may not
    order_failed = False
    for table in args.same_order:
        try:
            problems, compared = compare_order(os.path.join(args.old, table), os.path.join(args.new, table))
        except (OSError, ValueError) as error:
            print(f"FAIL pin order of {table}: {error}")
            order_failed = True
            continue
        if problems:
            print(f"FAIL pin order of {table}: {compared} pins compared, {len(problems)} differ "
                  f"(direction edge order)")
            for line in problems[:SHOWN_DIFFERENCES]:
                print(f"  {line}")
            order_failed = True
        else:
            print(f"PASS pin order of {table}: {compared} pins compared, same direction, edge and order")

    if failed:
        print(f"FAIL views missing, or changed where they must not: {' '.join(sorted(set(failed)))}")
    if failed or order_failed:
        sys.exit(1)
    if args.same:
        print(f"PASS {', '.join(args.same)} identical to the earlier release")


if __name__ == "__main__":
    main()
