#!/usr/bin/env python3
"""Macro timing views"""

import argparse
import pathlib
import re
import sys

POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power", "default_cell_leakage_power", "default_leakage_power_density")


def group_end(text, start):
    """Return the index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def strip_power(text):
    """Remove the power groups and attributes, keeping every timing arc."""
    removed = 0
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.MULTILINE)
    while True:
        match = pattern.search(text)
        if not match:
            break
        end = group_end(text, match.end() - 1)
        while end < len(text) and text[end] in " \t":
            end += 1
        if end < len(text) and text[end] == "\n":
            end += 1
        text = text[:match.start()] + text[end:]
        removed += 1
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.MULTILINE)
    text, count = attribute.subn("", text)
    return text, removed + count


def main():
    parser = argparse.ArgumentParser(description="Write macro timing views without power groups.")
    parser.add_argument("--out", required=True, help="folder for the views")
    parser.add_argument("libs", nargs="+", help="Liberty files of the macros")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libs:
        source = pathlib.Path(name)
        text, removed = strip_power(source.read_text())

        # Check that nothing of the power model is left
        if re.search(r"\b(%s)\b" % "|".join(POWER_GROUPS + POWER_ATTRIBUTES), text):
            sys.exit(f"macro_views: power data left in {source.name}")
        if text.count("{") != text.count("}"):
            sys.exit(f"macro_views: unbalanced braces in {source.name}")

        # Mark the cell as a macro, which the kit's Liberty leaves out. The
        # router's timer otherwise counts the SRAM clock pins among the
        # registers whose mean arrival the port budgets count from.
        text, marked = re.subn(r"^([ \t]*cell\s*\([^)]*\)\s*\{[ \t]*\n)", r"\1    is_macro_cell : true;\n", text, flags=re.MULTILINE)
        if marked != 1:
            sys.exit(f"macro_views: {marked} cell groups in {source.name}, one expected")

        (out / source.name).write_text(text)
        print(f"macro_views: {source.name}: removed {removed} power groups and attributes, marked the cell as a macro")


if __name__ == "__main__":
    main()
