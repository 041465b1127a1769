#!/usr/bin/env python3
# ============================================================================
# view_changes.py : hand-off views of two releases, by checksum
# ============================================================================

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="views of the earlier release")
    parser.add_argument("--new", required=True, help="views of this release")
    parser.add_argument("--same", nargs="*", default=[], help="views that must not change")
    parser.add_argument("--added", nargs="*", default=[], help="views that only this release has")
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
    if failed:
        print(f"FAIL views missing, or changed where they must not: {' '.join(sorted(set(failed)))}")
        sys.exit(1)
    print(f"PASS {', '.join(args.same)} identical to the earlier release")


if __name__ == "__main__":
    main()
