#!/usr/bin/env python3
# The sign-off command and the bench read paths from the project's root, so the patched copy's
# design.json and the case folder that its bench opens are given the copy's folder as prefix.

import json
import sys


def main():
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/") + "/"
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
    design["model"] = prefix + design["model"]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    for bench in design["bench"]["files"]:
        with open(bench) as handle:
            text = handle.read()
        if '"tests/cases/"' in text:
            with open(bench, "w") as handle:
                handle.write(text.replace('"tests/cases/"', '"%stests/cases/"' % prefix))
            print("%s: cases read from %stests/cases/" % (bench, prefix))


if __name__ == "__main__":
    main()
