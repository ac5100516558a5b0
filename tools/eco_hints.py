# Synthesis hints for the equivalence of the ECO's netlist

import argparse
import os
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("stages", help="the synthesis stages of the changed RTL")
parser.add_argument("--netlist", required=True, help="the ECO's final netlist")
parser.add_argument("--out", required=True, help="folder for the adapted stages")
args = parser.parse_args()

# Name each register of the netlist by its name without the suffix of its kind of flop
registers = {}
for match in re.finditer(r"^\s*(?:SDFH|DFF)\w*\s+\\?(\S+)", Path(args.netlist).read_text(), re.M):
    name = match.group(1)
    if "$_" in name:
        registers[name.split("$_")[0]] = name

# Link the stages, and rewrite the register map of the ladder where the ECO's netlist
# kept a register of the routed A0 database whose kind synthesis of B0 named otherwise
out = Path(args.out)
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
for path in Path(args.stages).iterdir():
    if path.name != "ladder.txt":
        os.link(path, out / path.name)
renamed = 0
lines = []
for line in (Path(args.stages) / "ladder.txt").read_text().splitlines():
    fields = line.split("\t")
    if len(fields) >= 3 and "$_" in fields[2]:
        base, kind = fields[2].split("$_", 1)
        kept = registers.get(base.replace("/", "."))
        if kept is not None and kept.split("$_", 1)[1] != kind:
            fields[2] = base + "$_" + kept.split("$_", 1)[1]
            renamed += 1
    lines.append("\t".join(fields))
(out / "ladder.txt").write_text("\n".join(lines) + "\n")
print(f"eco_hints: {renamed} registers of the ladder take the names of the ECO's netlist, in {out}")
