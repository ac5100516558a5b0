# Shared fixtures

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

from tlb_model import (A, D, R, U, V, W, X, PageTableMemory, StagingUnit,  # noqa: E402
                       TableBuilder)

ASID = 0x11
VMID = 0x22
LEAF = V | R | W | X | U


class Bench:
    """One single-stage domain with helpers to map pages."""

    def __init__(self, revision="A0", **sizes):
        self.memory = PageTableMemory()
        self.tables = TableBuilder(self.memory)
        self.root = self.tables.new_table()
        self.unit = StagingUnit(self.memory, revision=revision, **sizes)
        self.unit.switch(ASID, VMID, self.root, 0)

    def map(self, va, ppn=0x123, flags=LEAF | A | D, level=0):
        return self.tables.map(self.root, va, ppn, flags, level)

    def leaf(self, va):
        return self.tables.leaf_addr(self.root, va)

    def access(self, va, tag, store=False, port=0, asid=ASID, vmid=VMID):
        return self.unit.access(port, va, asid, vmid, tag, store)

    def lookup(self, va, tag, store=False, port=0, asid=ASID, vmid=VMID):
        return self.unit.lookup(port, va, asid, vmid, tag, store)


@pytest.fixture
def bench():
    return Bench()


@pytest.fixture(params=["A0", "B0"])
def any_bench(request):
    return Bench(request.param)
