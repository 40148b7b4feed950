#!/usr/bin/env python3
"""Design file lists"""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PACKAGE = "rtl/common/kva_pkg.sv"
BENCH = ["tb/kva_ref_pkg.sv", "tb/kva_tb.sv"]
LEVELS = {
    "kva_slice": ["common", "slice"],
    "kva_merge": ["common", "merge"],
    "kva_engine": ["common", "slice", "merge", "top"],
}


def sources(folders):
    found = sorted(str(path.relative_to(ROOT)) for folder in folders for path in (ROOT / "rtl" / folder).glob("*.sv"))
    return [PACKAGE] + [name for name in found if name != PACKAGE]


def wanted(level):
    own = sources(LEVELS[level])
    rest = [name for name in sources(LEVELS["kva_engine"]) if name not in own]
    return own, rest + BENCH


def main():
    parser = argparse.ArgumentParser(description="Compare or rewrite the file lists in designs/*.json against rtl/.")
    parser.add_argument("--write", action="store_true", help="rewrite the lists instead of comparing them")
    args = parser.parse_args()

    stale = 0
    for level in LEVELS:
        path = ROOT / "designs" / f"{level}.json"
        design = json.loads(path.read_text())
        files, bench = wanted(level)

        # Compare each list
        for key, listed, needed in (("files", design["files"], files), ("bench.files", design["bench"]["files"], bench)):
            if listed == needed:
                print(f"{level} {key}: {len(needed)} files, current")
                continue
            stale += 1
            for name in sorted(set(needed) - set(listed)):
                print(f"{level} {key}: missing {name}")
            for name in sorted(set(listed) - set(needed)):
                print(f"{level} {key}: not in the tree {name}")
            if set(listed) == set(needed):
                print(f"{level} {key}: out of order")

        # Rewrite on request
        if args.write:
            design["files"] = files
            design["bench"]["files"] = bench
            path.write_text(json.dumps(design, indent=2) + "\n")
            print(f"{level}: written")

    if stale and not args.write:
        print(f"{stale} lists are stale; run scripts/ci/design_files.py --write")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
