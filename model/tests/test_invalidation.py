# Invalidation, inv_ack, the sweep and the fill-buffer erratum

import pytest

from conftest import ASID, LEAF, VMID, Bench
from tlb_model import (BANKS, SWEEP_ROWS, A, D, FillEntry, InvKind, ModelError, Status, Walk,
                       bank_of, row_of, staging_index, vpn_of)

VA = 0x0000_4000_1000
OTHER_PAGE = VA + (1 << 12)
SAME_WALK_CACHE_PAGE = VA + (5 << 12)
ALIAS = VA ^ (1 << 30)
KIND_CASES = [
    # kind, vpn, asid, vmid, staged entry dropped
    (InvKind.ALL, 0, 0, 0, True),
    (InvKind.VMID, 0, 0, VMID, True),
    (InvKind.VMID, 0, 0, VMID + 1, False),
    (InvKind.VMID_ASID, 0, ASID, VMID, True),
    (InvKind.VMID_ASID, 0, ASID + 1, VMID, False),
    (InvKind.VMID_VPN, vpn_of(VA), ASID + 7, VMID, True),
    (InvKind.VMID_VPN, vpn_of(OTHER_PAGE), ASID, VMID, False),
    (InvKind.VMID_ASID_VPN, vpn_of(VA), ASID, VMID, True),
    (InvKind.VMID_ASID_VPN, vpn_of(VA), ASID + 1, VMID, False),
    (5, 0, 0, 0, True),
    (6, 0, 0, 0, True),
    (7, 0, 0, 0, True),
]


@pytest.mark.parametrize("kind,vpn,asid,vmid,dropped", KIND_CASES)
def test_sweep_follows_the_kind(bench, kind, vpn, asid, vmid, dropped):
    bench.map(VA)
    bench.access(VA, 1)
    bench.unit.invalidate(kind, vpn, asid, vmid)
    assert (bench.unit.staged(VA) is None) == dropped
    assert bench.unit.ack_ready()
    bench.unit.acknowledge()
    assert bench.unit.inv is None


@pytest.mark.parametrize("kind,vpn,asid,vmid,dropped", [
    (InvKind.ALL, 0, 0, 0, True),
    (InvKind.VMID, 0, 0, VMID, True),
    (InvKind.VMID_ASID, 0, ASID + 1, VMID, False),
    (InvKind.VMID_VPN, vpn_of(SAME_WALK_CACHE_PAGE), 0, VMID, True),
    (InvKind.VMID_VPN, vpn_of(VA + (1 << 21)), 0, VMID, False),
    (InvKind.VMID_ASID_VPN, vpn_of(SAME_WALK_CACHE_PAGE), ASID, VMID, True),
    (InvKind.VMID_ASID_VPN, vpn_of(VA), ASID, VMID + 1, False),
])
def test_walk_cache_sweep_compares_va_47_21(bench, kind, vpn, asid, vmid, dropped):
    bench.map(VA)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.drain_all()
    assert bench.unit.walk_cache.lookup(VA, ASID, VMID, False) is not None
    bench.unit.invalidate(kind, vpn, asid, vmid)
    assert (bench.unit.walk_cache.lookup(VA, ASID, VMID, False) is None) == dropped


def test_walking_slot_that_matches_answers_retry(bench):
    bench.map(VA)
    walk = bench.lookup(VA, 1)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    assert bench.unit.finish_walk(walk).status == Status.RETRY
    assert bench.unit.staged(VA) is None
    assert not bench.unit.trackers


def test_ack_does_not_wait_for_walks(bench):
    bench.map(VA)
    bench.map(OTHER_PAGE)
    matching = bench.lookup(VA, 1)
    other = bench.lookup(OTHER_PAGE, 2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    assert bench.unit.ack_ready()
    bench.unit.acknowledge()
    assert bench.unit.finish_walk(matching).status == Status.RETRY
    assert bench.unit.finish_walk(other).status == Status.HIT
    assert bench.unit.staged(VA) is None


def test_walk_started_during_invalidation_is_matched_at_hand_off(bench):
    bench.map(VA)
    bench.unit.invalidate(InvKind.VMID, 0, 0, VMID)
    walk = bench.lookup(VA, 1)
    assert bench.unit.hand_off(walk).status == Status.RETRY


def test_lookup_accepted_before_holds_ack(bench):
    bench.map(VA)
    bench.access(VA, 1)
    lookup = bench.unit.issue(0, VA, ASID, VMID, 2)
    bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
    assert not bench.unit.ack_ready()
    assert bench.unit.complete(lookup).status == Status.RETRY
    assert bench.unit.ack_ready()


def test_squashed_lookup_releases_ack(bench):
    bench.map(VA)
    bench.unit.issue(0, VA, ASID, VMID, 2)
    bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
    bench.unit.squash(2)
    assert bench.unit.ack_ready()


def test_uncommitted_update_is_voided_but_chunk_stays_until_commit(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    assert len(bench.unit.chunks) == 1
    assert bench.unit.ack_ready()
    bench.unit.acknowledge()
    bench.unit.commit(2)
    assert bench.unit.drain_all() == []
    assert not bench.memory.words[leaf] & A
    assert bench.unit.promote_all() == []
    assert not bench.unit.chunks and not bench.unit.trackers


def test_voided_chunk_is_freed_by_squash(bench):
    bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1)
    bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
    bench.unit.squash(1)
    assert not bench.unit.chunks


def test_ack_waits_for_committed_update_of_matching_page(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1, store=True)
    bench.unit.commit(2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    assert not bench.unit.ack_ready()
    assert bench.unit.issue_drain() == [(1, leaf, A | D)]
    assert not bench.unit.ack_ready()
    with pytest.raises(ModelError):
        bench.unit.acknowledge()
    bench.unit.complete_drain()
    assert bench.memory.words[leaf] & (A | D) == A | D
    bench.unit.acknowledge()


def test_committed_update_of_other_page_does_not_hold_ack(bench):
    bench.map(VA, 0x123, LEAF)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(OTHER_PAGE), 0, VMID)
    assert bench.unit.ack_ready()


def test_committed_walk_cache_fill_of_matching_page_is_dropped(bench):
    bench.map(VA)
    bench.access(VA, 1)
    bench.unit.commit(2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(SAME_WALK_CACHE_PAGE), 0, VMID)
    bench.unit.drain_all()
    assert bench.unit.walk_cache.lookup(VA, ASID, VMID, False) is None


def test_walk_cache_fill_logged_during_a_matching_invalidation_is_voided(bench):
    bench.map(SAME_WALK_CACHE_PAGE)
    walk = bench.lookup(SAME_WALK_CACHE_PAGE, 2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    result = bench.unit.hand_off(walk)
    assert isinstance(result, FillEntry)
    assert [word.kind for word in result.chunk.words] == ["wc"]
    assert result.chunk.words[0].voided


def test_walk_cache_fill_of_another_region_is_kept(bench):
    bench.map(SAME_WALK_CACHE_PAGE)
    walk = bench.lookup(SAME_WALK_CACHE_PAGE, 2)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA + (1 << 21)), 0, VMID)
    result = bench.unit.hand_off(walk)
    assert not result.chunk.words[0].voided


def test_ack_waits_for_the_staging_sweep(any_bench):
    any_bench.map(VA)
    any_bench.access(VA, 1)
    any_bench.unit.invalidate(InvKind.ALL, 0, 0, 0, sweep=False)
    assert any_bench.unit.ack_blockers() == ["staging sweep has not ended"]
    for bank in range(BANKS):
        any_bench.unit.sweep_read(bank, SWEEP_ROWS)
    assert not any_bench.unit.ack_ready()
    for bank in range(BANKS):
        any_bench.unit.sweep_clear(bank)
    assert any_bench.unit.ack_ready()


def waiting_fill(revision, va=VA):
    """A finished walk waits in the fill buffer when the invalidation becomes active."""
    bench = Bench(revision)
    bench.map(va, 0x123)
    entry = bench.unit.hand_off(bench.lookup(va, 1))
    assert isinstance(entry, FillEntry)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID, sweep=False)
    return bench, entry


def sweep_through(bench, va):
    """Read and clear the rows of va's bank up to and including its row."""
    index = staging_index(va)
    bench.unit.sweep_read(bank_of(index), row_of(index) + 1)
    bench.unit.sweep_clear(bank_of(index))


def test_a0_waiting_fill_written_behind_the_sweep_stays_after_ack():
    bench, entry = waiting_fill("A0")
    sweep_through(bench, VA)
    assert bench.unit.write_fill(entry)
    bench.unit.sweep()
    assert bench.unit.respond(entry).status == Status.HIT
    bench.unit.acknowledge()
    assert bench.unit.staged(VA) is not None
    assert bench.lookup(VA, 2).status == Status.HIT


def test_a0_waiting_fill_written_ahead_of_the_sweep_is_cleared():
    bench, entry = waiting_fill("A0")
    assert bench.unit.write_fill(entry)
    sweep_through(bench, VA)
    assert bench.unit.staged(VA) is None


def test_a0_waiting_fill_written_after_ack_stages_a_stale_translation():
    bench, entry = waiting_fill("A0")
    bench.unit.sweep()
    bench.unit.acknowledge()
    assert bench.unit.write_fill(entry)
    assert bench.unit.respond(entry).status == Status.HIT
    assert bench.lookup(VA, 2).status == Status.HIT


def test_a0_stale_fill_links_and_promotes_after_ack():
    bench, entry = waiting_fill("A0")
    bench.unit.respond(entry)
    bench.unit.commit(2)
    bench.unit.drain_all()
    bench.unit.sweep()
    bench.unit.acknowledge()
    assert bench.unit.write_fill(entry)
    assert entry.tracker.fill_state == "linked"
    assert [sent.vpn for sent in bench.unit.promote_all()] == [vpn_of(VA)]


def test_a0_workaround_removes_the_stale_translation():
    bench, entry = waiting_fill("A0")
    sweep_through(bench, VA)
    bench.unit.write_fill(entry)
    bench.unit.sweep()
    bench.unit.acknowledge()
    bench.unit.flush_staging()
    assert bench.unit.staged(VA) is None
    assert isinstance(bench.lookup(VA, 2), Walk)


def test_b0_flag_drops_the_waiting_fill_and_answers_retry():
    bench, entry = waiting_fill("B0")
    assert entry.flagged
    sweep_through(bench, VA)
    assert not bench.unit.write_fill(entry)
    assert bench.unit.respond(entry).status == Status.RETRY
    bench.unit.sweep()
    bench.unit.acknowledge()
    assert bench.unit.staged(VA) is None
    assert entry.tracker.fill_state == "unlinked"


def test_b0_flagged_entry_answers_retry_after_its_write():
    bench = Bench("B0")
    bench.map(VA, 0x123)
    entry = bench.unit.hand_off(bench.lookup(VA, 1))
    assert bench.unit.write_fill(entry)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID)
    assert bench.unit.respond(entry).status == Status.RETRY
    assert bench.unit.staged(VA) is None


@pytest.mark.parametrize("kind,vmid,flagged", [
    (InvKind.ALL, VMID + 1, True),
    (6, VMID + 1, True),
    (InvKind.VMID_VPN, VMID, True),
    (InvKind.VMID_ASID, VMID + 1, False),
])
def test_b0_flag_matches_vmid_or_all(kind, vmid, flagged):
    bench = Bench("B0")
    bench.map(VA, 0x123)
    entry = bench.unit.hand_off(bench.lookup(VA, 1))
    bench.unit.invalidate(kind, vpn_of(OTHER_PAGE), ASID + 1, vmid)
    assert entry.flagged == flagged


def test_b0_flag_drops_a_waiting_fill_that_only_shares_the_vmid():
    bench = Bench("B0")
    bench.map(VA, 0x123)
    entry = bench.unit.hand_off(bench.lookup(VA, 1))
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(OTHER_PAGE), 0, VMID)
    assert bench.unit.respond(entry).status == Status.RETRY
    bench.unit.acknowledge()
    assert not bench.unit.write_fill(entry)
    assert entry.tracker.fill_state == "unlinked"


@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_walk_of_another_page_handed_off_during_the_invalidation_is_staged(revision):
    bench = Bench(revision)
    bench.map(OTHER_PAGE, 0x123)
    walk = bench.lookup(OTHER_PAGE, 1)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID, sweep=False)
    entry = bench.unit.hand_off(walk)
    assert isinstance(entry, FillEntry)
    assert not entry.flagged
    assert bench.unit.respond(entry).status == Status.HIT
    assert bench.unit.write_fill(entry)
    bench.unit.sweep()
    bench.unit.acknowledge()
    assert bench.unit.staged(OTHER_PAGE) is not None


@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_fill_between_the_sweep_read_and_its_clear_keeps_its_row(revision):
    bench = Bench(revision)
    bench.map(VA, 0x123)
    bench.map(ALIAS, 0x456)
    assert staging_index(ALIAS) == staging_index(VA)
    bench.access(VA, 1)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID, sweep=False)
    entry = bench.unit.hand_off(bench.lookup(ALIAS, 2))
    index = staging_index(VA)
    bench.unit.sweep_read(bank_of(index), row_of(index) + 1)
    assert bench.unit.write_fill(entry)
    bench.unit.sweep_clear(bank_of(index))
    bench.unit.sweep()
    bench.unit.respond(entry)
    bench.unit.acknowledge()
    assert bench.unit.staged(ALIAS) is entry.translation


@pytest.mark.parametrize("revision", ["A0", "B0"])
def test_clear_without_a_fill_after_the_read_drops_the_row(revision):
    bench = Bench(revision)
    bench.map(VA, 0x123)
    bench.access(VA, 1)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, VMID, sweep=False)
    index = staging_index(VA)
    bench.unit.sweep_read(bank_of(index), row_of(index) + 1)
    assert bench.unit.staged(VA) is not None
    bench.unit.sweep_clear(bank_of(index))
    assert bench.unit.staged(VA) is None


def test_second_invalidation_waits_for_ack(bench):
    bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
    with pytest.raises(ModelError):
        bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
