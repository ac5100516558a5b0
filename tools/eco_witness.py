# Input values behind the difference that the equivalence tool found

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("waves", help="the equivalence tool's waves of a difference")
parser.add_argument("--witness", required=True, help="file of earlier witnesses, extended in place")
args = parser.parse_args()

path = Path(args.witness)
witnesses = json.loads(path.read_text()) if path.exists() else []

# Read the names of the golden design's nets and their values in the first frame
names = {}
values = {}
point = ""
scope = None
with open(args.waves) as waves:
    for line in waves:
        if line.startswith("$comment") and "difference at" in line:
            point = line.split("difference at", 1)[1].replace("$end", "").strip()
        elif line.startswith("$scope"):
            scope = line.split()[2]
        elif line.startswith("$var") and scope == "golden":
            fields = line.split()
            names[fields[3]] = fields[4]
        elif line.startswith("#") and line.strip() != "#0":
            break
        else:
            match = re.fullmatch(r"([01])(\S+)\n?", line)
            if match and match.group(2) in names:
                values[names[match.group(2)]] = int(match.group(1))

witnesses.append({"point": point, "nets": values})
path.write_text(json.dumps(witnesses) + "\n")
print(f"eco_witness: difference at {point}, {len(values)} net values, {len(witnesses)} witnesses in {path}")
