#!/usr/bin/env python3
"""Copy a revision's hand-off views into one folder and write its manifest.

Usage: handoff.py OUT REVISION HANDED:SOURCE ...

manifest.tsv gives each file's sha256, its size, the build file it was copied
from and the run that made that file: the make target and the stamp of its
inputs where the layout flow keeps one, else the checkout. A file older than
its stage's stamp was built from other inputs than the checkout's, and says
so. A revision's files keep no stamp, and give their make target and the
time they were written. The last column names the sign-off runs that judged the same file, from
build/signoff/*/report.json and the reports in HANDOFF_REPORTS. A missing
source stops the hand-off with nothing copied.
"""

import datetime
import glob
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys

# Stage of the layout flow that writes each kind of file, by its name in the
# level's folder
STAGES = {"final.gds": "final", "final.v": "final", "final.def": "final",
          "4_route.spef": "4_route", "final.spef": "final", "5_eco.spef": "5_eco"}
TARGETS = {"final": "final", "4_route": "route", "views": "views"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def checkout():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "no git checkout"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with local changes" if dirty else "")


def made_by(source, commit):
    """The make target and input stamp of a built file, or the checkout."""
    path = pathlib.Path(source)
    parts = path.parts
    # A revision's tree and its late-change scripts keep no input stamps.
    if len(parts) > 3 and parts[0] == "build" and parts[1] == "eco":
        revision = parts[2]
        built = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        when = built.strftime("%Y-%m-%d %H:%M UTC")
        if parts[3] == "tree":
            return f"make eco-tree REV={revision}, written {when}"
        level = parts[3]
        target = f"make {revision}-{level}"
        if path.parent.name == "views" and level == "top":
            target = f"make handoff REV={revision} (views of the top)"
        return f"{target}, no input stamp, written {when}"
    if path.parent.name == "views":
        folder, stage = path.parent.parent, "views"
    else:
        folder, stage = path.parent, STAGES.get(path.name)
    if stage is None or not str(path).startswith("build/"):
        return f"checkout {commit}"
    stamp = folder / f"{stage}.hash"
    level = folder.name
    if folder.parent.name == "build" or folder.parent == pathlib.Path("build"):
        target = f"make {TARGETS[stage]}-{level}"
    else:
        target = f"late change of {level} in {folder}"
    if not stamp.exists():
        return f"{target}, no stamp"
    made = f"{target}, stamp {stamp.read_text().split()[0][:16]}"
    if path.stat().st_mtime < stamp.stat().st_mtime:
        made += ", built before the stamp's inputs"
    return made


def judged():
    """Sign-off runs by the hash of each file that they read."""
    runs = {}
    reports = glob.glob("build/signoff/*/report.json") + os.environ.get("HANDOFF_REPORTS", "").split()
    for path in reports:
        report = json.loads(pathlib.Path(path).read_text())
        for digest in report.get("inputs", {}).values():
            runs.setdefault(digest, []).append(f"{report['name']} {report['verdict']} ({path})")
    return runs


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    out = pathlib.Path(sys.argv[1])
    revision = sys.argv[2]
    pairs = [argument.split(":", 1) for argument in sys.argv[3:]]
    missing = [source for _, source in pairs if not pathlib.Path(source).is_file()]
    if missing:
        for source in missing:
            print(f"missing {source}")
        print(f"hand-off of {revision} not written: {len(missing)} of {len(pairs)} files missing")
        return 1

    commit = checkout()
    runs = judged()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    rows = []
    for handed, source in pairs:
        shutil.copyfile(source, out / handed)
        digest = sha256(out / handed)
        rows.append((handed, digest, str((out / handed).stat().st_size), source, made_by(source, commit),
                     "; ".join(runs.get(digest, [])) or "none"))

    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with open(out / "manifest.tsv", "w") as manifest:
        manifest.write(f"# hand-off of revision {revision}, copied {when} from checkout {commit}\n")
        manifest.write("file\tsha256\tbytes\tsource\tmade by\tjudged by sign-off\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"{len(rows)} files of {revision} in {out}, listed in {out / 'manifest.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
