# Page-table walks

import pytest

from conftest import ASID, LEAF, VMID
from tlb_model import (A, D, G, R, U, V, W, X, PageTableMemory, TableBuilder, TwoStageBuilder,
                       Walker, make_pte, pte_addr)
from tlb_model.unit import Domain
from tlb_model.walk_cache import WalkCache

VA = 0x0000_1234_5678_9000 & ((1 << 48) - 1)


def single_stage():
    memory = PageTableMemory()
    tables = TableBuilder(memory)
    root = tables.new_table()
    return memory, tables, root, Domain(ASID, VMID, root, 0, False)


def index(va, level):
    return (va >> (12 + 9 * level)) & 0x1FF


def test_four_level_walk_reads_each_level_in_order():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x0ABCDEF, LEAF | A | D)
    outcome = Walker(memory).walk(VA, False, domain)
    assert not outcome.fault
    assert len(outcome.reads) == 4
    assert outcome.reads[0] == pte_addr(root, index(VA, 3))
    table = root
    for level in (3, 2, 1, 0):
        addr = pte_addr(table, index(VA, level))
        assert outcome.reads[3 - level] == addr
        table = memory.words[addr] >> 10 & ((1 << 28) - 1)
    assert outcome.ppn == 0x0ABCDEF
    assert outcome.perm == LEAF | A | D
    assert outcome.ad_mask == 0


@pytest.mark.parametrize("level", [1, 2, 3])
def test_superpage_is_splintered_to_4k(level):
    memory, tables, root, domain = single_stage()
    base = 0x0FF0000 & ~((1 << (9 * level)) - 1)
    tables.map(root, VA, base, LEAF | A, level=level)
    outcome = Walker(memory).walk(VA, False, domain)
    low = (VA >> 12) & ((1 << (9 * level)) - 1)
    assert outcome.ppn == base | low
    assert len(outcome.reads) == 4 - level


@pytest.mark.parametrize("flags", [0, R | W, W, W | X | V])
def test_invalid_or_write_only_pte_faults(flags):
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, flags)
    outcome = Walker(memory).walk(VA, False, domain)
    assert outcome.fault
    assert outcome.ad_mask == 0
    assert outcome.walk_cache_fill is None


def test_pointer_at_level_zero_faults():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, V)
    assert Walker(memory).walk(VA, False, domain).fault


def test_l2_error_faults():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, LEAF | A)
    memory.error_addrs.add(pte_addr(root, index(VA, 3)))
    assert Walker(memory).walk(VA, False, domain).fault


def test_load_with_accessed_clear_logs_accessed():
    memory, tables, root, domain = single_stage()
    leaf = tables.map(root, VA, 0x123, LEAF)
    outcome = Walker(memory).walk(VA, False, domain)
    assert outcome.ad_mask == A
    assert outcome.leaf_addr == leaf
    assert outcome.perm & A and not outcome.perm & D


def test_store_with_dirty_clear_logs_accessed_and_dirty():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, LEAF | A)
    outcome = Walker(memory).walk(VA, True, domain)
    assert outcome.ad_mask == A | D
    assert outcome.perm & D


def test_load_with_dirty_clear_logs_nothing():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, LEAF | A)
    outcome = Walker(memory).walk(VA, False, domain)
    assert outcome.ad_mask == 0
    assert not outcome.perm & D


def two_stage(guest_flags=LEAF | G, data_host_flags=V | R | X | U | A | D):
    memory = PageTableMemory()
    builder = TwoStageBuilder(memory)
    guest_root = builder.new_guest_table()
    builder.map(guest_root, VA, 0x5000, guest_flags)
    builder.map_host(0x5000, 0x9999, data_host_flags)
    domain = Domain(ASID, VMID, guest_root, builder.host_root, True)
    return memory, builder, domain


def test_two_stage_walk_takes_24_reads():
    memory, builder, domain = two_stage()
    outcome = Walker(memory).walk(VA, False, domain)
    assert not outcome.fault
    assert len(outcome.reads) == 24
    assert outcome.ppn == 0x9999


def test_two_stage_permission_is_and_of_both_leaves_with_guest_accessed_dirty():
    memory, builder, domain = two_stage()
    outcome = Walker(memory).walk(VA, False, domain)
    assert outcome.perm & (R | W | X | U) == R | X | U
    assert outcome.perm & G
    assert outcome.perm & A and not outcome.perm & D
    assert outcome.ad_mask == A
    guest_leaf = outcome.leaf_addr
    assert memory.words[guest_leaf] & 0xFF == LEAF | G


def test_two_stage_host_fault_faults():
    memory, builder, domain = two_stage(data_host_flags=0)
    assert Walker(memory).walk(VA, False, domain).fault


def test_walk_cache_fill_holds_level_zero_table():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, LEAF | A)
    cache = WalkCache()
    first = Walker(memory).walk(VA, False, domain, cache)
    fill = first.walk_cache_fill
    assert fill is not None and not first.walk_cache_hit
    assert pte_addr(fill.next_ppn, index(VA, 0)) == first.reads[-1]
    cache.fill(fill)
    second = Walker(memory).walk(VA, False, domain, cache)
    assert second.walk_cache_hit
    assert second.reads == [first.reads[-1]]
    assert second.walk_cache_fill is None
    assert second.ppn == first.ppn


def test_walk_cache_hit_in_two_stage_takes_5_reads():
    memory, builder, domain = two_stage()
    cache = WalkCache()
    first = Walker(memory).walk(VA, False, domain, cache)
    cache.fill(first.walk_cache_fill)
    second = Walker(memory).walk(VA, False, domain, cache)
    assert second.walk_cache_hit
    assert len(second.reads) == 5
    assert second.ppn == first.ppn


def test_walk_cache_entry_matches_domain_and_stage():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x123, LEAF | A)
    cache = WalkCache()
    cache.fill(Walker(memory).walk(VA, False, domain, cache).walk_cache_fill)
    assert cache.lookup(VA, ASID, VMID, False) is not None
    assert cache.lookup(VA, ASID + 1, VMID, False) is None
    assert cache.lookup(VA, ASID, VMID + 1, False) is None
    assert cache.lookup(VA, ASID, VMID, True) is None
    assert cache.lookup(VA ^ (1 << 21), ASID, VMID, False) is None
    assert cache.lookup(VA ^ (1 << 20), ASID, VMID, False) is not None


def test_superpage_at_level_one_gives_no_walk_cache_fill():
    memory, tables, root, domain = single_stage()
    tables.map(root, VA, 0x200, LEAF | A, level=1)
    outcome = Walker(memory).walk(VA, False, domain, WalkCache())
    assert outcome.walk_cache_fill is None


def test_walk_cache_replaces_least_recently_used_way():
    memory, tables, root, domain = single_stage()
    cache = WalkCache()
    vas = [VA + (way << 26) for way in range(5)]
    for va in vas:
        tables.map(root, va, 0x123, LEAF | A)
        cache.fill(Walker(memory).walk(va, False, domain, cache).walk_cache_fill)
    assert cache.lookup(vas[0], ASID, VMID, False) is None
    assert all(cache.lookup(va, ASID, VMID, False) is not None for va in vas[1:])


def test_pte_format_places_ppn_at_bit_10():
    assert make_pte(0xFFFFFFF, V) == (0xFFFFFFF << 10) | 1
