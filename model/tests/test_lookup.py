# Lookups, hits, faults and retries

from conftest import ASID, LEAF, VMID, Bench
from tlb_model import A, D, FillEntry, Status, Walk, staging_index

VA = 0x7F12_3456_7ABC


def test_miss_walks_then_hits(bench):
    bench.map(VA, 0x0456789)
    first = bench.lookup(VA, 1)
    assert isinstance(first, Walk)
    response = bench.unit.finish_walk(first)
    assert response.status == Status.HIT
    assert response.pa == (0x0456789 << 12) | 0xABC
    assert response.perm == LEAF | A | D
    second = bench.lookup(VA, 2)
    assert second.status == Status.HIT
    assert second.pa == response.pa


def test_hit_needs_asid_vmid_and_tag(bench):
    bench.map(VA, 0x0456789)
    bench.access(VA, 1)
    assert isinstance(bench.lookup(VA, 2, asid=ASID + 1), Walk)
    assert isinstance(bench.lookup(VA, 3, vmid=VMID + 1), Walk)
    alias = VA ^ (1 << 30)
    assert staging_index(alias) == staging_index(VA)
    assert isinstance(bench.lookup(alias, 4), Walk)


def test_fault_stages_nothing_and_logs_nothing(bench):
    bench.map(VA, 0x0456789, 0)
    response = bench.access(VA, 1)
    assert response.status == Status.FAULT
    assert bench.unit.staged(VA) is None
    assert not bench.unit.trackers and not bench.unit.chunks


def test_miss_without_free_slot_retries():
    bench = Bench(walk_slots=4)
    walks = []
    for tag in range(4):
        va = VA + (tag << 12)
        bench.map(va, 0x100 + tag)
        walks.append(bench.lookup(va, tag))
    assert all(isinstance(walk, Walk) for walk in walks)
    assert bench.unit.busy_slots() == 4
    assert bench.lookup(VA + (9 << 12), 9).status == Status.RETRY
    bench.unit.finish_walk(walks[0])
    assert isinstance(bench.lookup(VA + (9 << 12), 9), Walk)


def test_store_hit_with_dirty_clear_walks_to_set_dirty(bench):
    leaf = bench.map(VA, 0x0456789, LEAF | A)
    assert bench.access(VA, 1).perm & D == 0
    result = bench.lookup(VA, 2, store=True)
    assert isinstance(result, Walk)
    response = bench.unit.finish_walk(result)
    assert response.perm & D
    bench.unit.commit(3)
    assert bench.unit.drain_all() == [(1, leaf, A | D)]
    assert bench.memory.words[leaf] & D


def test_store_hit_with_dirty_set_hits(bench):
    bench.map(VA, 0x0456789, LEAF | A | D)
    bench.access(VA, 1)
    assert bench.lookup(VA, 2, store=True).status == Status.HIT


def test_walk_without_update_or_fill_takes_no_chunk(bench):
    bench.map(VA, 0x0456789, LEAF | A | D)
    bench.unit.set_walk_cache_enable(False)
    bench.access(VA, 1)
    assert len(bench.unit.trackers) == 1
    assert not bench.unit.chunks


def test_walk_uses_at_most_three_log_words(bench):
    bench.map(VA, 0x0456789, LEAF)
    entry = bench.unit.hand_off(bench.lookup(VA, 1, store=True))
    assert isinstance(entry, FillEntry)
    assert [word.kind for word in entry.chunk.words] == ["ad", "wc"]


def test_walk_cache_disable_stops_lookup_and_fill(bench):
    bench.map(VA, 0x0456789)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.drain_all()
    bench.unit.flush_staging()
    bench.unit.set_walk_cache_enable(False)
    walk = bench.lookup(VA, 3)
    bench.unit.run_walk(walk)
    assert len(walk.outcome.reads) == 4
    assert walk.outcome.walk_cache_fill is None
    bench.unit.set_walk_cache_enable(True)
    bench.unit.finish_walk(walk)
    walk = bench.lookup(VA + (1 << 12), 4)
    bench.map(VA + (1 << 12), 0x0456790)
    bench.unit.run_walk(walk)
    assert len(walk.outcome.reads) == 1
