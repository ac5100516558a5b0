#!/usr/bin/env python3
"""Steady walk-rate runs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SLOT_COUNTS = (4, 12, 16)
CONTROLS = ((2, "off"), (3, "on"))
OFFER_PERCENTS = (100, 60, 35)
GOAL = 14.0


def build(build_dir, slots, threads):
    """Build the bench for one slot count with Verilator"""
    out = build_dir / f"slots_{slots}"
    out.mkdir(parents=True, exist_ok=True)
    rtl = sorted(Path("rtl").glob("*.sv"))
    rtl = [Path("rtl/tlb_pkg.sv")] + [path for path in rtl if path.name != "tlb_pkg.sv"]
    models = sorted(Path("tb/models").glob("*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "walk_rate_tb", f"-GWALK_SLOTS={slots}", "-Mdir", str(out), "-j", str(threads),
               "tests/walk_rate_tb.sv"] + [str(path) for path in rtl + models]
    print(f"walk rate: building the bench with {slots} walk slots", flush=True)
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"walk rate: the build for {slots} slots failed, see {out / 'build.log'}")
    return out / "Vwalk_rate_tb"


def run(binary, log_path, plusargs):
    """Run the bench once and read its figures and verdict"""
    result = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True)
    log_path.write_text(result.stdout + result.stderr)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", result.stdout, re.M))
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", result.stdout, re.M)
    errors = re.findall(r"ERROR: (.*)$", result.stdout, re.M)
    names = ("walk_interval_cycles", "walk_interval_scaled", "hit_interval_cycles")
    if not verdicts or any(name not in figures for name in names):
        return None, "no verdict or figures", errors
    return {name: float(figures[name]) for name in names}, verdicts[-1], errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=64000)
    args = parser.parse_args()

    # Build one bench for each slot count
    binaries = {slots: build(args.build, slots, args.threads) for slots in SLOT_COUNTS}

    # Run every configuration and collect a table
    # The goal is held where the specification claims it: a lookup offered on both ports in
    # every cycle, at 4 and 12 slots, and at 16 slots with the walk cache off.
    rows = []
    failed = 0
    for slots in SLOT_COUNTS:
        in_flight = min(8 * slots + 2, 250)
        for control, cache in CONTROLS:
            for percent in OFFER_PERCENTS:
                held = percent == 100 and not (slots == 16 and control == 3)
                name = f"slots{slots}_ctrl{control}_offer{percent}"
                plusargs = [f"+ctrl={control}", f"+load={percent}", f"+cycles={args.cycles}",
                            f"+in_flight={in_flight}"]
                if held:
                    plusargs.append(f"+bound={GOAL}")
                print(f"walk rate: {slots} slots, walk cache {cache}, lookups on {percent}% of cycles", flush=True)
                figures, verdict, errors = run(binaries[slots], args.build / f"{name}.log", plusargs)
                if verdict != "PASS":
                    failed += 1
                    print(f"walk rate: {name} {verdict}: {'; '.join(errors[:3])}", flush=True)
                if figures is None:
                    continue
                hit_scaled = figures["hit_interval_cycles"] * slots / 12
                rows.append((slots, cache, percent / 100, in_flight, figures["walk_interval_cycles"],
                             figures["walk_interval_scaled"], hit_scaled, "yes" if held else "no", verdict))

    # Print the table
    header = ("slots", "walk cache", "offered", "in flight", "walk interval", "scaled", "hits scaled",
              "goal held", "verdict")
    lines = [" | ".join(header)]
    for row in rows:
        lines.append(" | ".join([str(row[0]), row[1], f"{row[2]:.2f}", str(row[3]), f"{row[4]:.2f}", f"{row[5]:.2f}",
                                 f"{row[6]:.2f}", row[7], row[8]]))
    table = "\n".join(lines)
    (args.build / "walk_rate.txt").write_text(table + "\n")
    print(table)
    if failed:
        sys.exit(f"walk rate: {failed} runs failed")
    print("walk rate: PASS")


if __name__ == "__main__":
    main()
