"""Proofs that two nets carry the same value"""

import subprocess
import sys
import tempfile
from pathlib import Path

import netlist as gates

sys.setrecursionlimit(100000)


class Encoder:
    """Clauses for the logic cones of nets, with sources shared between netlists by key."""

    def __init__(self, cells, held, fixed):
        self.cells = cells
        self.held = held
        self.fixed = fixed
        self.clauses = [[1]]
        self.count = 1
        self.sources = {}

    def new(self):
        self.count += 1
        return self.count

    def source(self, key):
        if key[0] == "port" and key[1] in self.held:
            return 1 if self.held[key[1]] else -1
        if key in self.fixed:
            return 1 if self.fixed[key] else -1
        if key not in self.sources:
            self.sources[key] = self.new()
        return self.sources[key]

    def tree(self, node, pin):
        kind = node[0]
        if kind == "var":
            return pin(node[1])
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -self.tree(node[1], pin)
        terms = [self.tree(term, pin) for term in node[1]]
        if kind == "xor":
            result = terms[0]
            for term in terms[1:]:
                result = self.xor(result, term)
            return result
        output = self.new()
        if kind == "and":
            for term in terms:
                self.clauses.append([-output, term])
            self.clauses.append([output] + [-term for term in terms])
        else:
            for term in terms:
                self.clauses.append([output, -term])
            self.clauses.append([-output] + terms)
        return output

    def xor(self, first, second):
        output = self.new()
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output

    def net(self, model, net, memo):
        """Literal of a net, encoding its cone on first use."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current == gates.CONST0:
                memo[current] = -1
            elif current == gates.CONST1:
                memo[current] = 1
            elif current in model.sources:
                memo[current] = self.source(model.sources[current])
            elif current not in model.driver:
                memo[current] = self.source(("undriven", id(model), current))
            else:
                instance, pin = model.driver[current]
                master, pins = model.netlist.instances[instance]
                cell = self.cells[master]
                waiting = [pins[name] for name in cell.inputs if name in pins and pins[name] not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = self.tree(cell.trees[pin], lambda name: memo[pins[name]] if name in pins else -1)
            stack.pop()
        return memo[net]


    def endpoint(self, model, key, memo):
        """Literal of an endpoint: a register's next state, a clock gate's enable, a macro pin or a port."""
        if key[0] == "port":
            return self.net(model, model.netlist.root(key[1]), memo)
        master, pins = model.netlist.instances[model.endpoints[key]]
        cell = self.cells[master]

        def pin(name):
            return self.net(model, pins[name], memo) if name in pins else -1

        if key[0] == "register":
            return self.tree(cell.next_tree, pin)
        if key[0] == "clock_gate":
            return self.tree(("or", [("var", "ENA"), ("var", "SE")]), pin)
        return pin(key[2])


class Prover:
    """Ask a SAT solver whether a routed net and a net of the new netlist can differ."""

    def __init__(self, cells, held, command, timeout=60):
        self.cells = cells
        self.held = held
        self.command = command.split()
        self.timeout = timeout
        self.calls = 0
        self.proved = 0
        self.refuted = 0
        self.unknown = 0
        self.folder = Path(tempfile.mkdtemp(prefix="eco_prove_"))

    def equal(self, start, start_net, target, target_net, inverted=False, fixed=None):
        """True if proved equal (or complementary), False with a counterexample, None if undecided."""
        encoder = Encoder(self.cells, self.held, fixed or {})
        first = encoder.net(start, start_net, {})
        second = encoder.net(target, target_net, {})
        encoder.clauses.append([encoder.xor(first, -second if inverted else second)])
        return self.solve(encoder)

    def endpoints_equal(self, start, target, keys, fixed=None):
        """Whether every endpoint named is proved equal in both netlists."""
        encoder = Encoder(self.cells, self.held, fixed or {})
        start_memo = {}
        target_memo = {}
        differences = []
        for key in keys:
            first = encoder.endpoint(start, key, start_memo)
            second = encoder.endpoint(target, key, target_memo)
            differences.append(encoder.xor(first, second))
        encoder.clauses.append(differences)
        return self.solve(encoder)

    def solve(self, encoder):
        self.calls += 1
        problem = self.folder / "miter.cnf"
        with open(problem, "w") as handle:
            handle.write(f"p cnf {encoder.count} {len(encoder.clauses)}\n")
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in encoder.clauses))
        try:
            result = subprocess.run(self.command + [str(problem), str(self.folder / "miter.proof")],
                                    capture_output=True, text=True, timeout=self.timeout)
        except subprocess.TimeoutExpired:
            self.unknown += 1
            return None, None
        if result.returncode == 20:
            self.proved += 1
            return True, None
        if result.returncode != 10:
            self.unknown += 1
            return None, None
        values = set()
        for line in result.stdout.splitlines():
            if line.startswith("v "):
                values.update(int(item) for item in line.split()[1:] if item != "0")
        self.refuted += 1
        return False, {key: int(var in values) for key, var in encoder.sources.items()}
