"""Page tables and walks"""

from dataclasses import dataclass, field

# Permission and PTE flag bits
V = 1 << 0
R = 1 << 1
W = 1 << 2
X = 1 << 3
U = 1 << 4
G = 1 << 5
A = 1 << 6
D = 1 << 7
RWXU = R | W | X | U

PPN_MASK = (1 << 28) - 1
LEVELS = 4
SET_BITS_OP = 1


class WalkFault(Exception):
    """A walk ended in a fault."""


def make_pte(ppn, flags):
    return ((ppn & PPN_MASK) << 10) | (flags & 0xFF)


def pte_ppn(pte):
    return (pte >> 10) & PPN_MASK


def pte_flags(pte):
    return pte & 0xFF


def pte_addr(table_ppn, index):
    return ((table_ppn & PPN_MASK) << 12) | ((index & 0x1FF) << 3)


def vpn_index(va, level):
    return (va >> (12 + 9 * level)) & 0x1FF


def splinter(ppn, va, level):
    """Return the 4 KiB PPN inside a superpage leaf found at level."""
    low_bits = 9 * level
    low_mask = (1 << low_bits) - 1
    return (ppn & ~low_mask & PPN_MASK) | ((va >> 12) & low_mask)


def is_leaf(flags):
    return bool(flags & (R | X))


def is_bad(flags):
    return not flags & V or (flags & W and not flags & R)


class PageTableMemory:
    """64-bit words at 8-byte aligned 40-bit physical addresses."""

    def __init__(self):
        self.words = {}
        self.error_addrs = set()
        self.set_bits_log = []

    def read(self, addr):
        if addr in self.error_addrs:
            raise WalkFault("L2 error at 0x%010x" % addr)
        return self.words.get(addr, 0)

    def write(self, addr, value):
        self.words[addr] = value & ((1 << 64) - 1)

    def set_bits(self, addr, mask):
        self.set_bits_log.append((addr, mask))
        self.words[addr] = self.words.get(addr, 0) | mask


class TableBuilder:
    """Allocates page tables in one physical space and maps pages."""

    def __init__(self, memory, first_free_ppn=0x100):
        self.memory = memory
        self.next_ppn = first_free_ppn

    def new_page(self):
        ppn = self.next_ppn
        self.next_ppn += 1
        return ppn

    def new_table(self):
        return self.new_page()

    def map(self, root, va, leaf_ppn, flags, level=0):
        """Map va to leaf_ppn with a leaf at level; return the leaf PTE address."""
        table = root
        for walk_level in range(LEVELS - 1, level, -1):
            addr = pte_addr(table, vpn_index(va, walk_level))
            pte = self.memory.words.get(addr, 0)
            if pte & V and not is_leaf(pte_flags(pte)):
                table = pte_ppn(pte)
                continue
            child = self.new_table()
            self.memory.write(addr, make_pte(child, V))
            table = child
        addr = pte_addr(table, vpn_index(va, level))
        self.memory.write(addr, make_pte(leaf_ppn, flags))
        return addr

    def leaf_addr(self, root, va):
        """Return the address of the PTE that ends the walk of va."""
        table = root
        for level in range(LEVELS - 1, -1, -1):
            addr = pte_addr(table, vpn_index(va, level))
            pte = self.memory.words.get(addr, 0)
            if level == 0 or is_leaf(pte_flags(pte)) or not pte & V:
                return addr
            table = pte_ppn(pte)
        raise AssertionError("unreachable")


class TwoStageBuilder:
    """Guest tables in guest-physical pages, each backed by a host page."""

    def __init__(self, memory, first_host_ppn=0x100, first_guest_ppn=0x4000):
        self.host = TableBuilder(memory, first_host_ppn)
        self.memory = memory
        self.host_root = self.host.new_table()
        self.next_guest_ppn = first_guest_ppn
        self.backing = {}

    def new_guest_page(self, host_flags=V | R | W | X | U | A | D):
        guest_ppn = self.next_guest_ppn
        self.next_guest_ppn += 1
        host_ppn = self.host.new_page()
        self.backing[guest_ppn] = host_ppn
        self.host.map(self.host_root, guest_ppn << 12, host_ppn, host_flags)
        return guest_ppn

    def new_guest_table(self):
        return self.new_guest_page()

    def map_host(self, guest_ppn, host_ppn, host_flags):
        self.backing[guest_ppn] = host_ppn
        return self.host.map(self.host_root, guest_ppn << 12, host_ppn, host_flags)

    def map(self, guest_root, va, guest_leaf_ppn, flags, level=0):
        """Map guest va to guest_leaf_ppn; return the host address of the leaf PTE."""
        table = guest_root
        for walk_level in range(LEVELS - 1, level, -1):
            addr = pte_addr(self.backing[table], vpn_index(va, walk_level))
            pte = self.memory.words.get(addr, 0)
            if pte & V and not is_leaf(pte_flags(pte)):
                table = pte_ppn(pte)
                continue
            child = self.new_guest_table()
            self.memory.write(addr, make_pte(child, V))
            table = child
        addr = pte_addr(self.backing[table], vpn_index(va, level))
        self.memory.write(addr, make_pte(guest_leaf_ppn, flags))
        return addr


@dataclass
class WalkCacheFill:
    va: int
    asid: int
    vmid: int
    two_stage: bool
    next_ppn: int


@dataclass
class WalkOutcome:
    fault: bool
    reads: list = field(default_factory=list)
    ppn: int = 0
    perm: int = 0
    leaf_addr: int = 0
    ad_mask: int = 0
    walk_cache_hit: bool = False
    walk_cache_fill: WalkCacheFill = None

    @property
    def needs_chunk(self):
        return bool(self.ad_mask) or self.walk_cache_fill is not None


class Walker:
    """Single-stage and two-stage walks that record every L2 read."""

    def __init__(self, memory):
        self.memory = memory

    def _read(self, addr, reads):
        reads.append(addr)
        return self.memory.read(addr)

    def _host_translate(self, host_root, guest_ppn, reads):
        """Return (host PPN, host leaf flags) of a guest-physical page."""
        gpa = guest_ppn << 12
        table = host_root
        for level in range(LEVELS - 1, -1, -1):
            pte = self._read(pte_addr(table, vpn_index(gpa, level)), reads)
            flags = pte_flags(pte)
            if is_bad(flags):
                raise WalkFault("bad host PTE")
            if is_leaf(flags):
                return splinter(pte_ppn(pte), gpa, level), flags
            if level == 0:
                raise WalkFault("host pointer at level 0")
            table = pte_ppn(pte)
        raise AssertionError("unreachable")

    def walk(self, va, store, domain, walk_cache=None):
        """Walk va in domain; walk_cache is None when the cache is disabled."""
        outcome = WalkOutcome(fault=False)
        try:
            self._walk(va, store, domain, walk_cache, outcome)
        except WalkFault:
            outcome.fault = True
            outcome.ad_mask = 0
            outcome.walk_cache_fill = None
        return outcome

    def _walk(self, va, store, domain, walk_cache, outcome):
        reads = outcome.reads
        two_stage = domain.two_stage
        start_level = LEVELS - 1
        table = None
        cached = None
        if walk_cache is not None:
            cached = walk_cache.lookup(va, domain.asid, domain.vmid, two_stage)
        if cached is not None:
            outcome.walk_cache_hit = True
            start_level = 0
            table = cached
        elif two_stage:
            table, _ = self._host_translate(domain.host_root, domain.guest_root, reads)
        else:
            table = domain.guest_root

        level_one_pointer = None
        for level in range(start_level, -1, -1):
            leaf_addr = pte_addr(table, vpn_index(va, level))
            pte = self._read(leaf_addr, reads)
            flags = pte_flags(pte)
            if is_bad(flags):
                raise WalkFault("bad PTE")
            if is_leaf(flags):
                break
            if level == 0:
                raise WalkFault("pointer at level 0")
            table = pte_ppn(pte)
            if two_stage:
                table, _ = self._host_translate(domain.host_root, table, reads)
            if level == 1:
                level_one_pointer = table
        guest_ppn = splinter(pte_ppn(pte), va, level)

        # Set accessed and dirty in the response
        ad_mask = 0
        if not flags & A or (store and not flags & D):
            ad_mask = A | (D if store else 0)
        perm = flags | ad_mask

        # Translate the guest leaf and combine permissions
        if two_stage:
            host_ppn, host_flags = self._host_translate(domain.host_root, guest_ppn, reads)
            perm = (perm & ~RWXU) | (perm & host_flags & RWXU)
            outcome.ppn = host_ppn
        else:
            outcome.ppn = guest_ppn
        outcome.perm = perm
        outcome.leaf_addr = leaf_addr
        outcome.ad_mask = ad_mask
        if walk_cache is not None and cached is None and level_one_pointer is not None:
            outcome.walk_cache_fill = WalkCacheFill(
                va, domain.asid, domain.vmid, two_stage, level_one_pointer)
