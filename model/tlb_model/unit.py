"""Staging unit model"""

from dataclasses import dataclass, field
from enum import IntEnum

from . import tags
from .pagetable import D, SET_BITS_OP, Walker
from .walk_cache import WalkCache

STAGING_ENTRIES = 512
BANKS = 4
SWEEP_ROWS = STAGING_ENTRIES // BANKS
TRACKER_ENTRIES = 96
LOG_CHUNKS = 32
FILL_BUFFER_ENTRIES = 2
DEFAULT_WALK_SLOTS = 12
REVISIONS = ("A0", "B0")


class Status(IntEnum):
    HIT = 0
    FAULT = 1
    RETRY = 2


class InvKind(IntEnum):
    ALL = 0
    VMID = 1
    VMID_ASID = 2
    VMID_VPN = 3
    VMID_ASID_VPN = 4


class ModelError(Exception):
    """An event that the unit cannot take in its present state."""


def staging_index(va):
    return (va >> 12) & 0x1FF


def bank_of(index):
    return index % BANKS


def row_of(index):
    return index // BANKS


def vpn_of(va):
    return (va >> 12) & ((1 << 36) - 1)


@dataclass
class Domain:
    asid: int = 0
    vmid: int = 0
    guest_root: int = 0
    host_root: int = 0
    two_stage: bool = False


@dataclass
class Invalidation:
    kind: int
    vpn: int
    asid: int
    vmid: int
    start_seq: int = 0
    rows_read: list = field(default_factory=lambda: [0] * BANKS)
    clears: set = field(default_factory=set)

    @property
    def effective_kind(self):
        return self.kind if self.kind <= InvKind.VMID_ASID_VPN else InvKind.ALL

    @property
    def targets_all_vmids(self):
        return self.effective_kind == InvKind.ALL

    def matches(self, vpn, asid, vmid):
        """Match a staged translation, walk or held fill."""
        kind = self.effective_kind
        if kind == InvKind.ALL:
            return True
        if vmid != self.vmid:
            return False
        if kind == InvKind.VMID:
            return True
        if kind == InvKind.VMID_ASID:
            return asid == self.asid
        if kind == InvKind.VMID_VPN:
            return vpn == self.vpn
        return asid == self.asid and vpn == self.vpn

    def matches_walk_cache(self, va_page, asid, vmid):
        """Match a walk-cache entry or fill by VA[47:21]."""
        kind = self.effective_kind
        if kind == InvKind.ALL:
            return True
        if vmid != self.vmid:
            return False
        if kind == InvKind.VMID:
            return True
        if kind == InvKind.VMID_ASID:
            return asid == self.asid
        if kind == InvKind.VMID_VPN:
            return va_page == self.vpn >> 9
        return asid == self.asid and va_page == self.vpn >> 9

    def matches_vmid(self, vmid):
        """Match used by the fill-buffer flags of revision B0."""
        return self.targets_all_vmids or vmid == self.vmid

    def swept(self, index):
        """Whether the staging sweep has read this row."""
        return row_of(index) < self.rows_read[bank_of(index)]

    @property
    def sweep_done(self):
        return all(rows == SWEEP_ROWS for rows in self.rows_read) and not self.clears


@dataclass
class Response:
    port: int
    rob_tag: int
    status: Status
    pa: int = None
    perm: int = None


@dataclass
class Translation:
    vpn: int
    asid: int
    vmid: int
    generation: int
    ppn: int
    perm: int
    pending: bool = False
    promoted: bool = False

    def pa(self, va):
        return (self.ppn << 12) | (va & 0xFFF)


@dataclass
class Lookup:
    port: int
    va: int
    asid: int
    vmid: int
    rob_tag: int
    store: bool
    seq: int
    index: int
    read_valid: bool
    read_epoch: int
    done: bool = False
    dropped: bool = False
    response: Response = None
    walk: "Walk" = None

    @property
    def vpn(self):
        return vpn_of(self.va)


@dataclass
class Walk:
    lookup: Lookup
    generation: int
    domain: Domain
    state: str = "walking"
    invalidated: bool = False
    outcome: object = None


@dataclass
class LogWord:
    kind: str
    addr: int = 0
    mask: int = 0
    fill: object = None
    voided: bool = False
    state: str = "logged"


@dataclass
class Chunk:
    ident: int
    vpn: int
    asid: int
    vmid: int
    words: list = field(default_factory=list)
    committed: bool = False

    @property
    def ad_word(self):
        for word in self.words:
            if word.kind == "ad":
                return word
        return None

    @property
    def drained(self):
        return all(word.voided or word.state == "done" for word in self.words)


@dataclass
class TrackerEntry:
    ident: int
    owner: int
    index: int
    vpn: int
    asid: int
    vmid: int
    chunk: Chunk = None
    committed: bool = False
    fill_state: str = "waiting"
    promotion: str = "none"
    read_epoch: int = 0
    held: Translation = None


@dataclass
class FillEntry:
    walk: Walk
    translation: Translation
    tracker: TrackerEntry
    chunk: Chunk
    flagged: bool = False
    responded: bool = False
    written: bool = False
    dropped: bool = False

    @property
    def lookup(self):
        return self.walk.lookup

    @property
    def index(self):
        return self.lookup.index


class StagingUnit:
    """Transaction-level model of tlb_stage."""

    def __init__(self, memory, revision="A0", walk_slots=DEFAULT_WALK_SLOTS,
                 tracker_entries=TRACKER_ENTRIES, log_chunks=LOG_CHUNKS,
                 fill_buffer_entries=FILL_BUFFER_ENTRIES):
        if revision not in REVISIONS:
            raise ValueError("revision must be A0 or B0")
        self.memory = memory
        self.revision = revision
        self.walk_slots = walk_slots
        self.tracker_entries = tracker_entries
        self.log_chunks = log_chunks
        self.fill_buffer_entries = fill_buffer_entries
        self.walker = Walker(memory)
        self.reset()

    # Reset and registers

    def reset(self):
        """Core reset: every structure empty, registers at reset values."""
        self.domain = Domain()
        self.generation = 0
        self.valid = [False] * STAGING_ENTRIES
        self.rows = [None] * STAGING_ENTRIES
        self.epoch = [0] * STAGING_ENTRIES
        self.walk_cache = WalkCache()
        self.walk_cache_enable = True
        # Take tag 0 as the ROB head until the first commit broadcast
        self.head = 0
        self.seq = 0
        self.open_lookups = []
        self.walks = []
        self.fill_buffer = []
        self.trackers = {}
        self.chunks = {}
        self.l2_writes = []
        self.l2tlb = []
        self.inv = None

    def set_walk_cache_enable(self, enable):
        self.walk_cache_enable = bool(enable)

    def flush_walk_cache(self):
        self.walk_cache.clear()

    def switch(self, asid, vmid, guest_root, host_root, two_stage=False):
        """Domain switch: new domain, new generation, every row cleared."""
        self.domain = Domain(asid, vmid, guest_root, host_root, bool(two_stage))
        self._clear_staging()

    def flush_staging(self):
        """FLUSH bit 0: a domain switch that keeps the domain."""
        self._clear_staging()

    def _clear_staging(self):
        self.generation = (self.generation + 1) & 0xFF
        for index in range(STAGING_ENTRIES):
            self._clear_row(index)

        # Withdraw a held L2 TLB fill, since it belongs to the old generation
        for tracker in self.trackers.values():
            if tracker.promotion == "held":
                tracker.promotion = "done"
                tracker.held = None
        self._free_trackers()

    def _clear_row(self, index):
        if self.valid[index]:
            self.valid[index] = False
            self.epoch[index] += 1

    # Staging queries

    def staged(self, va):
        """Return the valid translation held for va's row, or None."""
        index = staging_index(va)
        if not self.valid[index]:
            return None
        return self.rows[index]

    def is_staged(self, va, asid, vmid):
        entry = self.staged(va)
        return (entry is not None and entry.vpn == vpn_of(va) and entry.asid == asid
                and entry.vmid == vmid)

    def _tracker_for_row(self, index):
        for tracker in self.trackers.values():
            if tracker.index == index and tracker.fill_state == "linked":
                return tracker
        return None

    # Lookup

    def issue(self, port, va, asid, vmid, rob_tag, store=False):
        """Accept a lookup and read its staging row."""
        index = staging_index(va)
        lookup = Lookup(port, va, asid, vmid, rob_tag, bool(store), self.seq, index,
                        self.valid[index], self.epoch[index])
        self.seq += 1
        self.open_lookups.append(lookup)
        return lookup

    def complete(self, lookup):
        """Finish a lookup: a Response, a Walk on a miss, or None when squashed."""
        if lookup.dropped:
            return None
        if lookup.done or lookup.walk is not None:
            raise ModelError("lookup already completed")
        index = lookup.index

        # Answer retry when the row read was cleared before the result left
        if lookup.read_valid and self.epoch[index] != lookup.read_epoch:
            return self._respond(lookup, Status.RETRY)

        entry = self.rows[index] if self.valid[index] else None
        hit = (entry is not None and entry.vpn == lookup.vpn and entry.asid == lookup.asid
               and entry.vmid == lookup.vmid and entry.generation == self.generation)
        if hit and lookup.store and not entry.perm & D:
            hit = False
        if hit and not entry.promoted:
            tracker = self._tracker_for_row(index)
            if tracker is not None and not tracker.committed and tags.is_older(
                    lookup.rob_tag, tracker.owner):
                if entry.pending:
                    hit = False
                else:
                    tracker.owner = lookup.rob_tag
        if hit:
            return self._respond(lookup, Status.HIT, entry.pa(lookup.va), entry.perm)
        return self._start_walk(lookup)

    def lookup(self, port, va, asid, vmid, rob_tag, store=False):
        return self.complete(self.issue(port, va, asid, vmid, rob_tag, store))

    def _respond(self, lookup, status, pa=None, perm=None):
        lookup.response = Response(lookup.port, lookup.rob_tag, status, pa, perm)
        lookup.done = True
        self.open_lookups.remove(lookup)
        return lookup.response

    def _drop_lookup(self, lookup):
        lookup.dropped = True
        lookup.done = True
        if lookup in self.open_lookups:
            self.open_lookups.remove(lookup)

    # Walks

    def busy_slots(self):
        return len(self.walks)

    def _start_walk(self, lookup):
        if len(self.walks) >= self.walk_slots:
            return self._respond(lookup, Status.RETRY)
        walk = Walk(lookup, self.generation, Domain(**vars(self.domain)))
        if self.inv is not None and self.inv.matches(lookup.vpn, lookup.asid, lookup.vmid):
            walk.invalidated = True
        lookup.walk = walk
        self.walks.append(walk)
        return walk

    def run_walk(self, walk):
        """Read the page tables; the slot then holds the finished walk."""
        if walk.state == "squashed":
            self.walks.remove(walk)
            walk.state = "freed"
            return None
        if walk.state != "walking":
            raise ModelError("walk is not running")
        cache = self.walk_cache if self.walk_cache_enable else None
        lookup = walk.lookup
        walk.outcome = self.walker.walk(lookup.va, lookup.store, walk.domain, cache)
        walk.state = "finished"
        return walk.outcome

    def hand_off(self, walk):
        """Move a finished walk to the fill buffer.

        Returns a Response for retry or fault, a FillEntry that still has to
        respond and be written, or None when the walk was squashed.
        """
        if walk.state == "walking":
            self.run_walk(walk)
        if walk.state in ("squashed", "freed"):
            if walk in self.walks:
                self.walks.remove(walk)
            return None
        if walk.state != "finished":
            raise ModelError("walk has no result")
        lookup = walk.lookup
        outcome = walk.outcome

        # Drop a result that an invalidation or a domain switch made stale
        inv_hit = self.inv is not None and self.inv.matches(lookup.vpn, lookup.asid, lookup.vmid)
        if walk.invalidated or inv_hit or walk.generation != self.generation:
            self._free_walk(walk)
            return self._respond(lookup, Status.RETRY)
        if outcome.fault:
            self._free_walk(walk)
            return self._respond(lookup, Status.FAULT)
        if len(self.fill_buffer) >= self.fill_buffer_entries:
            raise ModelError("fill buffer full")

        # Take a tracker entry and a chunk, keeping the last ones for the head
        is_head = self.head is not None and lookup.rob_tag == self.head
        reserve = 0 if is_head else 1
        needs_chunk = outcome.needs_chunk
        free_trackers = self.tracker_entries - len(self.trackers)
        free_chunks = self.log_chunks - len(self.chunks)
        if free_trackers <= reserve or (needs_chunk and free_chunks <= reserve):
            self._free_walk(walk)
            return self._respond(lookup, Status.RETRY)
        self._free_walk(walk)
        chunk = None
        if needs_chunk:
            chunk = self._new_chunk(lookup, outcome)
        tracker = TrackerEntry(self._free_ident(self.trackers, self.tracker_entries),
                               lookup.rob_tag, lookup.index, lookup.vpn, lookup.asid,
                               lookup.vmid, chunk)
        self.trackers[tracker.ident] = tracker
        if is_head:
            tracker.committed = True
            if chunk is not None:
                chunk.committed = True

        translation = Translation(lookup.vpn, lookup.asid, lookup.vmid, walk.generation,
                                  outcome.ppn, outcome.perm)
        translation.pending = chunk is not None and chunk.ad_word is not None and not is_head
        # Walks handed off while an invalidation is active passed the exact compare
        # above, so B0 does not flag them
        entry = FillEntry(walk, translation, tracker, chunk)
        self.fill_buffer.append(entry)
        return entry

    def _free_walk(self, walk):
        walk.state = "done"
        self.walks.remove(walk)

    def _new_chunk(self, lookup, outcome):
        chunk = Chunk(self._free_ident(self.chunks, self.log_chunks), lookup.vpn, lookup.asid,
                      lookup.vmid)
        if outcome.ad_mask:
            chunk.words.append(LogWord("ad", outcome.leaf_addr, outcome.ad_mask))
        if outcome.walk_cache_fill is not None:
            fill = outcome.walk_cache_fill
            word = LogWord("wc", fill=fill)
            if self.inv is not None and self.inv.matches_walk_cache(fill.va >> 21, fill.asid,
                                                                   fill.vmid):
                word.voided = True
            chunk.words.append(word)
        self.chunks[chunk.ident] = chunk
        return chunk

    @staticmethod
    def _free_ident(table, size):
        for ident in range(size):
            if ident not in table:
                return ident
        raise ModelError("no free entry")

    def _void(self, entry):
        """An entry of an older generation, or flagged in B0, writes nothing and answers retry."""
        return entry.translation.generation != self.generation or entry.flagged

    def respond(self, entry):
        """The fill-buffer entry's response cycle."""
        if entry.dropped:
            return None
        if entry.responded:
            raise ModelError("entry already responded")
        entry.responded = True
        lookup = entry.lookup
        translation = entry.translation
        if self._void(entry):
            response = self._respond(lookup, Status.RETRY)
        else:
            response = self._respond(lookup, Status.HIT, translation.pa(lookup.va),
                                     translation.perm)
        self._retire_fill(entry)
        return response

    def write_fill(self, entry):
        """The entry's bank write cycle; returns True when the row was written."""
        if entry.dropped:
            return False
        if entry.written:
            raise ModelError("entry already written")
        entry.written = True
        translation = entry.translation
        index = entry.index

        # The write enable checks the generation and the B0 flag only. An entry
        # that waited through the start of an invalidation is never compared with
        # it in A0 (the erratum), and later walks passed the hand-off compare.
        write = not self._void(entry)

        if write:
            if self.valid[index]:
                self.epoch[index] += 1
            # Cancel a sweep clear decided on the row's old contents
            if self.inv is not None:
                self.inv.clears.discard(index)
            for tracker in self.trackers.values():
                if tracker.index == index and tracker.fill_state == "linked":
                    tracker.fill_state = "unlinked"
            chunk = entry.chunk
            word = chunk.ad_word if chunk is not None else None
            translation.pending = (word is not None and not word.voided and not chunk.committed)
            self.rows[index] = translation
            self.valid[index] = True
        if entry.tracker.ident in self.trackers and entry.tracker.fill_state == "waiting":
            entry.tracker.fill_state = "linked" if write else "unlinked"
        self._retire_fill(entry)
        return write

    def _retire_fill(self, entry):
        if entry.responded and entry.written and entry in self.fill_buffer:
            self.fill_buffer.remove(entry)

    def _drop_fill(self, entry):
        entry.dropped = True
        if entry in self.fill_buffer:
            self.fill_buffer.remove(entry)
        tracker = entry.tracker
        if tracker.ident in self.trackers and tracker.fill_state == "waiting":
            tracker.fill_state = "unlinked"

    def finish_walk(self, walk):
        """Run, hand off, respond and write in one step; returns the response."""
        result = self.hand_off(walk)
        if not isinstance(result, FillEntry):
            return result
        response = self.respond(result)
        self.write_fill(result)
        return response

    def access(self, port, va, asid, vmid, rob_tag, store=False):
        """A lookup taken to its response, walking on a miss."""
        result = self.lookup(port, va, asid, vmid, rob_tag, store)
        if isinstance(result, Walk):
            return self.finish_walk(result)
        return result

    # ROB broadcasts

    def broadcast(self, commit_tag=None, squash_tag=None):
        """One cycle of ROB broadcasts; commit is applied before squash."""
        if commit_tag is not None:
            self.commit(commit_tag)
        if squash_tag is not None:
            self.squash(squash_tag)

    def commit(self, head_tag):
        """Every tag older than head_tag is committed."""
        self.head = head_tag
        for tracker in self.trackers.values():
            if tracker.committed or not tags.is_committed(tracker.owner, head_tag):
                continue
            tracker.committed = True
            if tracker.chunk is not None:
                tracker.chunk.committed = True
            if tracker.fill_state == "linked" and self.valid[tracker.index]:
                self.rows[tracker.index].pending = False

    def squash(self, squash_tag):
        """squash_tag and every younger tag are squashed."""
        for lookup in list(self.open_lookups):
            if tags.is_squashed(lookup.rob_tag, squash_tag):
                self._drop_lookup(lookup)
        for walk in list(self.walks):
            if walk.state in ("walking", "finished") and tags.is_squashed(
                    walk.lookup.rob_tag, squash_tag):
                if walk.state == "finished":
                    self._free_walk(walk)
                    walk.state = "freed"
                else:
                    walk.state = "squashed"
        for entry in list(self.fill_buffer):
            if tags.is_squashed(entry.lookup.rob_tag, squash_tag):
                self._drop_fill(entry)

        # Drop uncommitted owners; committed entries take no part
        for tracker in list(self.trackers.values()):
            if tracker.committed or not tags.is_squashed(tracker.owner, squash_tag):
                continue
            if tracker.chunk is not None:
                del self.chunks[tracker.chunk.ident]
            index = tracker.index
            if (tracker.fill_state == "linked" and self.valid[index]
                    and self.rows[index].pending):
                self._clear_row(index)
            del self.trackers[tracker.ident]

    # Log drain

    def issue_drain(self):
        """Send every committed log word; returns the A/D writes issued."""
        issued = []
        for chunk in self.chunks.values():
            if not chunk.committed:
                continue
            for word in chunk.words:
                if word.voided or word.state != "logged":
                    continue
                if word.kind == "ad":
                    word.state = "issued"
                    self.l2_writes.append(word)
                    issued.append((SET_BITS_OP, word.addr, word.mask))
                    continue
                fill = word.fill
                if self.inv is not None and self.inv.matches_walk_cache(
                        fill.va >> 21, fill.asid, fill.vmid):
                    word.voided = True
                    continue
                self.walk_cache.fill(fill)
                word.state = "done"
        self._free_trackers()
        return issued

    def complete_drain(self):
        """Every outstanding A/D write gets its L2 response."""
        for word in self.l2_writes:
            self.memory.set_bits(word.addr, word.mask)
            word.state = "done"
        self.l2_writes = []
        self._free_trackers()

    def drain_all(self):
        issued = self.issue_drain()
        self.complete_drain()
        return issued

    # Promotion

    def start_promotion(self, tracker):
        """Read the linked row of a committed tracker entry."""
        if not tracker.committed or tracker.fill_state == "waiting":
            raise ModelError("tracker entry cannot promote yet")
        if tracker.promotion != "none":
            raise ModelError("promotion already started")
        index = tracker.index
        entry = self.rows[index]
        if (tracker.fill_state != "linked" or not self.valid[index]
                or entry.generation != self.generation):
            tracker.promotion = "done"
            self._free_trackers()
            return False
        tracker.promotion = "reading"
        tracker.read_epoch = self.epoch[index]
        return True

    def finish_promotion(self, tracker):
        """Hold the row read for the L2 TLB, or cancel when it was cleared."""
        if tracker.promotion != "reading":
            raise ModelError("no promotion read in flight")
        index = tracker.index
        if self.epoch[index] != tracker.read_epoch:
            tracker.promotion = "none" if tracker.fill_state == "linked" else "done"
            self._free_trackers()
            return None
        held = self.rows[index]
        if self.inv is not None and self.inv.matches(held.vpn, held.asid, held.vmid):
            tracker.promotion = "done"
            self._free_trackers()
            return None
        tracker.promotion = "held"
        tracker.held = held
        return held

    def accept_l2tlb(self, tracker):
        """The L2 TLB takes the held fill; the row is marked promoted."""
        if tracker.promotion != "held":
            raise ModelError("no L2 TLB fill held")
        held = tracker.held
        self.l2tlb.append(Translation(**vars(held)))
        index = tracker.index
        if tracker.fill_state == "linked" and self.valid[index] and self.rows[index] is held:
            held.promoted = True
        tracker.promotion = "done"
        tracker.held = None
        self._free_trackers()
        return self.l2tlb[-1]

    def promote_all(self):
        """Promote every committed tracker entry whose fill has settled."""
        sent = []
        progress = True
        while progress:
            progress = False
            for tracker in list(self.trackers.values()):
                if (not tracker.committed or tracker.fill_state == "waiting"
                        or tracker.promotion != "none"):
                    continue
                progress = True
                if self.start_promotion(tracker) and self.finish_promotion(tracker) is not None:
                    sent.append(self.accept_l2tlb(tracker))
        return sent

    def _free_trackers(self):
        for tracker in list(self.trackers.values()):
            if tracker.promotion != "done":
                continue
            chunk = tracker.chunk
            if chunk is not None:
                if not chunk.committed or not chunk.drained:
                    continue
                del self.chunks[chunk.ident]
            del self.trackers[tracker.ident]

    # Invalidation

    def invalidate(self, kind, vpn, asid, vmid, sweep=True):
        """Take an invalidation request; it stays active until acknowledge().

        With sweep false the staging sweep is left to sweep_read(),
        sweep_clear() and sweep(), so that fills can meet it row by row.
        """
        if self.inv is not None:
            raise ModelError("invalidation already active")
        inv = Invalidation(kind, vpn, asid, vmid, self.seq)
        self.inv = inv

        # Flag fill-buffer entries waiting in the first active cycle (B0); A0 leaves them unchecked
        if self.revision == "B0":
            for entry in self.fill_buffer:
                if inv.matches_vmid(entry.translation.vmid):
                    entry.flagged = True

        # Sweep the walk cache
        self.walk_cache.invalidate(
            lambda entry, va_page: inv.matches_walk_cache(va_page, entry.asid, entry.vmid))

        # Match walk slots
        for walk in self.walks:
            lookup = walk.lookup
            if inv.matches(lookup.vpn, lookup.asid, lookup.vmid):
                walk.invalidated = True

        # Void log words: A/D only while uncommitted, walk-cache fills always
        for chunk in self.chunks.values():
            for word in chunk.words:
                if word.kind == "ad" and not chunk.committed and inv.matches(
                        chunk.vpn, chunk.asid, chunk.vmid):
                    word.voided = True
                if word.kind == "wc" and word.state == "logged" and inv.matches_walk_cache(
                        word.fill.va >> 21, chunk.asid, chunk.vmid):
                    word.voided = True

        # Withdraw a matching held L2 TLB fill
        for tracker in self.trackers.values():
            held = tracker.held
            if tracker.promotion == "held" and inv.matches(held.vpn, held.asid, held.vmid):
                tracker.promotion = "done"
                tracker.held = None
        self._free_trackers()

        if sweep:
            self.sweep()
        return inv

    def _active(self):
        if self.inv is None:
            raise ModelError("no invalidation active")
        return self.inv

    def sweep_read(self, bank, rows=1):
        """The staging sweep reads the next rows of one bank.

        Each read decides the row's clear on its contents now; the clear
        itself waits for sweep_clear().
        """
        inv = self._active()
        if inv.rows_read[bank] + rows > SWEEP_ROWS:
            raise ModelError("sweep of bank %d has ended" % bank)
        for row in range(inv.rows_read[bank], inv.rows_read[bank] + rows):
            index = row * BANKS + bank
            entry = self.rows[index]
            if self.valid[index] and inv.matches(entry.vpn, entry.asid, entry.vmid):
                inv.clears.add(index)
        inv.rows_read[bank] += rows

    def sweep_clear(self, bank):
        """Clear the rows of one bank whose reads matched, unless a fill has written them since."""
        inv = self._active()
        for index in sorted(inv.clears):
            if bank_of(index) == bank:
                self._clear_row(index)
                inv.clears.discard(index)

    def sweep(self):
        """Read and clear every row that the staging sweep has not reached."""
        inv = self._active()
        for bank in range(BANKS):
            self.sweep_read(bank, SWEEP_ROWS - inv.rows_read[bank])
            self.sweep_clear(bank)

    def ack_blockers(self):
        """Return the reasons that hold inv_ack low now."""
        inv = self.inv
        if inv is None:
            return ["no invalidation active"]
        blockers = []
        if not inv.sweep_done:
            blockers.append("staging sweep has not ended")
        # Walks are not waited for, since the slot and hand-off compares cover them
        for lookup in self.open_lookups:
            if lookup.seq < inv.start_seq and lookup.walk is None:
                blockers.append("lookup of tag 0x%03x has not responded" % lookup.rob_tag)
        for chunk in self.chunks.values():
            word = chunk.ad_word
            if (chunk.committed and word is not None and not word.voided
                    and word.state != "done" and inv.matches(chunk.vpn, chunk.asid, chunk.vmid)):
                blockers.append("committed A/D write to 0x%010x outstanding" % word.addr)
        for tracker in self.trackers.values():
            if tracker.promotion == "reading" and self.epoch[tracker.index] != tracker.read_epoch:
                blockers.append("promotion read of row %d in flight" % tracker.index)
        return blockers

    def ack_ready(self):
        return self.inv is not None and not self.ack_blockers()

    def acknowledge(self):
        """inv_ack: the invalidation ends."""
        blockers = self.ack_blockers()
        if blockers:
            raise ModelError("inv_ack not allowed: " + "; ".join(blockers))
        self.inv = None
