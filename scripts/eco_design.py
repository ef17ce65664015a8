#!/usr/bin/env python3
"""Point a copied design description at the ECO's patched sources."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the released design description")
    parser.add_argument("source_dir", help="the folder that holds the patched copy, from the project's root")
    parser.add_argument("output", help="the description to write, in the folder of the copy as it is built")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # The sign-off reads every path from the project's root, so the copied sources get the copy's
    # folder in front. The specification, model and flow stay the released ones.
    built = os.path.dirname(args.output)

    def moved(path):
        if not os.path.exists(os.path.join(built, path)):
            sys.exit(f"eco_design: {path} is missing from the patched copy in {built}")
        return os.path.join(args.source_dir, path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
