#!/usr/bin/env python3
"""Write designs/tl1_LEVEL_REV.json for a late change's sign-off.

The revision's sources are the committed tree with its patches applied
(make eco-tree REV=...), so each file of the base's design file that comes
from rtl/, tb/, model/, doc/ or constraints/ is taken from that tree instead.
With --check nothing is written, and the exit status tells whether the files
are current.
"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
REVISIONS = ["eco1", "eco2"]
LEVELS = ["slice", "seq", "top"]
PATCHED = ("rtl/", "tb/", "model/", "doc/", "constraints/")


def in_tree(value, tree):
    if isinstance(value, str):
        return f"{tree}/{value}" if value.startswith(PATCHED) else value
    if isinstance(value, list):
        return [in_tree(item, tree) for item in value]
    if isinstance(value, dict):
        return {key: in_tree(item, tree) for key, item in value.items()}
    return value


def revision_design(level, revision):
    base = json.loads((ROOT / f"designs/tl1_{level}.json").read_text())
    design = in_tree(base, f"build/eco/{revision}/tree")
    design["generated"] = (f"written by scripts/eco_design_json.py from designs/tl1_{level}.json, "
                           f"with the sources of build/eco/{revision}/tree")
    return json.dumps(design, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    stale = []
    for revision in REVISIONS:
        for level in LEVELS:
            path = ROOT / f"designs/tl1_{level}_{revision}.json"
            text = revision_design(level, revision)
            if path.exists() and path.read_text() == text:
                continue
            stale.append(path.relative_to(ROOT))
            if not check:
                path.write_text(text)
    for path in stale:
        print(f"{'stale' if check else 'wrote'} {path}")
    return 1 if check and stale else 0


if __name__ == "__main__":
    sys.exit(main())
