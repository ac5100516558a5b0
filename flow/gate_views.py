#!/usr/bin/env python3
"""Clock-gate timing views"""

import argparse
import gzip
import pathlib
import re
import sys

GATE_ARC_CONDITION = re.compile(r'^[ \t]*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;[ \t]*\n', re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Write copies of sequential libraries whose clock-gate arcs hold no enable condition.")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libs", nargs="+", help="Liberty files, plain or gzipped")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libs:
        source = pathlib.Path(name)
        opener = gzip.open if source.suffix == ".gz" else open
        with opener(source, "rt") as handle:
            text = handle.read()

        # Drop the enable condition of each clock gate's clock-to-output arc. The
        # timer reads a condition that an enable or test enable held at 1 makes
        # constant as an arc that never switches, and leaves the gated registers
        # untimed, so shift mode lost the registers behind every gate.
        text, removed = GATE_ARC_CONDITION.subn("", text)
        if not removed:
            sys.exit(f"gate_views: no clock-gate arc condition in {source.name}")

        target = out / source.name.removesuffix(".gz")
        target.write_text(text)
        print(f"gate_views: {source.name}: dropped {removed} clock-gate arc conditions")


if __name__ == "__main__":
    main()
