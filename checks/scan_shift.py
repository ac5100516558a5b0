#!/usr/bin/env python3
# Scan chain trace and shift run

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict

# Cells that pass a chain or a clock from their one input to their one output
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


# Read the pin directions of every cell and macro from their LEF files
def read_directions(lefs):
    directions = {}
    for path in lefs:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


# Read a flat netlist: its instances, its ports, and the assigns that join two nets
class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.alias = {}
        with open(path) as source:
            text = source.read()
        text = re.sub(r"//[^\n]*", "", text)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]$.']+)?\s*\)")
        header = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words)
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(left.strip(), right.strip())
                continue
            found = header.match(statement)
            if not found:
                continue
            master, name = found.group(1), found.group(2).lstrip("\\")
            pins = {}
            for pin, net in connection.findall(statement[found.end():]):
                if net:
                    pins[pin] = net.strip()
            self.instances[name] = (master, pins)

        # Index the input pins on each net
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin, "INPUT") != "OUTPUT":
                    self.loads[self.find(net)].append((name, pin))

    def read_ports(self, words):
        direction = words[0]
        rest = " ".join(words[1:])
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for port in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{port.strip()}[{bit}]"] = direction
        else:
            for port in rest.split(","):
                self.ports[port.strip()] = direction

    def find(self, net):
        net = net.strip().lstrip("\\").strip()
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def net_of(self, name, pin):
        net = self.instances[name][1].get(pin)
        return self.find(net) if net else None

    def port_nets(self):
        nets = defaultdict(list)
        for port in self.ports:
            nets[self.find(port)].append(port)
        return nets


# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
def reach(netlist, net, port_nets):
    found = []
    frontier = [(net, 0)]
    seen = {net}
    while frontier:
        net, parity = frontier.pop()
        for port in port_nets.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, parity))
        for name, pin in netlist.loads[net]:
            master, pins = netlist.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, pin, parity))
            elif PASS_CELL.match(master) and "Y" in pins:
                out_net = netlist.find(pins["Y"])
                if out_net not in seen:
                    seen.add(out_net)
                    frontier.append((out_net, parity ^ bool(INVERTING_CELL.match(master))))
    return found


# Nets fed from a port through buffers and inverters, and through clock gates for clocks
def fanout_nets(netlist, port, through_gates):
    start = netlist.find(port)
    parity = {start: 0}
    frontier = [start]
    while frontier:
        net = frontier.pop()
        for name, pin in netlist.loads[net]:
            master, pins = netlist.instances[name]
            if PASS_CELL.match(master):
                out_pin = "Y"
                step = parity[net] ^ bool(INVERTING_CELL.match(master))
            elif through_gates and CLOCK_GATE.match(master) and pin == "CLK":
                out_pin = "GCLK"
                step = parity[net]
            else:
                continue
            if out_pin in pins:
                out_net = netlist.find(pins[out_pin])
                if out_net not in parity:
                    parity[out_net] = step
                    frontier.append(out_net)
    return parity


# Walk one chain from its scan input, one flop at a time, to its scan output
def trace_chain(netlist, index, port_nets, taken):
    net = netlist.find(f"scan_in[{index}]")
    flops = []
    inversions = 0
    while True:
        ends = reach(netlist, net, port_nets)
        where = f"after {flops[-1]}" if flops else "at its scan input"
        if not ends:
            return flops, inversions, f"ends {where}: reaches no scan input and no scan output"
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else f"{end[0]}/{end[1]}" for end in ends[:4])
            return flops, inversions, f"branches {where} to {len(ends)} ends ({names})"
        kind, pin, parity = ends[0]
        inversions += parity
        if kind == "port":
            if pin != f"scan_out[{index}]":
                return flops, inversions, f"ends {where} on {pin}"
            return flops, inversions, None
        if kind in taken:
            return flops, inversions, f"meets {kind} a second time {where}"
        taken[kind] = index
        flops.append(kind)
        inversions += 1
        out = netlist.net_of(kind, "QN")
        if out is None:
            return flops, inversions, f"stops at {kind}, whose QN is open"
        net = out


# Check the chains, the scan enable and the clock domains
def trace(netlist, clocks, enable_port):
    port_nets = netlist.port_nets()
    scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    gates = sorted(name for name, (master, _) in netlist.instances.items() if CLOCK_GATE.match(master))
    print(f"scan: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, {len(gates)} clock gates", flush=True)
    problems = []

    # Find the clock domain of every net on a clock tree
    domain = {}
    for clock in sorted(set(clocks)):
        for net in fanout_nets(netlist, clock, True):
            domain.setdefault(net, clock)

    # Check that the scan enable reaches every scan flop and clock gate without inversion
    enable = fanout_nets(netlist, enable_port, False)
    cut_off = [name for name in scan_flops + gates if enable.get(netlist.net_of(name, "SE"), 1)]
    if cut_off:
        problems.append(f"{len(cut_off)} scan flops and clock gates have no {enable_port} on SE, first {cut_off[0]}")

    # Trace each chain from its scan input
    taken = {}
    chains = []
    for index, clock in enumerate(clocks):
        flops, inversions, error = trace_chain(netlist, index, port_nets, taken)
        if error:
            problems.append(f"chain {index} {error}")
        foreign = [flop for flop in flops if domain.get(netlist.net_of(flop, "CLK")) != clock]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not clocked by {clock}, first {foreign[0]}")
        chains.append((index, clock, flops, inversions % 2, error is None))

    # Check that every scan flop is on a chain
    unchained = [name for name in scan_flops if name not in taken]
    if unchained:
        problems.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")

    # Report the chains
    print("scan: chain  clock  flops  inverts  traced  first flop -> last flop")
    for index, clock, flops, inverts, complete in chains:
        ends = f"{flops[0]} -> {flops[-1]}" if flops else "-"
        print(f"scan: {index:5d}  {clock:5s}  {len(flops):5d}  {'yes' if inverts else 'no':7s}  "
              f"{'yes' if complete else 'no':6s}  {ends}")
    print(f"scan: {sum(len(chain[2]) for chain in chains)} of {len(scan_flops)} scan flops on the chains")
    return chains, problems


# Write the chain table for the shift bench; an untraced chain gets length -1
def write_header(path, chains):
    lengths = ", ".join(str(len(flops)) if complete else "-1" for _, _, flops, _, complete in chains)
    inverts = ", ".join(str(inverts) for _, _, _, inverts, _ in chains)
    apb = ", ".join(str(int(clock == "pclk")) for _, clock, _, _, _ in chains)
    longest = max([len(flops) for _, _, flops, _, _ in chains] + [1])
    with open(path, "w") as header:
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
        header.write(f"localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{apb}}};\n")
        header.write(f"localparam int LONGEST = {longest};\n")


# Run the shift bench, echoing its own lines, and keep the whole output in a log
def simulate(command, log_path):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan:"):
                print(line.rstrip(), flush=True)
                if line.startswith("scan: shift "):
                    verdict = line.strip()
        status = process.wait()
    return status == 0 and verdict == "scan: shift PASS"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, choices=["clk", "pclk"], help="clock port of each chain, chain 0 first")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder of the chain table, file list and log")
    parser.add_argument("--sim", required=True, help="simulator command for the file list in the output folder")
    args = parser.parse_args()
    start = time.time()

    # Trace the chains in the netlist
    print(f"scan: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist, read_directions(args.lef))
    chains, problems = trace(netlist, args.clocks, args.enable)
    for problem in problems:
        print(f"scan: FAIL {problem}")
    print(f"scan: trace {'FAIL' if problems else 'PASS'} after {time.time() - start:.0f} s", flush=True)

    # Shift every chain in the simulator, broken ones too
    write_header(f"{args.out}/scan_chains.svh", chains)
    with open(f"{args.out}/files.f", "w") as files:
        files.write("\n".join(args.models + [args.netlist, args.bench]) + "\n")
    print(f"scan: shifting {len(chains)} chains at 100 MHz, log in {args.out}/shift.log", flush=True)
    shifted = simulate(args.sim, f"{args.out}/shift.log")
    if not shifted:
        print(f"scan: FAIL the shift run, see {args.out}/shift.log")

    passed = shifted and not problems
    print(f"scan: {'PASS' if passed else 'FAIL'} after {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
