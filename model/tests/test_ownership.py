# Owner rules, commit, squash and the ROB head

from conftest import LEAF, Bench
from tlb_model import A, D, FillEntry, Status, Walk

VA = 0x0000_4000_1000


def tracker_of(bench, va):
    index = (va >> 12) & 0x1FF
    return bench.unit._tracker_for_row(index)


def test_older_hit_without_pending_takes_ownership(bench):
    bench.map(VA)
    bench.access(VA, 0x020)
    assert bench.lookup(VA, 0x010).status == Status.HIT
    assert tracker_of(bench, VA).owner == 0x010
    bench.unit.squash(0x020)
    assert bench.unit.staged(VA) is not None
    bench.unit.commit(0x011)
    assert len(bench.unit.promote_all()) == 1


def test_younger_hit_uses_entry_unchanged(bench):
    bench.map(VA)
    bench.access(VA, 0x020)
    assert bench.lookup(VA, 0x030).status == Status.HIT
    assert tracker_of(bench, VA).owner == 0x020


def test_older_hit_on_younger_pending_entry_walks_and_logs_its_own_update(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 0x020)
    younger = tracker_of(bench, VA)
    assert bench.unit.staged(VA).pending
    result = bench.lookup(VA, 0x010)
    assert isinstance(result, Walk)
    entry = bench.unit.hand_off(result)
    assert isinstance(entry, FillEntry)
    assert entry.chunk.ad_word.addr == leaf
    assert younger.owner == 0x020 and younger.chunk is not None
    bench.unit.respond(entry)
    bench.unit.write_fill(entry)
    assert younger.fill_state == "unlinked"
    assert tracker_of(bench, VA).owner == 0x010

    # Squash the younger owner: its chunk goes, the older row stays
    bench.unit.squash(0x020)
    assert younger.ident not in bench.unit.trackers
    assert bench.unit.staged(VA) is not None
    bench.unit.commit(0x011)
    assert bench.unit.drain_all() == [(1, leaf, A)]


def test_younger_hit_on_older_pending_entry_uses_it(bench):
    bench.map(VA, 0x123, LEAF)
    bench.access(VA, 0x010)
    assert bench.lookup(VA, 0x020).status == Status.HIT
    assert tracker_of(bench, VA).owner == 0x010


def test_squash_of_owner_drops_chunk_and_pending_entry(bench):
    bench.map(VA, 0x123, LEAF)
    bench.access(VA, 0x020)
    bench.unit.squash(0x01F)
    assert not bench.unit.trackers and not bench.unit.chunks
    assert bench.unit.staged(VA) is None
    bench.unit.commit(0x040)
    assert bench.unit.drain_all() == []


def test_squash_of_owner_keeps_entry_without_pending(bench):
    bench.map(VA, 0x123, LEAF | A | D)
    bench.access(VA, 0x020)
    bench.unit.squash(0x020)
    assert not bench.unit.trackers
    assert bench.unit.staged(VA) is not None
    assert bench.lookup(VA, 0x021).status == Status.HIT
    bench.unit.commit(0x030)
    assert bench.unit.promote_all() == []


def test_commit_clears_pending_and_drains(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 0x020)
    bench.unit.commit(0x021)
    assert not bench.unit.staged(VA).pending
    assert bench.unit.drain_all() == [(1, leaf, A)]
    assert bench.memory.words[leaf] & A
    sent = bench.unit.promote_all()
    assert [t.ppn for t in sent] == [0x123]
    assert bench.unit.staged(VA).promoted
    assert not bench.unit.trackers and not bench.unit.chunks


def test_commit_applies_before_squash_in_one_cycle(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 0x005, store=True)
    bench.unit.broadcast(commit_tag=0x007, squash_tag=0x006)
    assert bench.unit.drain_all() == [(1, leaf, A | D)]


def test_committed_entry_survives_squash_after_tag_wrap(bench):
    leaf = bench.map(VA, 0x123, LEAF | A)
    bench.access(VA, 0x005, store=True)
    bench.unit.commit(0x007)
    bench.unit.squash(0x106)
    assert bench.unit.drain_all() == [(1, leaf, A | D)]
    assert len(bench.unit.promote_all()) == 1


def test_commit_and_squash_same_cycle_after_wrap(bench):
    leaf = bench.map(VA, 0x123, LEAF | A)
    bench.access(VA, 0x005, store=True)
    bench.unit.broadcast(commit_tag=0x007, squash_tag=0x106)
    assert bench.unit.drain_all() == [(1, leaf, A | D)]


def exhaust(bench, count, first_tag):
    for number in range(count):
        va = VA + ((number + 1) << 12)
        bench.map(va, 0x200 + number, LEAF)
        assert bench.access(va, first_tag + number).status == Status.HIT


def test_last_tracker_entry_goes_only_to_the_head():
    bench = Bench(tracker_entries=3, log_chunks=8)
    bench.unit.commit(0x010)
    exhaust(bench, 2, 0x011)
    bench.map(VA, 0x123, LEAF)
    assert bench.access(VA, 0x014).status == Status.RETRY
    response = bench.access(VA, 0x010)
    assert response.status == Status.HIT
    head = tracker_of(bench, VA)
    assert head.committed and head.chunk.committed


def test_last_chunk_goes_only_to_the_head():
    bench = Bench(tracker_entries=8, log_chunks=3)
    bench.unit.commit(0x010)
    exhaust(bench, 2, 0x011)
    bench.map(VA, 0x123, LEAF)
    assert bench.access(VA, 0x014).status == Status.RETRY
    assert bench.access(VA, 0x010).status == Status.HIT


def test_head_walk_commits_at_once_and_survives_its_squash():
    bench = Bench()
    leaf = bench.map(VA, 0x123, LEAF)
    bench.unit.commit(0x010)
    bench.access(VA, 0x010)
    assert not bench.unit.staged(VA).pending
    bench.unit.squash(0x010)
    assert bench.unit.drain_all() == [(1, leaf, A)]


def test_no_chunk_needed_when_no_update_and_cache_hit():
    bench = Bench(tracker_entries=8, log_chunks=1)
    bench.map(VA, 0x123, LEAF | A)
    bench.unit.set_walk_cache_enable(False)
    assert bench.access(VA, 0x011).status == Status.HIT
    assert not bench.unit.chunks
