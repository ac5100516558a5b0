# Domain switch, flush, reset and two-stage lookups

from conftest import ASID, LEAF, VMID
from tlb_model import (A, D, FillEntry, PageTableMemory, R, StagingUnit, Status, TwoStageBuilder,
                       U, V, Walk, X)

VA = 0x0000_4000_1000


def test_switch_clears_every_row_and_steps_the_generation(bench):
    bench.map(VA)
    bench.access(VA, 1)
    generation = bench.unit.generation
    bench.unit.switch(ASID, VMID, bench.root, 0)
    assert bench.unit.generation == (generation + 1) & 0xFF
    assert not any(bench.unit.valid)
    assert isinstance(bench.lookup(VA, 2), Walk)


def test_generation_wraps_at_256(bench):
    for _ in range(256):
        bench.unit.flush_staging()
    assert bench.unit.generation == 1


def test_fill_of_older_generation_is_dropped_and_answers_retry(bench):
    bench.map(VA)
    entry = bench.unit.hand_off(bench.lookup(VA, 1))
    bench.unit.switch(ASID, VMID, bench.root, 0)
    assert bench.unit.respond(entry).status == Status.RETRY
    assert not bench.unit.write_fill(entry)
    assert bench.unit.staged(VA) is None
    assert entry.tracker.fill_state == "unlinked"


def test_walk_finishing_after_switch_answers_retry(bench):
    bench.map(VA)
    walk = bench.lookup(VA, 1)
    bench.unit.switch(ASID, VMID, bench.root, 0)
    assert bench.unit.finish_walk(walk).status == Status.RETRY
    assert not bench.unit.trackers


def test_committed_chunks_drain_across_a_switch(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.switch(ASID + 1, VMID, bench.root, 0)
    assert bench.unit.drain_all() == [(1, leaf, A)]
    assert bench.unit.promote_all() == []
    assert not bench.unit.trackers and not bench.unit.chunks


def test_uncommitted_owner_still_commits_or_squashes_after_a_switch(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1)
    bench.unit.flush_staging()
    bench.unit.commit(2)
    assert bench.unit.drain_all() == [(1, leaf, A)]


def test_flush_keeps_the_domain(bench):
    bench.map(VA)
    bench.access(VA, 1)
    domain = bench.unit.domain
    bench.unit.flush_staging()
    assert bench.unit.domain == domain
    assert bench.unit.staged(VA) is None


def test_walk_cache_flush_clears_entries(bench):
    bench.map(VA)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.drain_all()
    bench.unit.flush_walk_cache()
    assert list(bench.unit.walk_cache.entries()) == []


def test_reset_empties_every_structure(bench):
    bench.map(VA)
    bench.access(VA, 1)
    bench.unit.set_walk_cache_enable(False)
    bench.unit.reset()
    assert not any(bench.unit.valid)
    assert not bench.unit.trackers and not bench.unit.chunks and not bench.unit.walks
    assert bench.unit.walk_cache_enable
    assert bench.unit.generation == 0


def test_two_stage_lookup_walks_24_reads_and_stages_host_page():
    memory = PageTableMemory()
    builder = TwoStageBuilder(memory)
    guest_root = builder.new_guest_table()
    guest_leaf = builder.map(guest_root, VA, 0x5000, LEAF)
    builder.map_host(0x5000, 0x9999, V | R | X | U | A | D)
    unit = StagingUnit(memory)
    unit.switch(ASID, VMID, guest_root, builder.host_root, two_stage=True)
    walk = unit.lookup(0, VA, ASID, VMID, 1)
    unit.run_walk(walk)
    assert len(walk.outcome.reads) == 24
    entry = unit.hand_off(walk)
    assert isinstance(entry, FillEntry)
    response = unit.respond(entry)
    assert response.pa == (0x9999 << 12) | (VA & 0xFFF)
    assert response.perm & (R | X | U) == R | X | U and not response.perm & 0x4
    unit.write_fill(entry)
    unit.commit(2)
    assert unit.drain_all() == [(1, guest_leaf, A)]
    builder.map(guest_root, VA + (1 << 12), 0x5000, LEAF | A)
    walk = unit.lookup(0, VA + (1 << 12), ASID, VMID, 3)
    unit.run_walk(walk)
    assert walk.outcome.walk_cache_hit
    assert len(walk.outcome.reads) == 5
