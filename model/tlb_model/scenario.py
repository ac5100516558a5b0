"""Scenario replay"""

import shlex

from .pagetable import A, D, R, U, V, W, X, PageTableMemory, TableBuilder
from .unit import (FillEntry, ModelError, Response, StagingUnit, Status, Walk, bank_of, row_of,
                   staging_index, vpn_of)

FLAG_LETTERS = {"V": V, "R": R, "W": W, "X": X, "U": U, "A": A, "D": D}
STATUS_NAMES = {Status.HIT: "hit", Status.FAULT: "fault", Status.RETRY: "retry"}


class ScenarioError(AssertionError):
    """A scenario step did not give the outcome it expects."""


def parse_flags(text):
    value = 0
    for letter in text:
        value |= FLAG_LETTERS[letter]
    return value


def number(text):
    return int(text.replace("_", ""), 0)


class Scenario:
    """Replays one scenario file against the model for one revision.

    Each line is an event name followed by key=value fields. A field
    expect=VALUE checks the outcome; expect.A0=VALUE and expect.B0=VALUE
    check it for one revision only. Text after # is a comment.
    """

    def __init__(self, path, revision):
        self.path = path
        self.revision = revision
        self.memory = PageTableMemory()
        self.tables = TableBuilder(self.memory)
        self.root = self.tables.new_table()
        self.unit = StagingUnit(self.memory, revision=revision)
        self.pages = {}
        self.lookups = {}
        self.fills = {}
        self.revisions = ("A0", "B0")
        self.log = []

    @staticmethod
    def read_revisions(path):
        with open(path) as source:
            for line in source:
                words = line.split("#", 1)[0].split()
                if words and words[0] == "revisions":
                    return tuple(words[1:])
        return ("A0", "B0")

    def run(self):
        with open(self.path) as source:
            for number_, line in enumerate(source, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                words = shlex.split(text)
                if words[0] == "revisions":
                    continue
                fields = dict(word.split("=", 1) for word in words[1:])
                try:
                    self.step(words[0], fields)
                except ScenarioError as error:
                    raise ScenarioError("%s:%d (%s): %s" % (self.path, number_, self.revision,
                                                            error)) from None

    def expected(self, fields):
        return fields.get("expect." + self.revision, fields.get("expect"))

    def check(self, fields, found):
        wanted = self.expected(fields)
        if wanted is not None and wanted != found:
            raise ScenarioError("expected %s, found %s" % (wanted, found))
        self.log.append(found)

    def va(self, name):
        return self.pages[name] if name in self.pages else number(name)

    @staticmethod
    def describe(result):
        if result is None:
            return "none"
        if isinstance(result, Response):
            return STATUS_NAMES[result.status]
        if isinstance(result, Walk):
            return "walk"
        if isinstance(result, FillEntry):
            return "fill"
        raise ScenarioError("unknown result %r" % (result,))

    def step(self, event, fields):
        unit = self.unit
        if event == "sizes":
            sizes = {key: number(value) for key, value in fields.items()}
            self.unit = StagingUnit(self.memory, revision=self.revision, **sizes)
            return
        if event == "page":
            va = number(fields["va"])
            self.pages[fields["name"]] = va
            self.tables.map(self.root, va, number(fields["ppn"]), parse_flags(fields["flags"]))
            return
        if event == "switch":
            unit.switch(number(fields.get("asid", "1")), number(fields.get("vmid", "1")),
                        self.root, 0)
            return
        if event == "flush":
            unit.flush_staging()
            return
        if event == "lookup":
            lookup = unit.issue(0, self.va(fields["va"]), unit.domain.asid, unit.domain.vmid,
                                number(fields["tag"]), fields.get("store") == "1")
            self.lookups[fields["id"]] = lookup
            return
        if event == "complete":
            lookup = self.lookups[fields["id"]]
            self.check(fields, self.describe(unit.complete(lookup)))
            return
        if event == "walk":
            unit.run_walk(self.lookups[fields["id"]].walk)
            return
        if event == "handoff":
            lookup = self.lookups[fields["id"]]
            result = unit.hand_off(lookup.walk)
            if isinstance(result, FillEntry):
                self.fills[fields["id"]] = result
            self.check(fields, self.describe(result))
            return
        if event == "respond":
            self.check(fields, self.describe(unit.respond(self.fills[fields["id"]])))
            return
        if event == "write":
            written = unit.write_fill(self.fills[fields["id"]])
            self.check(fields, "written" if written else "dropped")
            return
        if event == "commit":
            unit.commit(number(fields["head"]))
            return
        if event == "squash":
            unit.squash(number(fields["tag"]))
            return
        if event == "broadcast":
            commit = fields.get("commit")
            squash = fields.get("squash")
            unit.broadcast(number(commit) if commit else None, number(squash) if squash else None)
            return
        if event == "invalidate":
            va = self.va(fields["va"]) if "va" in fields else 0
            unit.invalidate(number(fields["kind"]), vpn_of(va), unit.domain.asid,
                            unit.domain.vmid, sweep=fields.get("sweep", "yes") == "yes")
            return
        if event == "sweep_read":
            index = staging_index(self.va(fields["va"]))
            rows = row_of(index) + 1 - unit.inv.rows_read[bank_of(index)]
            unit.sweep_read(bank_of(index), rows)
            return
        if event == "sweep_clear":
            unit.sweep_clear(bank_of(staging_index(self.va(fields["va"]))))
            return
        if event == "sweep":
            unit.sweep()
            return
        if event == "flagged":
            self.check(fields, "yes" if self.fills[fields["id"]].flagged else "no")
            return
        if event == "ack":
            ready = unit.ack_ready()
            self.check(fields, "ready" if ready else "blocked")
            if ready:
                unit.acknowledge()
            return
        if event == "drain":
            issued = unit.issue_drain()
            if fields.get("complete", "1") == "1":
                unit.complete_drain()
            self.check(fields, str(len(issued)))
            return
        if event == "l2_done":
            unit.complete_drain()
            return
        if event == "hold":
            tracker = self.fills[fields["id"]].tracker
            held = None
            if unit.start_promotion(tracker):
                held = unit.finish_promotion(tracker)
            self.check(fields, "none" if held is None else self.page_name(held.vpn))
            return
        if event == "l2tlb":
            tracker = self.fills[fields["id"]].tracker
            try:
                sent = unit.accept_l2tlb(tracker)
                found = self.page_name(sent.vpn)
            except ModelError:
                found = "none"
            self.check(fields, found)
            return
        if event == "walk_cache":
            cached = unit.walk_cache.lookup(self.va(fields["va"]), unit.domain.asid,
                                            unit.domain.vmid, unit.domain.two_stage)
            self.check(fields, "miss" if cached is None else "hit")
            return
        if event == "promote":
            sent = unit.promote_all()
            names = [self.page_name(translation.vpn) for translation in sent]
            self.check(fields, ",".join(names) or "none")
            return
        if event == "staged":
            entry = unit.staged(self.va(fields["va"]))
            found = "none"
            if entry is not None:
                found = self.page_name(entry.vpn)
            self.check(fields, found)
            return
        if event == "accessed":
            addr = self.tables.leaf_addr(self.root, self.va(fields["va"]))
            self.check(fields, "1" if self.memory.words.get(addr, 0) & A else "0")
            return
        raise ScenarioError("unknown event " + event)

    def page_name(self, vpn):
        for name, va in self.pages.items():
            if vpn_of(va) == vpn:
                return name
        return "0x%09x" % vpn


def replay(path):
    """Replay a scenario for each revision it names; return the outcomes."""
    outcomes = {}
    for revision in Scenario.read_revisions(path):
        scenario = Scenario(path, revision)
        scenario.run()
        outcomes[revision] = scenario.log
    return outcomes
