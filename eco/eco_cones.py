#!/usr/bin/env python3
"""Functional patch of the routed netlist"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as gates  # noqa: E402
import prove  # noqa: E402

HEALTHY_BITS = 8
NEAR = 8


STARTED = time.time()


def log(text):
    print(f"eco: {text} [{time.time() - STARTED:.0f} s]", flush=True)


class Stimulus(gates.Words):
    """Random words, followed by copies of each witness with its other sources random. The
    copies of a jittered witness also flip each of its own sources once in 32, all but the first."""

    def __init__(self, witnesses, copies=64, group_bits=512, seed=1):
        super().__init__(group_bits, seed)
        self.base_width = self.width
        self.witnesses = witnesses
        self.copies = copies
        self.width = self.base_width + copies * len(witnesses)
        self.mask = (1 << self.width) - 1

    def __call__(self, key):
        word = self.cache.get(key)
        if word is not None:
            return word
        word = super().__call__(key)
        if self.witnesses:
            generator = gates.random.Random(f"{self.seed}:witness:{key}")
            for index, witness in enumerate(self.witnesses):
                fixed = witness.get(key)
                if fixed is None:
                    part = generator.getrandbits(self.copies)
                else:
                    part = (1 << self.copies) - 1 if fixed else 0
                    if witness.get("jitter"):
                        flips = generator.getrandbits(self.copies)
                        for _ in range(4):
                            flips &= generator.getrandbits(self.copies)
                        part ^= flips & ~1
                word |= part << (self.base_width + index * self.copies)
        self.cache[key] = word
        return word


def read_witnesses(paths, target):
    """Source values of each witness, from the values that it gives the new netlist's nets."""
    witnesses = []
    for path in paths:
        if not Path(path).exists():
            continue
        for entry in json.loads(Path(path).read_text()):
            nets = entry["nets"]
            witness = {}
            for net, key in target.sources.items():
                if net in nets:
                    witness[key] = nets[net]
            witnesses.append(witness)
            log(f"witness of {entry['point']}: {len(witness)} sources")
    return witnesses


def healthy(word, width):
    count = bin(word).count("1")
    return HEALTHY_BITS <= count <= width - HEALTHY_BITS


class Patch:
    """The netlist change: new cells and nets, moved pins and removed cells."""

    def __init__(self, model, prefix):
        self.model = model
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.moves = []
        self.removed = []
        self.anchors = {}
        self.count = 0

    def new_net(self):
        self.count += 1
        name = f"{self.prefix}_net_{self.count}"
        self.nets.append(name)
        return name

    def new_cell(self, master, pins, name=None):
        if name is None:
            self.count += 1
            name = f"{self.prefix}_cell_{self.count}"
        self.model.netlist.instances[name] = (master, dict(pins))
        self.cells.append(name)
        return name

    def move(self, instance, pin, net):
        master, pins = self.model.netlist.instances[instance]
        old = pins.get(pin)
        pins[pin] = net
        if instance not in self.cells:
            self.moves.append((instance, pin, old, net))


class Rectifier:
    def __init__(self, start, target, cells, stimulus, held, ignored_ports, prefix):
        self.start = start
        self.target = target
        self.cells = cells
        self.stimulus = stimulus
        self.held = held
        self.ignored = ignored_ports
        self.patch = Patch(start, prefix)
        self.implemented = {}
        self.clocks = {}
        self.prover = None
        self.proofs = {}
        self.counterexamples = []
        self.held_state = {}

    # Sources and endpoints

    def compared(self, key):
        return not (key[0] == "port" and any(re.fullmatch(pattern, key[1]) for pattern in self.ignored))

    def add_new_registers(self):
        """Create the registers that only the new netlist has, with their outputs on new nets."""
        added = []
        for key, name in self.target.endpoints.items():
            if key[0] == "register" and key not in self.start.endpoints:
                master, pins = self.target.netlist.instances[name]
                cell = self.cells[master]
                connections = {}
                for pin in cell.outputs:
                    if pin in pins:
                        connections[pin] = self.patch.new_net()
                clocks = self.sibling_clocks(name, cell.clock, pins[cell.clock])
                if not clocks:
                    raise ValueError(f"no register of the routed netlist shares the clock of {name}")
                connections[cell.clock] = clocks[0]
                self.clocks[name] = clocks
                self.patch.new_cell(master, connections, name=name)
                added.append(name)
        self.start.build()
        return added

    def distances(self, registers):
        """Cells between each net of the new netlist and the nearest new register's output, up to NEAR."""
        distance = {}
        frontier = []
        for name in registers:
            master, pins = self.target.netlist.instances[name]
            for pin in self.cells[master].outputs:
                if pin in pins:
                    distance[pins[pin]] = 0
                    frontier.append(pins[pin])
        for level in range(1, NEAR + 1):
            following = []
            for net in frontier:
                for instance, pin in self.target.loads.get(net, []):
                    master, pins = self.target.netlist.instances[instance]
                    if self.cells[master].kind != "logic":
                        continue
                    for output in self.cells[master].outputs:
                        target = pins.get(output)
                        if target is not None and target not in distance:
                            distance[target] = level
                            following.append(target)
            frontier = following
        return distance

    def sibling_clocks(self, register, clock_pin, clock_net):
        """Clock nets of the routed netlist that clock the same unit's registers on the same clock."""
        unit = register.rsplit(".", 1)[0] + "." if "." in register else ""
        counts = {}
        for name, (master, pins) in self.target.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind != "flop" or not name.startswith(unit) or pins.get(cell.clock) != clock_net:
                continue
            routed_name = self.start.endpoints.get(("register", gates.register_name(name)))
            if routed_name is None:
                continue
            routed = self.start.netlist.instances[routed_name]
            net = routed[1].get(self.cells[routed[0]].clock)
            if net is not None:
                counts[net] = counts.get(net, 0) + 1
        return sorted(counts, key=lambda net: (-counts[net], net))

    def simulate(self, target=True):
        self.start_values = self.start.simulate(self.stimulus)
        if target:
            self.target_values = self.target.simulate(self.stimulus)

    def differences(self, values=None):
        values = values or self.start_values
        found = []
        for key in self.target.endpoints:
            if not self.compared(key) or key not in self.start.endpoints:
                continue
            if self.start.endpoint_value(key, values, self.stimulus) != \
                    self.target.endpoint_value(key, self.target_values, self.stimulus):
                found.append(key)
        return found

    def index(self):
        """Nets of the routed netlist by value, clock nets aside."""
        self.by_value = {}
        width = self.stimulus.width
        for net, value in self.start_values.items():
            if net in self.start.clock_nets or net in (gates.CONST0, gates.CONST1):
                continue
            if not healthy(value, width):
                continue
            self.by_value.setdefault(value, []).append(net)

    def ranked(self, nets, name):
        """The net of the same name first, then those nearest their logic driver."""
        def rank(net):
            driver = self.start.driver.get(net)
            master = self.start.netlist.instances[driver[0]][0] if driver else ""
            buffered = master.startswith(("BUF", "HB"))
            return (net != name, buffered, len(self.start.loads.get(net, [])), net)
        return sorted(nets, key=rank)

    def pick(self, nets, name):
        return self.ranked(nets, name)[0]

    def proven(self, start_net, target_net, inverted=False, fixed=None):
        """Whether a routed net is proved to carry the new net's value; with no solver, the patterns decide."""
        if self.prover is None:
            return True
        key = (start_net, target_net, inverted, tuple(sorted((fixed or {}).items())))
        if key not in self.proofs:
            result, counterexample = self.prover.equal(self.start, start_net, self.target, target_net, inverted, fixed)
            self.proofs[key] = bool(result)
            if counterexample is not None:
                self.counterexamples.append(counterexample)
        return self.proofs[key]

    def matching(self, value, net, avoid, inverted=False):
        """First routed net with this value that the solver proves equal to the new net."""
        for candidate in self.ranked([item for item in self.by_value.get(value, []) if item not in avoid], net):
            if self.proven(candidate, net, inverted):
                return candidate
        return None

    # Implementation of a net of the new netlist on the routed one

    def implement(self, net, avoid=frozenset(), plan=None):
        """Net of the routed netlist that carries this net's value, adding cells where none does."""
        if net in (gates.CONST0, gates.CONST1):
            return net
        if net in self.implemented:
            return self.implemented[net]
        value = self.target_values[net]
        mask = self.stimulus.mask
        source = self.target.sources.get(net)
        if source and source[0] in ("register", "macro", "port"):
            found = self.source_net(source)
            if found is not None:
                return found
        if value == 0 or value == mask:
            driver = self.target.driver.get(net)
            if driver and not self.cells[self.target.netlist.instances[driver[0]][0]].inputs:
                return gates.CONST1 if value else gates.CONST0
        found = self.matching(value, net, avoid)
        if found is not None:
            return found
        driver = self.target.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver and no match")
        name, pin = driver
        master, pins = self.target.netlist.instances[name]
        inverted = self.matching(mask ^ value, net, avoid, inverted=True) if len(self.cells[master].inputs) > 1 else None
        if inverted is not None:
            output = self.patch.new_net()
            self.patch.new_cell(self.inverter, {"A": inverted, "Y": output})
            self.implemented[net] = output
            return output
        cell = self.cells[master]
        connections = {}
        for input_pin in cell.inputs:
            if input_pin in pins:
                connections[input_pin] = self.implement(pins[input_pin], avoid)
        # Copy the cell for this output alone; another output of it may already
        # have a driver of its own
        output = self.patch.new_net()
        connections[pin] = output
        self.patch.new_cell(master, connections)
        self.implemented[net] = output
        return output

    def source_net(self, source):
        kind = source[0]
        if kind == "port":
            return source[1] if source[1] in self.start.sources else None
        instance = self.start.endpoints.get(("register", source[1])) if kind == "register" else source[1]
        if instance not in self.start.netlist.instances:
            return None
        return self.start.netlist.instances[instance][1].get(source[2])

    # Moving the loads of a changed net

    def fanout(self, net):
        """Nets and endpoints downstream of a net through logic cells."""
        nets = {net}
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for instance, pin in self.start.loads.get(current, []):
                master, pins = self.start.netlist.instances[instance]
                if self.cells[master].kind != "logic":
                    continue
                for output in self.cells[master].outputs:
                    target = pins.get(output)
                    if target is not None and target not in nets:
                        nets.add(target)
                        frontier.append(target)
        return nets

    def downstream_endpoints(self, downstream):
        endpoints = set()
        for net in downstream:
            for instance, pin in self.start.loads.get(net, []):
                master = self.start.netlist.instances[instance][0]
                kind = self.cells[master].kind
                if kind == "flop":
                    endpoints.add(("register", gates.register_name(instance)))
                elif kind == "clock_gate":
                    endpoints.add(("clock_gate", instance))
                elif kind == "macro":
                    endpoints.add(("macro", instance, pin))
        for name in self.start.netlist.outputs:
            for bit in self.start.port_bits(name):
                if self.start.netlist.root(bit) in downstream:
                    endpoints.add(("port", bit))
        return {key for key in endpoints if key in self.target.endpoints and self.compared(key)}

    def extend(self, counterexample):
        """Add a counterexample, and patterns near it, and simulate again."""
        counterexample = dict(counterexample, jitter=True)
        self.stimulus = Stimulus(self.stimulus.witnesses + [counterexample], seed=self.stimulus.seed)
        self.simulate()
        self.index()

    def judge(self, counterpart, value, care, downstream, endpoints):
        """Endpoints mended, broken and agreeing on the patterns once the net takes the value."""
        values = dict(self.start_values)
        values[counterpart] = value
        position = {name: index for index, name in enumerate(self.start.order)}
        cone = set()
        for net in downstream:
            for instance, pin in self.start.loads.get(net, []):
                if instance in position:
                    cone.add(instance)
        for name in sorted(cone, key=position.get):
            self.start.evaluate(name, values, self.stimulus.mask, self.stimulus)
        mended = broken = 0
        agreed = []
        for key in endpoints:
            want = self.target.endpoint_value(key, self.target_values, self.stimulus)
            before = not (self.start.endpoint_value(key, self.start_values, self.stimulus) ^ want) & care
            after = not (self.start.endpoint_value(key, values, self.stimulus) ^ want) & care
            mended += after and not before
            broken += before and not after
            if after:
                agreed.append(key)
        return mended, broken, agreed

    def take_back(self, saved, moves):
        """Put moved pins back on their old nets and drop their moves from the patch."""
        for instance, pin, old in reversed(saved):
            pins = self.start.netlist.instances[instance][1]
            if old is None:
                pins.pop(pin, None)
            else:
                pins[pin] = old
        del self.patch.moves[moves:]

    def try_move(self, counterpart, value_of, build, label, care_of=None, fixed=None, attempts=6):
        """Move every load of a routed net onto a new net of the given value, if that mends
        endpoints, breaks none on the patterns, and is proved on every endpoint that agrees.
        A counterexample joins the patterns, and the move is judged again."""
        downstream = self.fanout(counterpart)
        if len(downstream) > 20000:
            return False
        for name in self.start.netlist.outputs:
            for bit in self.start.port_bits(name):
                if self.start.netlist.root(bit) == counterpart:
                    return False
        endpoints = self.downstream_endpoints(downstream)
        for attempt in range(attempts):
            care = care_of() if care_of else self.stimulus.mask
            mended, broken, agreed = self.judge(counterpart, value_of(), care, downstream, endpoints)
            if not mended or broken:
                return False

            # Build the new net and move the loads onto it
            cells = len(self.patch.cells)
            net = build(frozenset(downstream))
            loads = [(instance, pin) for instance, pin in self.start.loads.get(counterpart, [])
                     if instance not in self.patch.cells[cells:]]
            moves = len(self.patch.moves)
            saved = [(instance, pin, self.start.netlist.instances[instance][1].get(pin)) for instance, pin in loads]
            for instance, pin in loads:
                self.patch.move(instance, pin, net)

            # Take back a move that closes a loop through the new logic. The
            # saved pins also restore loads that are cells of earlier moves,
            # which the patch's list of moves leaves out.
            try:
                self.start.build()
            except ValueError as error:
                self.take_back(saved, moves)
                self.start.build()
                log(f"kept the loads of {counterpart}: {label} would close a loop ({error})")
                return False
            if not self.prover:
                break

            # Prove every endpoint downstream that the patterns find equal; undo the move if one can differ
            result, counterexample = self.prover.endpoints_equal(self.start, self.target, agreed, fixed)
            if result:
                break
            self.take_back(saved, moves)
            self.start.build()
            log(f"kept the loads of {counterpart}: {label} is not proved on {len(agreed)} endpoints")
            if counterexample is None:
                return False
            self.extend(counterexample)
        else:
            return False
        log(f"moved {len(loads)} loads of {counterpart} to {label}, mending {mended} endpoints"
            f"{', proved on ' + str(len(agreed)) + ' endpoints' if self.prover else ''}")
        return True

    def try_replace(self, changed, counterpart):
        """Move the loads of a routed net onto the new netlist's changed net of the same old value."""
        if not self.proven(counterpart, changed, fixed=self.held_state):
            return False
        return self.try_move(counterpart, lambda: self.target_values[changed],
                             lambda avoid: self.implement(changed, avoid=avoid), f"the new value of {changed}",
                             attempts=1)

    def try_gate(self, counterpart, operator, register_net, inverted):
        """Move the loads of a routed net onto a new gate that joins it with a new register's output."""
        def value_of():
            mask = self.stimulus.mask
            old = self.start_values[counterpart]
            flag = self.start_values[register_net] ^ (mask if inverted else 0)
            return old & flag if operator == "and" else old | flag

        def build(avoid):
            driver = self.start.driver.get(counterpart)
            term = register_net
            if inverted:
                term = self.patch.new_net()
                name = self.patch.new_cell(self.inverter, {"A": register_net, "Y": term})
                self.patch.anchors[name] = driver[0] if driver else None
            output = self.patch.new_net()
            master = self.and_cell if operator == "and" else self.or_cell
            name = self.patch.new_cell(master, {"A": counterpart, "B": term, "Y": output})
            self.patch.anchors[name] = driver[0] if driver else None
            return output

        # Judge the move with the other new registers in their resting state
        fixed = {}
        others = []
        for key, bit in self.held_state.items():
            net = self.start.netlist.instances[self.start.endpoints[("register", key[1])]][1][key[2]]
            if net != register_net:
                fixed[key] = bit
                others.append((net, bit))

        def care_of():
            care = self.stimulus.mask
            for net, bit in others:
                care &= self.start_values[net] if bit else self.stimulus.mask ^ self.start_values[net]
            return care

        label = f"{operator} of it with {'the complement of ' if inverted else ''}{register_net}"
        return self.try_move(counterpart, value_of, build, label, care_of, fixed)

    def gate_candidates(self, net, changed, registers):
        """Joins of a routed net with a new register's output or its complement, by AND or OR,
        ranked by how often the join flips the net where the changed endpoints differ."""
        mask = self.stimulus.mask
        differing = 0
        for key in changed:
            differing |= self.start.endpoint_value(key, self.start_values, self.stimulus) ^ \
                self.target.endpoint_value(key, self.target_values, self.stimulus)
        old = self.start_values.get(net)
        ranked = []
        if old is None:
            return ranked
        for register_net in registers:
            for inverted in (False, True):
                flag = self.start_values[register_net] ^ (mask if inverted else 0)
                for operator in ("and", "or"):
                    value = old & flag if operator == "and" else old | flag
                    flips = value ^ old
                    hits = bin(flips & differing).count("1")
                    if hits:
                        precision = hits / bin(flips).count("1")
                        ranked.append((-hits, -precision, operator, register_net, inverted))
        ranked.sort()
        return ranked

    # Endpoints mended one by one

    def mend_endpoint(self, key):
        kind = key[0]
        if kind == "port":
            net = self.target.netlist.root(key[1])
            driver = self.start.driver.get(self.start.netlist.root(key[1]))
            master, pins = self.start.netlist.instances[driver[0]]
            if not master.startswith("BUF"):
                raise ValueError(f"port {key[1]} is driven by {master}, not a buffer")
            self.patch.move(driver[0], "A", self.implement(net))
            return
        instance = self.start.endpoints[key]
        master, pins = self.target.netlist.instances[self.target.endpoints[key]]
        cell = self.cells[master]
        if kind == "register":
            for pin in cell.next_evaluate[0]:
                self.patch.move(instance, pin, self.implement(pins[pin]))
        elif kind == "clock_gate":
            self.patch.move(instance, "ENA", self.implement(pins["ENA"]))
        else:
            self.patch.move(instance, key[2], self.implement(pins[key[2]]))

    # Dead cells

    def dead_cells(self, protected):
        ports = {self.start.netlist.root(bit) for port in self.start.netlist.outputs for bit in self.start.port_bits(port)}
        dead = []
        for name, (master, pins) in self.start.netlist.instances.items():
            cell = self.cells[master]
            if cell.kind != "logic" or name in protected:
                continue
            outputs = [pins[pin] for pin in cell.outputs if pin in pins]
            if all(not self.start.loads.get(net) and net not in ports for net in outputs):
                dead.append(name)
        return dead

    def sweep(self, protected):
        removed = []
        self.start.build()
        while True:
            dead = self.dead_cells(protected)
            if not dead:
                break
            for name in dead:
                del self.start.netlist.instances[name]
                removed.append(name)
            self.start.build()
        return removed


def tcl(value):
    """A Tcl list of strings and nested lists."""
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\"):
        raise ValueError(f"cannot quote {text} for Tcl")
    return "{" + text + "}"


def write_verilog(model, path, prefix="", renames=None):
    """Write the patched netlist, with a prefix on the internal nets and other register names if asked."""
    renames = renames or {}
    netlist = model.netlist
    port_names = set(netlist.inputs) | set(netlist.outputs)

    def name(net, instance=False):
        if net in (gates.CONST0, gates.CONST1):
            return net
        if not instance and net.split("[")[0] not in port_names:
            net = prefix + net
        base = net.split("[")[0]
        if base in port_names and base in netlist.widths and re.fullmatch(r"\w+\[\d+\]", net):
            return net
        if base in port_names and net == base:
            return net
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
            return net
        return f"\\{net} "

    nets = set()
    lines = [f"module {netlist.top} ({', '.join(netlist.inputs + netlist.outputs)});"]
    for direction, names in (("input", netlist.inputs), ("output", netlist.outputs)):
        for port in names:
            width = netlist.widths.get(port)
            lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{port};")
    for master, pins in netlist.instances.values():
        nets.update(pins.values())
    for net in sorted(nets):
        base = net.split("[")[0]
        if net in (gates.CONST0, gates.CONST1) or base in port_names:
            continue
        lines.append(f"  wire {name(net)};")
    for instance, (master, pins) in netlist.instances.items():
        grouped = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                grouped[pin] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = [name(net[index]) for index in sorted(net, reverse=True)]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{pin}({name(net)})")
        label = prefix + instance if model.cells[master].kind == "logic" else renames.get(instance, instance)
        lines.append(f"  {master} {name(label, instance=True)} ({', '.join(connections)});")
    for target, source in netlist.aliases.items():
        lines.append(f"  assign {name(target)} = {name(source)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def rectify(args, cells, held, witnesses):
    """One pass: read both netlists, patch the routed one, and check it with fresh patterns."""
    # Read both netlists
    start = gates.Model(gates.read_verilog(args.start, cells), cells, held)
    target = gates.Model(gates.read_verilog(args.target, cells), cells, held)
    log(f"routed netlist {len(start.netlist.instances)} cells, new netlist {len(target.netlist.instances)} cells")
    stimulus = Stimulus(witnesses)
    log(f"{stimulus.width} patterns, {len(witnesses)} of them from witnesses")
    rectifier = Rectifier(start, target, cells, stimulus, held, args.ignore_ports, args.prefix)
    if args.sat:
        rectifier.prover = prove.Prover(cells, held, args.sat, timeout=args.sat_timeout)
    rectifier.inverter = next(name for name in cells if name.startswith("INVx1_") and name.endswith("_L"))
    rectifier.and_cell = next(name for name in cells if name.startswith("AND2x2_") and name.endswith("_L"))
    rectifier.or_cell = next(name for name in cells if name.startswith("OR2x2_") and name.endswith("_L"))

    # Add the new registers and compare every endpoint
    original = list(start.netlist.instances)
    added = rectifier.add_new_registers()
    log(f"new registers: {', '.join(added) or 'none'}")
    rectifier.simulate()
    changed = rectifier.differences()
    changed_count = len(changed)
    log(f"{len(changed)} endpoints differ")
    unloaded = set(rectifier.dead_cells(set(rectifier.patch.cells)))

    # Find each changed net's old value on the routed netlist: the new registers
    # held in the state that gives the fewest differences
    rectifier.index()
    best = None
    for state in range(1 << len(added)):
        overrides = {}
        for bit, name in enumerate(added):
            master, pins = target.netlist.instances[name]
            for pin in cells[master].outputs:
                overrides[("register", gates.register_name(name), pin)] = stimulus.mask if state >> bit & 1 else 0
        values = target.simulate(stimulus, overrides)
        saved = rectifier.target_values
        rectifier.target_values = values
        count = len(rectifier.differences())
        rectifier.target_values = saved
        if best is None or count < best[0]:
            best = (count, values, state)
    old_values = best[1]
    for bit, name in enumerate(added):
        master, pins = target.netlist.instances[name]
        for pin in cells[master].outputs:
            rectifier.held_state[("register", gates.register_name(name), pin)] = best[2] >> bit & 1
    log(f"with the new registers held at state {best[2]}, {best[0]} endpoints differ")

    # Move the loads of changed nets, those nearest the new registers first
    mask = stimulus.mask
    candidates = []
    distance = rectifier.distances(added)
    for position, name in enumerate(target.order):
        master, pins = target.netlist.instances[name]
        for pin in cells[master].outputs:
            net = pins.get(pin)
            if net is None:
                continue
            value = rectifier.target_values[net]
            if value in rectifier.by_value or (mask ^ value) in rectifier.by_value:
                continue
            old = old_values[net]
            if old in rectifier.by_value and healthy(old, stimulus.width):
                if distance.get(net, NEAR + 1) <= NEAR:
                    candidates.append((distance[net], position, net, rectifier.pick(rectifier.by_value[old], net)))
    candidates.sort()
    log(f"{len(candidates)} changed nets have an old value on the routed netlist")
    registers = [net for name in added for net in start.netlist.instances[name][1].values()
                 if start.driver.get(net, (None,))[0] == name]
    tried = set()
    for _, position, net, counterpart in candidates:
        if not changed:
            break

        # Join the routed net with a new register's output by one gate, or else take the new net
        if counterpart not in tried:
            tried.add(counterpart)
            old_endpoints = [key for key in changed if key[0] != "register" or rectifier.target.endpoints[key] not in added]
            joined = False
            for hits, precision, operator, register_net, inverted in rectifier.gate_candidates(
                    counterpart, old_endpoints, registers):
                if rectifier.try_gate(counterpart, operator, register_net, inverted):
                    joined = True
                    break
            if joined:
                start.build()
                rectifier.simulate(target=False)
                rectifier.index()
                changed = rectifier.differences()
                log(f"{len(changed)} endpoints still differ")
                continue
        if counterpart not in start.loads or not changed:
            continue
        if rectifier.try_replace(net, counterpart):
            start.build()
            rectifier.simulate(target=False)
            rectifier.index()
            changed = rectifier.differences()
            log(f"{len(changed)} endpoints still differ")

    # Mend the rest at their endpoints, the new registers among them
    for key in changed + [("register", gates.register_name(name)) for name in added]:
        rectifier.mend_endpoint(key)
    start.build()

    # Remove the cells that drive nothing now
    rectifier.sweep(set(added) | unloaded)
    rectifier.patch.nets = [net for net in rectifier.patch.nets
                            if net in start.loads or net in start.driver]

    # Check the patched netlist with fresh patterns, and mend at its endpoint whatever they find
    for seed in (7, 11, 13):
        rectifier.stimulus = Stimulus(witnesses, seed=seed)
        rectifier.implemented = {}
        rectifier.simulate()
        rectifier.index()
        left = rectifier.differences()
        log(f"check with fresh patterns (seed {seed}): {len(left)} endpoints differ")
        if not left:
            break
        for key in left:
            rectifier.mend_endpoint(key)
        start.build()
        rectifier.sweep(set(added) | unloaded)
    if rectifier.prover:
        log(f"solver: {rectifier.prover.proved} matches proved, {rectifier.prover.refuted} refuted, "
            f"{rectifier.prover.unknown} undecided")
    for key in left[:20]:
        log(f"  differs: {key}")

    # Keep the patch's own account of what stayed
    patch = rectifier.patch
    patch.removed = [name for name in original if name not in start.netlist.instances]
    patch.cells = [name for name in patch.cells if name in start.netlist.instances]
    return rectifier, start, target, added, changed_count, left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--target", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--held", nargs="*", default=["scan_en=0"], help="inputs held in functional mode")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="outputs that the layout adds (regular expressions)")
    parser.add_argument("--witness", nargs="*", default=[], help="input values that showed a difference")
    parser.add_argument("--sat", help="command of a SAT solver that reads DIMACS and exits 10 or 20")
    parser.add_argument("--sat-timeout", type=int, default=60, help="seconds for one proof, after which it counts as not proved")
    parser.add_argument("--passes", type=int, default=1, help="passes with the solver's counterexamples")
    parser.add_argument("--prefix", default="b0_eco")
    parser.add_argument("--out", required=True, help="folder for the patch, the patched netlist and the report")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Read the cells and the witnesses
    cells = gates.read_liberty(args.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in args.held)}
    witnesses = read_witnesses(args.witness, gates.Model(gates.read_verilog(args.target, cells), cells, held))

    # Patch, and again with the solver's counterexamples among the patterns while it finds new ones
    for number in range(1, args.passes + 1):
        log(f"pass {number}")
        rectifier, start, target, added, changed_count, left = rectify(args, cells, held, witnesses)
        found = rectifier.counterexamples
        if not found or number == args.passes:
            break
        witnesses = witnesses + found
        log(f"{len(found)} counterexamples join the patterns")

    # Write the patch for the layout, the patched netlist and a summary
    patch = rectifier.patch
    summary = {
        "registers": added,
        "clocks": rectifier.clocks,
        "cells": [[name, start.netlist.instances[name][0], start.netlist.instances[name][1]] for name in patch.cells],
        "nets": patch.nets,
        "moves": [list(move) for move in patch.moves if move[0] in start.netlist.instances],
        "removed": patch.removed,
        "endpoints_changed": changed_count,
        "differences_left": [list(key) for key in left],
    }
    (out / "patch.json").write_text(json.dumps(summary, indent=1) + "\n")
    lines = ["# Netlist patch for the layout"]
    lines.append(f"set eco_registers {tcl(added)}")
    lines.append(f"set eco_clocks {tcl([[name, nets] for name, nets in rectifier.clocks.items()])}")
    lines.append(f"set eco_cells {tcl([[name, master, [item for pin in pins.items() for item in pin]] for name, master, pins in summary['cells']])}")
    lines.append(f"set eco_nets {tcl(patch.nets)}")
    lines.append(f"set eco_moves {tcl(summary['moves'])}")
    lines.append(f"set eco_removed {tcl(patch.removed)}")
    lines.append(f"set eco_anchors {tcl([[name, inst] for name, inst in patch.anchors.items() if inst and name in start.netlist.instances and inst in start.netlist.instances])}")
    (out / "patch.tcl").write_text("\n".join(lines) + "\n")
    write_verilog(start, out / "patched.v")

    # Rename the logic cells and internal nets for the comparison with the synthesized
    # netlist, whose cells and nets can bear the same names with other functions. Give
    # registers the synthesized netlist's names where only the suffix of their kind differs.
    renames = {name: target.endpoints[key] for key, name in start.endpoints.items()
               if key[0] == "register" and key in target.endpoints and target.endpoints[key] != name}
    write_verilog(start, out / "compared.v", prefix="routed_", renames=renames)
    log(f"{len(patch.cells)} cells added ({len(added)} registers), {len(patch.moves)} pins moved, "
        f"{len(patch.removed)} cells removed, in {time.time() - started:.0f} s")
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
