#!/usr/bin/env python3
"""Apply the committed netlist patch of the B0 ECO to the routed A0 netlist, and
write the patched netlist and the copy that the proof against B0's synthesized
netlist reads, as the patch search writes them."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402
from eco_cones import write_verilog  # noqa: E402


def fail(text):
    print(f"eco: FAIL {text}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed A0 database")
    parser.add_argument("--target", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en=0"], help="inputs held in functional mode")
    parser.add_argument("--patch", required=True, help="the committed patch.json")
    parser.add_argument("--out", required=True, help="folder for the patched netlists")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    cells = gates.read_liberty(args.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in args.held)}
    start = gates.Model(gates.read_verilog(args.start, cells), cells, held)
    target = gates.Model(gates.read_verilog(args.target, cells), cells, held)
    patch = json.loads(Path(args.patch).read_text())
    instances = start.netlist.instances

    # New cells, then the pins of A0 cells moved in the order the search moved
    # them, each from the net that it held on the routed netlist, then the A0
    # cells that the patch left without loads
    for name, master, pins in patch["cells"]:
        if name in instances:
            fail(f"new cell {name} already stands in {args.start}")
        if master not in cells:
            fail(f"new cell {name} is a {master}, which no Liberty file given has")
        instances[name] = (master, dict(pins))
    for instance, pin, old, new in patch["moves"]:
        if instance not in instances:
            fail(f"moved pin {instance}/{pin}: no such cell in {args.start}")
        pins = instances[instance][1]
        if pins.get(pin) != old:
            fail(f"moved pin {instance}/{pin} is on {pins.get(pin)}, not on {old} as the patch expects")
        pins[pin] = new
    for name in patch["removed"]:
        if name not in instances:
            fail(f"removed cell {name} does not stand in {args.start}")
        del instances[name]
    start.build()

    write_verilog(start, out / "patched.v")
    renames = {name: target.endpoints[key] for key, name in start.endpoints.items()
               if key[0] == "register" and key in target.endpoints and target.endpoints[key] != name}
    write_verilog(start, out / "compared.v", prefix="routed_", renames=renames)
    print(f"eco: applied {len(patch['cells'])} cells ({len(patch['registers'])} registers), "
          f"{len(patch['moves'])} pins moved, {len(patch['removed'])} cells removed", flush=True)


if __name__ == "__main__":
    main()
