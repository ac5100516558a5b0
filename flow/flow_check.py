# Flow check

import argparse
import pathlib
import re
import sys


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-dir", default="build/flow")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--top", default="tlb_stage")
    return parser.parse_args()


ARGS = parse_arguments()
FLOW = pathlib.Path(ARGS.flow_dir)
FAILURES = []
WAIVED = []


class Unparsed(Exception):
    pass


# Read the pending rows: the project's own keys have no colon
def read_pending(path):
    rows = {}
    file = pathlib.Path(path)
    if not file.exists():
        print(f"pending: {path} does not exist, so no row is listed")
        return rows
    for number, line in enumerate(file.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            raise SystemExit(f"pending: {path}:{number} has no reason: {line!r}")
        rows[parts[0]] = parts[1].strip()
    own = sorted(key for key in rows if ":" not in key)
    print(f"pending: {len(rows)} rows in {path}, {len(own)} of the project's own: {' '.join(own) or 'none'}")
    return rows


PENDING = read_pending(ARGS.pending)


def judge(key, passed, text):
    if passed:
        print(f"pass {key}: {text}")
    elif key in PENDING:
        print(f"pending {key}: {text} (listed: {PENDING[key]})")
        WAIVED.append(key)
    else:
        print(f"FAIL {key}: {text}")
        FAILURES.append(key)


def read(path):
    file = FLOW / path
    if not file.exists():
        raise Unparsed(f"{file} is missing")
    print(f"read: {file}")
    return file.read_text(errors="replace")


def find(pattern, text, source):
    found = re.search(pattern, text, re.M)
    if not found:
        raise Unparsed(f"{source} has no line matching {pattern!r}")
    return found


# A report that is missing or unreadable fails, whatever the pending rows say
def section(name, body):
    try:
        body()
    except Unparsed as error:
        print(f"FAIL {name}: {error}")
        FAILURES.append(name.replace(" ", "_"))


# Layout checks after fill
def layout_checks():
    text = read("reports/6_final_checks.txt")
    source = "reports/6_final_checks.txt"
    placement = find(r"^placement (legal|faulty.*)$", text, source).group(1)
    unfilled = float(find(r"unfilled (-?[\d.]+) um2", text, source).group(1))
    judge("flow_placement", placement == "legal" and abs(unfilled) < 0.001, f"placement {placement}, {unfilled:.3f} um2 of rows unfilled")
    macros, illegal = map(int, find(r"^macros (\d+), illegal (\d+)$", text, source).groups())
    faults = re.findall(r"^macro \S+ .*$", text, re.M)
    judge("flow_macros", illegal == 0 and macros > 0, f"{macros} macros, {illegal} illegal" + (f": {'; '.join(faults[:5])}" if faults else ""))
    loose = int(find(r"^supply pins unconnected (\d+)$", text, source).group(1))
    grids = re.findall(r"^power grid (\S+) (connected|faulty.*)$", text, re.M)
    if len(grids) < 2:
        raise Unparsed(f"{source} has {len(grids)} power grid lines, two expected")
    broken = [net for net, state in grids if state != "connected"]
    judge("flow_supply", loose == 0 and not broken, f"{loose} supply pins on no net, grids {', '.join(f'{net} {state}' for net, state in grids)}")
    unrouted = int(find(r"^unrouted nets (\d+)$", text, source).group(1))
    wiring = int(find(r"^wiring faults (\d+)$", text, source).group(1))
    judge("flow_unrouted_nets", unrouted == 0 and wiring == 0, f"{unrouted} nets without wires, {wiring} wiring faults")
    violations = int(find(r"^router violations (\d+)$", text, source).group(1))
    judge("flow_drc_violations", violations == 0, f"{violations} violations by the router's rules on the filled layout")


# Timing of each mode at each corner, and what the constraints leave open
def timing_checks(mode):
    source = f"reports/6_final_{mode}.txt"
    text = read(source)
    for check in ("setup", "hold"):
        figures = []
        worst = None
        for corner in ARGS.corners:
            found = find(rf"^{check} {corner} WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps$", text, source)
            wns, tns = float(found.group(1)), float(found.group(2))
            figures.append(f"{corner} WNS {wns:.1f} ps TNS {tns:.1f} ps")
            worst = wns if worst is None else min(worst, wns)
        judge(f"flow_{check}_slack", worst >= 0.0, f"{mode}: {', '.join(figures)}")
    found = find(r"^unconstrained endpoints (\d+)$", text, source)
    names = re.findall(r"^  (\S+)$", text[found.end():], re.M)
    unloaded = int(find(r"^unloaded inputs (\d+)$", text, source).group(1))
    judge("flow_unconstrained_endpoints", int(found.group(1)) == 0,
          f"{mode}: {found.group(1)} unconstrained endpoints{' (' + ', '.join(names[:5]) + ')' if names else ''}, {unloaded} inputs drive nothing")


# Warnings while the constraints were read, in the session of each corner
def constraint_checks(mode):
    for corner in ARGS.corners:
        source = f"logs/6_2_report_{mode}_{corner}.log"
        log = read(source)
        found = re.search(r"^sdc: reading (\S+)$(.*?)^sdc: read \1$", log, re.M | re.S)
        if not found:
            raise Unparsed(f"{source} has no complete read of the constraints")
        warnings = [line.strip() for line in found.group(2).splitlines() if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line)]
        judge("flow_sdc_unmatched", not warnings, f"{mode} {corner}: {found.group(1)} read with {len(warnings)} warnings" + (f": {'; '.join(warnings[:5])}" if warnings else ""))


print(f"flow check: {ARGS.top} in {FLOW}")
section("layout reports", layout_checks)
for mode in ARGS.modes:
    section(f"{mode} timing report", lambda: timing_checks(mode))
    section(f"{mode} constraints log", lambda: constraint_checks(mode))

if WAIVED:
    print(f"flow check: {len(WAIVED)} findings listed as pending: {' '.join(sorted(set(WAIVED)))}")
if FAILURES:
    print(f"flow check: FAIL {' '.join(sorted(set(FAILURES)))}")
    sys.exit(1)
print("flow check: pass")
