# Netlist copy without some outputs

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--ports", nargs="+", default=[])
parser.add_argument("--tie-low", nargs="+", default=[], help="inputs taken off the port list and held at 0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Take each port out of the module's port list
header_end = text.index(");")
header = text[:header_end]
for port in args.ports + args.tie_low:
    header, count = re.subn(rf",\s*\b{re.escape(port)}\b(?=\s*$)|\b{re.escape(port)}\b\s*,\s*", "", header)
    if count != 1:
        raise SystemExit(f"remove_ports: {port} is not in the port list of {args.netlist}")

# Keep its net as a plain wire, so that what drove the port stays connected
body = text[header_end:]
for port in args.ports:
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", body, flags=re.M)
    if count != 1:
        raise SystemExit(f"remove_ports: {port} is not declared as an output in {args.netlist}")

for port in args.tie_low:
    body, count = re.subn(rf"^(\s*)input\s+{re.escape(port)}\s*;", rf"\1wire {port} = 1'b0;", body, flags=re.M)
    if count != 1:
        raise SystemExit(f"remove_ports: {port} is not declared as a one-bit input in {args.netlist}")

open(args.out, "w").write(header + body)
print(f"remove_ports: wrote {args.out} without {' '.join(args.ports + args.tie_low)}")
