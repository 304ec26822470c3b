#!/usr/bin/env python3
# Design file of a patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Write design.json for a patched copy of the sources.")
    parser.add_argument("copy", help="folder that holds the patched tb/, model/ and tests/cases/")
    parser.add_argument("--rtl", help="folder whose rtl/ the design uses, by default the copy")
    parser.add_argument("--tests", nargs="*", default=[], help="bench runs that the revision adds")
    parser.add_argument("--only", nargs="*", help="keep only these bench runs")
    arguments = parser.parse_args()

    # read the base design
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    copy = arguments.copy.rstrip("/")
    rtl = (arguments.rtl or copy).rstrip("/")

    # point sources, bench and model at the copy
    design["files"] = ["%s/%s" % (rtl, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (copy, path) for path in bench["files"]]
    bench["data"] = ["%s/tests/cases" % copy]
    design["model"] = "%s/%s" % (copy, design["model"])

    # read the vectors from the copy
    runs = bench["plusargs"] + ["+test=%s" % name for name in arguments.tests]
    if arguments.only:
        runs = [run for run in runs if run.split("=", 1)[1] in arguments.only]
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (run, copy) for run in runs]

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.exists(path):
            print("design.py: %s does not exist" % path, file=sys.stderr)
            return 1
    if not runs:
        print("design.py: no bench run is left", file=sys.stderr)
        return 1
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
