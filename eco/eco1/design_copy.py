#!/usr/bin/env python3
# ============================================================================
# design_copy.py : design description of the patched ECO copy
# ============================================================================

import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, folder):
    return folder + "/" + path if path.startswith(COPIED) else path


def main():
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    design["model"] = moved(design["model"], folder)

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folder) for path in bench[key]]

    # The bench reads its cases by a path from the project's root.
    bench["defines"] = ["CASE_FOLDER=\"%s/tests/cases/\"" % folder]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
