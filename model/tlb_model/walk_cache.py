"""Walk cache"""

from dataclasses import dataclass

SETS = 32
WAYS = 4


def wc_set(va):
    return (va >> 21) & 0x1F


def wc_tag(va):
    return (va >> 26) & ((1 << 22) - 1)


@dataclass
class WalkCacheEntry:
    tag: int
    asid: int
    vmid: int
    two_stage: bool
    next_ppn: int

    def va_page(self, index):
        """Return VA[47:21] of the entry held in set index."""
        return (self.tag << 5) | index


class WalkCache:
    """32 sets of 4 ways with least-recently-used replacement."""

    def __init__(self):
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.order = [list(range(WAYS)) for _ in range(SETS)]

    def _touch(self, index, way):
        self.order[index].remove(way)
        self.order[index].append(way)

    def lookup(self, va, asid, vmid, two_stage):
        index = wc_set(va)
        for way, entry in enumerate(self.sets[index]):
            if entry is None:
                continue
            if (entry.tag, entry.asid, entry.vmid, entry.two_stage) == (
                    wc_tag(va), asid, vmid, two_stage):
                self._touch(index, way)
                return entry.next_ppn
        return None

    def fill(self, fill):
        index = wc_set(fill.va)
        entry = WalkCacheEntry(wc_tag(fill.va), fill.asid, fill.vmid, fill.two_stage, fill.next_ppn)
        ways = self.sets[index]

        # Refresh a matching entry in place
        for way, old in enumerate(ways):
            if old is not None and (old.tag, old.asid, old.vmid, old.two_stage) == (
                    entry.tag, entry.asid, entry.vmid, entry.two_stage):
                ways[way] = entry
                self._touch(index, way)
                return

        # Take a free way, else the least recently used
        free = [way for way, old in enumerate(ways) if old is None]
        way = free[0] if free else self.order[index][0]
        ways[way] = entry
        self._touch(index, way)

    def invalidate(self, matches):
        """Drop every entry for which matches(entry, va_page) holds."""
        dropped = 0
        for index, ways in enumerate(self.sets):
            for way, entry in enumerate(ways):
                if entry is not None and matches(entry, entry.va_page(index)):
                    ways[way] = None
                    dropped += 1
        return dropped

    def clear(self):
        for ways in self.sets:
            for way in range(WAYS):
                ways[way] = None

    def entries(self):
        for index, ways in enumerate(self.sets):
            for entry in ways:
                if entry is not None:
                    yield index, entry
