#!/usr/bin/env python3
"""Write the design file of the patched top from design.json: every path into
rtl/ or tb/ points at the patched copy, and the bench takes the extra
plusargs of the list, one entry a line."""

import argparse
import glob
import json
import os
import sys

PATCHED = ("rtl/", "tb/")


def moved(value, source):
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, str) and value.startswith(PATCHED):
        return f"{source}/{value}"
    return value


def paths(value):
    if isinstance(value, dict):
        return [path for item in value.values() for path in paths(item)]
    if isinstance(value, list):
        return [path for item in value for path in paths(item)]
    return [value] if isinstance(value, str) else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the design file of release 1.1")
    parser.add_argument("--src", required=True, help="the patched copy of rtl/ and tb/")
    parser.add_argument("--plusargs", required=True, help="extra plusargs of the bench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = moved(json.load(handle), args.src)
    with open(args.plusargs) as handle:
        extra = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    design["bench"]["plusargs"] += extra

    lost = [path for path in paths(design) if path.startswith(args.src + "/") and not glob.glob(path)]
    if lost:
        sys.exit(f"design.py: {len(lost)} paths match no file in {args.src}, such as {lost[0]}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: {len(paths(design['files']))} RTL files, {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    sys.exit(main())
