#!/usr/bin/env python3
"""Design file of revision B0"""

import argparse
import json
import re
from pathlib import Path


def relocate(path, root):
    """Point a path under rtl/ or tb/ at the patched copy."""
    if path.startswith(("rtl/", "tb/")):
        return f"{root}/{path}"
    return path


def bench_tests(makefile):
    """Read the bench's run names from its make fragment."""
    text = Path(makefile).read_text().replace("\\\n", " ")
    match = re.search(r"^TB_TESTS\s*=\s*(.*)$", text, re.MULTILINE)
    return match.group(1).split() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file of revision A0")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Move the sources and the bench to the patched copies
    design = json.loads(Path(args.design).read_text())
    design["files"] = [relocate(path, args.root) for path in design["files"]]
    design["inc"] = [relocate(path, args.root) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(path, args.root) for path in bench[key]]

    # Take the runs from the patched bench, which may rename the erratum's run
    tests = bench_tests(f"{args.root}/tb/tb.mk")
    if tests:
        bench["plusargs"] = [f"+test={name}" for name in tests]

    # Check that every file named exists
    missing = [path for path in design["files"] + bench["files"] if not Path(path).is_file()]
    if missing:
        raise SystemExit(f"design_b0: missing {', '.join(missing)}")

    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_b0: wrote {args.out} with {len(design['files'])} RTL and {len(bench['files'])} bench files,"
          f" {len(bench['plusargs'])} runs")


if __name__ == "__main__":
    main()
