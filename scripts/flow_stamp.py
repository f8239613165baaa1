#!/usr/bin/env python3
"""Keep an ORFS build folder in step with the content of its inputs, not their dates.

A fresh checkout gives every source a new date, so make alone would redo every stage. This
script hashes the inputs of synthesis and of the back end. Where a hash matches the one stored
after the last good run, the stage's results are touched in flow order, so that make sees them
as current. Where it differs, those results and everything after them are removed.
"""
import argparse
import glob
import hashlib
import json
import os
import sys

# Results of each part by the start of their names: the stages' own, the views written from
# the placed or routed database, the chain order and the reports of the hook scripts.
STAGE_PREFIXES = {
    "synth": ("1_",),
    "backend": ("2_", "3_", "4_", "5_", "6_", "moorhen_", "scan_chains", "clock_", "mode_", "views_"),
}


def digest(paths):
    sha = hashlib.sha256()
    for path in sorted(set(paths)):
        if not os.path.isfile(path):
            sys.exit(f"flow_stamp: missing input {path}")
        sha.update(path.encode())
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


def expand(patterns):
    paths = []
    for pattern in patterns:
        found = glob.glob(pattern, recursive=True)
        if not found:
            sys.exit(f"flow_stamp: no file matches {pattern}")
        paths += found
    return paths


def outputs(work, prefixes):
    found = []
    for folder in ("results", "logs", "reports", "objects"):
        for path in glob.glob(os.path.join(work, folder, "**", "*"), recursive=True):
            if os.path.isfile(path) and os.path.basename(path).startswith(prefixes):
                found.append(path)
    return sorted(found, key=lambda path: os.path.basename(path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "record"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", required=True, help="design json with the RTL file list")
    parser.add_argument("--synth", nargs="+", default=[])
    parser.add_argument("--backend", nargs="+", default=[])
    args = parser.parse_args()

    with open(args.design) as handle:
        rtl = json.load(handle)["files"]
    hashes = {
        "synth": digest(rtl + expand(args.synth)),
        "backend": digest(expand(args.backend)),
    }
    stamp = os.path.join(args.work, "inputs.json")

    if args.action == "record":
        os.makedirs(args.work, exist_ok=True)
        with open(stamp, "w") as handle:
            json.dump(hashes, handle, indent=1)
        return

    stored = {}
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            stored = json.load(handle)

    stale = False
    for stage in ("synth", "backend"):
        stale = stale or stored.get(stage) != hashes[stage]
        files = outputs(args.work, STAGE_PREFIXES[stage])
        if stale:
            for path in files:
                os.remove(path)
            print(f"flow_stamp: {stage} inputs changed, {len(files)} results removed")
        else:
            for path in files:
                os.utime(path)
            print(f"flow_stamp: {stage} inputs unchanged, {len(files)} results kept")
    if stale and os.path.isfile(stamp):
        os.remove(stamp)


if __name__ == "__main__":
    main()
