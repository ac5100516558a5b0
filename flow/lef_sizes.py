"""Cell sizes from LEF"""

import re

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.MULTILINE | re.DOTALL)
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.MULTILINE)


def read_sizes(paths):
    """Return {master: (width, height, class)} for every macro of the files."""
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in MACRO.finditer(text):
            body = match.group(2)
            size = SIZE.search(body)
            kind = CLASS.search(body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def netlist_cells(path):
    """Return {master: count} for the instances of a flat gate netlist."""
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.MULTILINE)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    counts = {}
    with open(path) as handle:
        text = handle.read()
    for match in instance.finditer(text):
        master = match.group(1)
        if master in keywords:
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts
