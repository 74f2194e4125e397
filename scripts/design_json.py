#!/usr/bin/env python3
"""Write designs/tl1_LEVEL.json for the sign-off from the RTL and tb/bench.f.

The RTL files of each level come from scripts/rtl_files.sh. The bench's files
are those of tb/bench.f that are not RTL, and its runs are kept from the top's
current file, so that the bench's plusargs are edited in one place there.
With --check nothing is written, and the exit status tells whether the files
are current.
"""

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NOTE = "written by make designs (scripts/design_json.py) from the RTL and tb/bench.f"

LEVELS = {
    "top": {"instance": None, "sync": False,
            "macros": ["tl1_slice", "tl1_seq", "fakeram7_64x256", "fakeram7_64x21", "fakeregfile_32x46"]},
    "slice": {"instance": "dut.u_slice0", "sync": True, "macros": ["fakeram7_64x256", "fakeram7_64x21"]},
    "seq": {"instance": "dut.u_seq", "sync": True, "macros": ["fakeregfile_32x46"]},
}


def rtl_files(top):
    result = subprocess.run([str(ROOT / "scripts/rtl_files.sh"), top], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.split()


def bench_list(path):
    """Files of the bench list that are not RTL, and its include folders."""
    files, folders = [], []
    words = []
    for line in (ROOT / path).read_text().splitlines():
        words += line.split("//")[0].split()
    for word, after in zip(words, words[1:] + [""]):
        if word.startswith("+incdir+"):
            folders += [folder for folder in word[len("+incdir+"):].split("+") if folder]
        elif word.startswith("-I"):
            folders.append(word[2:] or after)
        elif not word.startswith(("+", "-")) and not word.startswith("rtl/") and word not in folders:
            files.append(word)
    return files, folders


def main():
    top_json = ROOT / "designs/tl1_top.json"
    runs = {"seconds": 40, "plusargs": ["+test=workload"]}
    if top_json.exists():
        bench = json.loads(top_json.read_text())["bench"]
        runs = {"seconds": bench["seconds"], "plusargs": bench["plusargs"]}
    every_file = rtl_files("tl1_top")
    arguments = [word for word in sys.argv[1:] if word != "--check"]
    check = "--check" in sys.argv[1:]
    stale = []
    bench_files, bench_folders = bench_list(arguments[0] if arguments else "tb/bench.f")

    for level, setting in LEVELS.items():
        files = rtl_files(f"tl1_{level}")
        bench = {"top": "tl1_tb", "files": [f for f in every_file if f not in files] + bench_files,
                 "inc": bench_folders, "data": [], "seconds": runs["seconds"], "plusargs": runs["plusargs"]}
        if setting["instance"]:
            bench["instance"] = setting["instance"]
        design = {
            "generated": NOTE,
            "top": f"tl1_{level}",
            "files": files,
            "inc": [],
            "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
            "reset": {"port": "rst_n", "active": "low", "sync": setting["sync"]},
            "bench": bench,
            "spec": "doc/specification.rst",
            "model": "model/tl1_ref_pkg.sv",
            "macros": setting["macros"],
            "platform": "asap7",
            "flow": {"config": "flow/flow.mk",
                     "sdc": [f"constraints/tl1_{level}.func.sdc"]},
            "goal": {"figure": "bench_hit_quads_per_kcycle", "claimed": None},
            "lineage": {"kind": "own", "documents": []},
        }
        if level == "top":
            design["more_resets"] = [{"port": "reg_rst_n", "active": "low", "sync": False}]
        path = ROOT / f"designs/tl1_{level}.json"
        text = json.dumps(design, indent=2) + "\n"
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
            if not check:
                path.write_text(text)
                print(f"wrote {path.relative_to(ROOT)}")
    if check and stale:
        print(f"not current, run make designs: {' '.join(stale)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
