#!/usr/bin/env python3
"""Points a patched copy's design file at the copy's own sources, since sign-off reads every path from the
project's root. The bench finds the copy's case files through +cases."""

import json
import pathlib
import sys

copy = pathlib.Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    if not (copy / name).exists():
        raise SystemExit(f"eco_source: {name} is not in {copy}")
    return f"{copy}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["plusargs"] = [f"{args} +cases={copy}/tests/cases/" for args in bench["plusargs"]]
path.write_text(json.dumps(design, indent=2) + "\n")
