#!/usr/bin/env python3
# ============================================================================
# limits_compare.py : a derived release's limits against the locked limits
# ============================================================================

import argparse
import sys
import tomllib


def table_key(entry):
    # Tables of a list are told apart by name and modes, or by figure
    parts = []
    for key in ("name", "figure", "modes"):
        if key in entry:
            value = entry[key]
            parts.append(",".join(value) if isinstance(value, list) else str(value))
    return "|".join(parts)


def flatten(value, path, items):
    if isinstance(value, dict):
        for key, inner in value.items():
            flatten(inner, f"{path}.{key}" if path else key, items)
    elif isinstance(value, list) and value and all(isinstance(entry, dict) for entry in value):
        for entry in value:
            where = f"{path}[{table_key(entry)}]"
            if where in items:
                raise ValueError(f"two tables at {where}")
            items[where] = None
            flatten(entry, where, items)
    else:
        items[path] = value


def read_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def limits_of(config):
    # The one limits file that a sign-off configuration includes
    included = read_toml(config).get("include", [])
    if isinstance(included, str):
        included = [included]
    limits = [path for path in included if path.endswith(".limits.toml")]
    if len(limits) != 1:
        raise ValueError(f"{config} includes {len(limits)} limits files, not one")
    return limits[0]


def read_items(path):
    data = read_toml(path)
    items = {}
    flatten(data, "", items)
    return {key: value for key, value in items.items() if value is not None}


parser = argparse.ArgumentParser()
parser.add_argument("locked")
parser.add_argument("config", help="the derived release's sign-off configuration")
parser.add_argument("--differ", action="append", required=True,
                    help="an item that must differ, such as timing.clock[clk|func].period_ns")
args = parser.parse_args()

try:
    derived_path = limits_of(args.config)
    locked = read_items(args.locked)
    derived = read_items(derived_path)
except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
    print(f"FAIL cannot read the limits: {error}")
    sys.exit(1)

allowed = set(args.differ)
failures = []
for name in sorted(set(locked) | set(derived)):
    old = locked.get(name, "(absent)")
    new = derived.get(name, "(absent)")
    same = old == new
    if name in allowed:
        if same:
            failures.append(f"{name} must differ and is {old!r} in both")
        else:
            print(f"differs as allowed: {name}: {old!r} -> {new!r}")
    elif not same:
        failures.append(f"{name}: {old!r} -> {new!r}")

for name in sorted(allowed - set(locked) - set(derived)):
    failures.append(f"{name} is in neither file")

print(f"limits_compare: {derived_path} of {args.config}: {len(locked)} locked items, "
      f"{len(derived)} derived items, {len(allowed)} allowed to differ, {len(failures)} faults")
for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS {derived_path} equals the locked limits but for the allowed items")
