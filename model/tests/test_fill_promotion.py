# Fills, row links and promotion

import pytest

from conftest import LEAF, Bench
from tlb_model import A, D, FillEntry, InvKind, ModelError, Status, staging_index, vpn_of

VA = 0x0000_4000_1000
ALIAS = VA ^ (1 << 30)


def test_aliasing_fill_unlinks_older_entry_which_promotes_nothing(bench):
    bench.map(VA, 0x123)
    bench.map(ALIAS, 0x456)
    assert staging_index(VA) == staging_index(ALIAS)
    bench.access(VA, 0x040)
    first = bench.unit._tracker_for_row(staging_index(VA))
    bench.access(ALIAS, 0x060)
    assert first.fill_state == "unlinked"
    bench.unit.squash(0x050)
    bench.unit.commit(0x041)
    assert bench.unit.promote_all() == []
    assert bench.unit.staged(ALIAS) is not None


def test_unlinked_entry_still_drains_and_its_squash_clears_nothing(bench):
    leaf = bench.map(VA, 0x123, LEAF)
    bench.map(ALIAS, 0x456, LEAF | A | D)
    bench.access(VA, 0x040)
    bench.access(ALIAS, 0x060)
    bench.unit.commit(0x041)
    assert (1, leaf, A) in bench.unit.drain_all()
    bench.unit.squash(0x041)
    assert bench.unit.staged(ALIAS) is not None


def test_promotion_waits_for_the_fill(bench):
    bench.map(VA, 0x123)
    entry = bench.unit.hand_off(bench.lookup(VA, 0x010))
    bench.unit.respond(entry)
    bench.unit.commit(0x011)
    tracker = entry.tracker
    with pytest.raises(ModelError):
        bench.unit.start_promotion(tracker)
    assert bench.unit.promote_all() == []
    bench.unit.write_fill(entry)
    assert len(bench.unit.promote_all()) == 1


def test_suppressed_fill_leaves_entry_unlinked():
    bench = Bench("B0")
    bench.map(VA, 0x123)
    entry = bench.unit.hand_off(bench.lookup(VA, 0x010))
    bench.unit.respond(entry)
    bench.unit.invalidate(InvKind.ALL, 0, 0, 0)
    assert not bench.unit.write_fill(entry)
    assert entry.tracker.fill_state == "unlinked"
    bench.unit.acknowledge()
    bench.unit.commit(0x011)
    bench.unit.drain_all()
    assert bench.unit.promote_all() == []
    assert bench.unit.staged(VA) is None


def test_link_is_set_only_by_the_entry_own_fill(bench):
    bench.map(VA, 0x123)
    bench.map(ALIAS, 0x456)
    mine = bench.unit.hand_off(bench.lookup(VA, 0x010))
    other = bench.unit.hand_off(bench.lookup(ALIAS, 0x011))
    bench.unit.write_fill(other)
    assert mine.tracker.fill_state == "waiting"
    bench.unit.write_fill(mine)
    assert mine.tracker.fill_state == "linked"
    assert other.tracker.fill_state == "unlinked"


@pytest.mark.parametrize("clear", ["sweep", "squash", "switch", "flush", "overwrite"])
def test_lookup_answers_retry_when_its_row_is_cleared_in_flight(clear):
    bench = Bench()
    bench.map(VA, 0x123, LEAF)
    bench.map(ALIAS, 0x456)
    bench.access(VA, 0x040)
    lookup = bench.unit.issue(0, VA, bench.unit.domain.asid, bench.unit.domain.vmid, 0x050)
    if clear == "sweep":
        bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, bench.unit.domain.vmid)
    elif clear == "squash":
        bench.unit.squash(0x040)
    elif clear == "switch":
        domain = bench.unit.domain
        bench.unit.switch(domain.asid, domain.vmid, domain.guest_root, 0)
    elif clear == "flush":
        bench.unit.flush_staging()
    else:
        bench.access(ALIAS, 0x045)
    if clear == "squash":
        assert bench.unit.complete(lookup) is None
        return
    assert bench.unit.complete(lookup).status == Status.RETRY


def test_lookup_that_read_an_empty_row_still_walks_after_a_fill(bench):
    bench.map(VA, 0x123)
    bench.map(ALIAS, 0x456)
    lookup = bench.unit.issue(0, VA, bench.unit.domain.asid, bench.unit.domain.vmid, 0x050)
    bench.access(ALIAS, 0x045)
    assert bench.unit.complete(lookup) is not None
    assert lookup.response is None


def test_promotion_read_of_swept_row_holds_ack_and_is_read_again(bench):
    bench.map(VA, 0x123)
    bench.access(VA, 0x010)
    bench.unit.commit(0x011)
    tracker = bench.unit._tracker_for_row(staging_index(VA))
    assert bench.unit.start_promotion(tracker)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, bench.unit.domain.vmid)
    assert not bench.unit.ack_ready()
    assert bench.unit.finish_promotion(tracker) is None
    assert tracker.promotion == "none"
    assert bench.unit.ack_ready()
    assert not bench.unit.start_promotion(tracker)
    assert not bench.unit.trackers


def test_promotion_read_of_swept_row_promotes_nothing(bench):
    bench.map(VA, 0x123)
    bench.access(VA, 0x010)
    bench.unit.commit(0x011)
    tracker = bench.unit._tracker_for_row(staging_index(VA))
    bench.unit.start_promotion(tracker)
    bench.unit.invalidate(InvKind.VMID_VPN, vpn_of(VA), 0, bench.unit.domain.vmid)
    assert bench.unit.finish_promotion(tracker) is None
    assert bench.unit.promote_all() == []
    assert not bench.unit.trackers


def test_held_fill_is_withdrawn_by_matching_invalidation(bench):
    bench.map(VA, 0x123)
    bench.access(VA, 0x010)
    bench.unit.commit(0x011)
    tracker = bench.unit._tracker_for_row(staging_index(VA))
    bench.unit.start_promotion(tracker)
    assert bench.unit.finish_promotion(tracker) is not None
    bench.unit.invalidate(InvKind.VMID, 0, 0, bench.unit.domain.vmid)
    with pytest.raises(ModelError):
        bench.unit.accept_l2tlb(tracker)
    assert bench.unit.l2tlb == []


def test_held_fill_is_withdrawn_by_domain_switch(bench):
    bench.map(VA, 0x123)
    bench.access(VA, 0x010)
    bench.unit.commit(0x011)
    tracker = bench.unit._tracker_for_row(staging_index(VA))
    bench.unit.start_promotion(tracker)
    bench.unit.finish_promotion(tracker)
    bench.unit.flush_staging()
    with pytest.raises(ModelError):
        bench.unit.accept_l2tlb(tracker)


def test_squash_between_hand_off_and_response_gives_no_response(bench):
    bench.map(VA, 0x123, LEAF)
    entry = bench.unit.hand_off(bench.lookup(VA, 0x010))
    assert isinstance(entry, FillEntry)
    bench.unit.squash(0x010)
    assert bench.unit.respond(entry) is None
    assert not bench.unit.write_fill(entry)
    assert bench.unit.staged(VA) is None
    assert not bench.unit.trackers


def test_squashed_walk_stays_busy_until_its_read_returns():
    bench = Bench(walk_slots=4)
    bench.map(VA, 0x123)
    walk = bench.lookup(VA, 0x010)
    bench.unit.squash(0x010)
    assert bench.unit.busy_slots() == 1
    assert bench.unit.finish_walk(walk) is None
    assert bench.unit.busy_slots() == 0
