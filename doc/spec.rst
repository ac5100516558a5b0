.. _spec:

Speculative translation staging unit
====================================

The staging unit sits between the two L1 TLB miss paths of one core and the
core's committed translation structures, the L2 TLB and the walk cache. It
answers lookups from 512 staged 4 KiB translations, walks the guest and host
page tables when a lookup misses, and keeps every result of a speculative walk
(the translation, its accessed and dirty writes and its walk-cache fill) inside
the unit until the ROB has committed the load that caused it. A squash drops
that state. A protection-domain switch clears every staged translation in one
cycle. The threat model and the commit point follow *MuonTrap: Preventing
Cross-Domain Spectre-Like Attacks by Capturing Speculative State* (sections 3
and 4) and *ReViCe: Reusing Victim Cache to Prevent Speculative Cache Leakage*
(section II).

The top module is ``tlb_stage``. It is built in ASAP7 for a 1.3 GHz core
clock, as one flat level with 18 SRAM macros, and the same layout serves a
1.2 GHz grade. The parameter ``WALK_SLOTS`` sets the
number of walk slots (4 to 16, default 4). Revision A0 ships with the
invalidation erratum described under rule 7, and revision B0 removes it by a
functional ECO on the A0 database. Both revisions ship.

The plan put the unit at about 80,000 instances with 12 walk slots. The first
full synthesis gave more at every slot count, so the default is the count
that comes nearest the plan.

==========  =====================
Walk slots  Cells after synthesis
==========  =====================
4           84,133
6           88,588
8           90,629
12          97,645
==========  =====================

Most of the area does not depend on the slot count. In the netlist of the
placed run (see `Floorplan`_), which has 85,192 cells with four slots, the
96-entry promotion tracker has 32,211 cells and the deferred-update log
12,864.

This document is the specification that the reference model, the RTL and the
testbench follow. What you see at the ports and registers is specified in
*Staging unit interface*, and the core-level integration in *Integration notes*.

Units
-----

=========================  =======================  ===========================================
Unit                       Module                   Content
=========================  =======================  ===========================================
Lookup port (two)          ``lookup_port``          Two-entry request queue and registered ready
Bank arbiter and crossbar  ``staging_crossbar``     One access a cycle per bank among two lookups, a
                                                    fill write, a sweep row and a promotion read, and
                                                    the 4-to-2 read-data crossbar
Staging bank (four)        ``staging_bank``         Two 128x64 macros side by side (128 rows of 128
                                                    bits), write-data and read registers, and the
                                                    bank write-enable term
Staging state              ``staging_state``        512 valid, 512 pending and 512 promoted flops,
                                                    and the 8-bit domain generation
Hit check (two)            ``lookup_check``         Tag, ASID, VMID and generation compare,
                                                    permission, status and the response register
Walk engine                ``walk_engine``          The walk slots (``walk_slot``), the L2 arbiter
                                                    (``l2_arbiter``), the walk cache
                                                    (``walk_cache``) and the deferred-update log
                                                    (``update_log``)
Fill buffer                ``fill_buffer``          Two finished walks waiting for their bank write
                                                    and response cycle
Promotion tracker          ``promotion_tracker``    96 entries of owner ROB tag, committed bit,
                                                    staging index, row link and log chunk
Invalidation engine        ``invalidation_engine``  Matching, the staging and walk-cache sweeps, and
                                                    ``inv_ack``
Registers                  ``apb_registers``        APB4 slave in ``pclk`` with a request/acknowledge
                                                    crossing to the core-domain registers
=========================  =======================  ===========================================

Only the wrappers (``sram_128x64``, ``sram_32x46``, ``clock_gate``,
``sync_cell`` and ``reset_sync``) instantiate kit cells or macros.

Addressing
----------

A virtual address is 48 bits and the VPN is VA[47:12] (36 bits). The staging
index is VA[20:12] (9 bits), of which VA[13:12] selects the bank and VA[20:14]
the row, so consecutive pages fall in different banks. The staging tag is
VA[47:21] (27 bits). A physical address is 40 bits, {PPN[27:0], VA[11:0]}.

The page tables have four levels of 512 entries. Level 3 (the root) is indexed
by VA[47:39], then VA[38:30], VA[29:21] and VA[20:12] at level 0, the leaf.
The PTE of index i in the table at PPN p is read from {p, i[8:0], 3'b000}. The
PTE format and the fault conditions are listed with the L2 port in
*Staging unit interface*.

Lookup pipeline
---------------

A lookup is counted from the cycle of its request handshake (cycle 0).

=====  ======================================================================
Cycle  Work
=====  ======================================================================
0      The request is captured in the port queue.
1      Bank arbitration. The winner drives its bank's SRAM address and enable
       and reads the row's valid, pending and promoted flops and the current
       generation. This is the lookup's bank cycle.
2      SRAM read (218 ps clock to output in the typical view, 240 ps derated)
       and capture in the read register beside the bank.
3      Crossbar to the port's check register.
4      Compare, permission byte and status into the response register. A miss
       asks for a walk slot.
5      The response is valid at the port.
=====  ======================================================================

A lookup hits when the row is valid, its stored tag, ASID, VMID and generation
equal the lookup's, and its parity is good. Two kinds of match still count as
misses. One is a store that finds the D bit clear, and the other an older
lookup that finds pending updates owned by a younger instruction (rule 12). A
hit answers status hit with {PPN, VA[11:0]} and the stored permission byte.

A miss asks the walk engine for a slot in cycle 4. Only one walk is allocated a
cycle. When both ports miss in one cycle, the port that did not allocate last
time wins and the other answers retry. A miss that finds no free slot, or the
walk-cache port busy, answers retry. A miss that allocates gives no response in
cycle 5. Its answer comes later from the walk.

Bank arbitration and the forced bank cycle
------------------------------------------

Each bank makes one access a cycle. Lookups come first, and a hit returns five
cycles after its handshake, or six if it waited one cycle for its bank, and
never later. Three rules hold that bound.

* A lookup that lost its bank in one cycle beats every other requester in the
  next cycle.
* The ready of each port is registered, and it is computed from the requests
  presented on both ports in the cycle before, whose banks are known a cycle
  ahead. When the request that a port accepts in cycle t will lose its bank in
  cycle t+1, that port's ready is low in cycle t+1, so the next request enters
  the bank stage on time. Only one lookup can lose in a cycle, and a lookup
  that lost never loses again, so no lookup waits twice.
* Fills, sweep rows and promotion reads share one forced cycle per bank,
  granted round robin among them. They take a bank only in a cycle in which no
  accepted lookup needs it. When one of them has waited eight cycles, both
  ports' readies are held low until it has had its bank cycle. That takes at
  most three cycles, since only lookups accepted before the bubble and a
  lookup that lost once can still need the bank.

With the two requests in different banks, both ports are accepted every cycle,
which gives two lookups a cycle.

Because the lookup response has no ready, a finished walk needs a free response
cycle on its port. It takes any response cycle that no lookup of its port
uses, such as cycle r+5 after a cycle r in which the port accepted no lookup
and no lookup of that port waited for its bank. To be sure of one, the fill
buffer also asks its port for a bubble, a cycle with the port's ready low, and
the walk's response cycle is reserved only after the delayed lookups on that
port have been counted, so no hit can land in it. A bubble taken by a waiting
lookup does not count, and the fill buffer asks again. Each finished walk
costs one lookup cycle on the port it answers. With four slots busy on long
walks, walks finish every 41.75 cycles (see `Walks`_), so they cost about one
lookup cycle in 42, and nothing while only hits run.

Walks
-----

A slot is allocated in lookup cycle 4 and keeps the lookup's VA, ASID, VMID,
ROB tag, store bit, port and generation, and the domain's roots and two-stage
bit as they are in that cycle. The walk-cache set is addressed in the
allocating cycle, the macro's registered data arrives the cycle after, and the
compare is made the cycle after that, so the first L2 read is accepted three
cycles after allocation. Each slot has one L2 read outstanding at a time and
uses its own slot number as its L2 tag.

The L2 response is registered at the south port, and the next level's request
is driven to the port from that register in the following cycle. The path is
register to port because an input delay of 383 ps and an output delay of
383 ps, with 25 ps of uncertainty, add up to 791 ps, more than the 769 ps
cycle, before any logic. A level therefore costs 41 cycles with the 40-cycle L2
round trip (response valid 40 cycles after the request handshake).
Level-to-level requests have priority over first requests and log drains at
the L2 arbiter, which otherwise grants round robin.

The last PTE goes from the response register straight into the fill buffer and
the log, and the slot can be allocated again in that same cycle. A
single-stage four-level walk that misses the walk cache holds its slot for

   3 + 4 x 41 = 167 cycles.

The goal is that 12 slots finish such a walk every 14 cycles, which allows a
slot 12 x 14 = 168 cycles per walk. With W slots the interval is 167 / W, and
it is held to the goal after scaling by W / 12. The planned 12 slots finish
one walk every 167 / 12 = 13.92 cycles. The default of 4 slots finishes one
every 167 / 4 = 41.75 cycles, which is 41.75 x 4 / 12 = 13.92 scaled. That
leaves a margin of one cycle per walk, with no L2 back-pressure, and a steady
stream of walks uses nearly all of it. A first read cannot enter the L2 port in
a cycle in which a walk response arrives or a level-to-level read is on its
way, and it then waits for the arbiter, so the more slots there are, the more
of that cycle goes to the port. A free slot is also taken only by a lookup that
reaches the allocation stage, so the interval grows when the core offers
lookups less often than once a cycle on each port.

The workload run measures walks W + 1 to 5W of one burst in which every slot
starts within a few cycles. It reads 41.62 cycles between walks at 4 slots,
and 13.92 and 10.44 (13.92 scaled) when built with 12 and 16 slots (run record
*Repairs of five faults*). The walk-rate testbench measures a steady run of
64,000 cycles instead (run record *Walk interval in a steady run*). With a
lookup offered on both ports in every cycle, it reads 13.96 to 13.99 cycles
scaled at 4 and 12 slots, with the walk cache on or off, and 10.45 cycles
(13.93 scaled) at 16 slots with the walk cache off. There the goal is met with
a few hundredths of a cycle to spare. With lookups offered on 60% or 35% of
the cycles, 4 slots read 13.96 to 14.03 scaled. The other configurations run
slightly slower than the scaled goal: 10.51 cycles (14.01 scaled) at 16 slots
with the walk cache on, and 14.05 to 14.21 scaled at 12 and 16 slots when
lookups are offered on 60% or 35% of the cycles.

The figure also needs every finished walk to find a tracker entry, and a chunk
when it logs an update. The workload run measures it with no walk logging
anything (need 3 in `Verification needs`_). With the walk cache on, a
four-level walk that misses it logs a walk-cache fill and holds a chunk from
when it leaves its slot until its load has committed and the fill has been
written (see `Deferred-update log and its drain`_). Any walk but the head's
that finds 31 or more of the 32 chunks in use answers retry (rule 5), and its
lookup walks again from the start. For the 14-cycle figure with the walk cache
on, the core must therefore keep at most 30 chunks in use, counting every
answered load whose walk logged an update and is not yet committed, and every
committed one whose log words have not yet drained. At the goal rate this means
that each such load commits within about 30 walk intervals of its answer, less
the drain of its fill, which is about 400 cycles at 12 slots and 1,200 at 4. A
core that keeps many missing loads in flight, so that answered loads wait
behind an older one that is walking again, runs out of chunks, and the interval
then grows well beyond 14 cycles. These bounds follow from the chunk count and
the drain, and no run measures them. The steady run shows the effect at
12 slots with the walk cache on, up to 98 loads in flight, a lookup offered in
every cycle and the oldest retried lookup offered first: the slots still
finish a walk every 13.99 cycles, but only one walk in 19.70 cycles returns a
translation, and the rest answer retry. With the walk cache off the same run
returns a translation every 13.99 cycles, so the chunks are the limit.

A walk-cache hit lets a single-stage walk start at level 0 with one L2 read. A
two-stage walk (the domain's two-stage bit set) translates the guest root and
every guest table address through the host tables before reading it, and then
translates the guest leaf's PPN through the host tables. Without walk-cache
hits that is 4 host reads for the root, 4 guest reads and 4 host reads after
each of them, 24 reads in all, or 3 + 24 x 41 = 987 cycles. A two-stage
walk-cache hit leaves one guest read and four host reads.

A leaf is a PTE with R or X set. A leaf above level 0 is a superpage and is
splintered into the 4 KiB translation, with the PPN bits below the leaf's
level taken from the VA. The leaf's level is not kept, so an invalidation of
kind 3 or 4 finds only that 4 KiB piece (see *Staging unit interface*). A
two-stage result has V set, the guest leaf's G, A and D bits, and the AND of
the guest and host leaves' R, W, X and U bits. A fault (an invalid PTE, a
reserved W-without-R encoding, a non-leaf at level 0 or ``l2_rsp_error``)
answers status fault, stages nothing and logs nothing.

A walk whose leaf (the guest leaf, for two-stage) has A clear, or D clear for a
store, logs one atomic set-bits word for that PTE, and the staged entry shows A
(and D) set with its pending flag set. A walk that missed the walk cache and
read a non-leaf level-1 PTE logs a walk-cache fill of two words. A walk uses at
most three words of its chunk, and a walk that needs neither takes no chunk.

Fill buffer
-----------

A finished walk enters one of the two fill-buffer entries with its result,
its tracker entry and its chunk. The entry then needs a bank cycle to write its
row and a reserved response cycle on its port. The two are independent, and
their order is free. A walk that finds the fill buffer full
stays in its slot until an entry frees.

An entry is dropped without a response when its ROB tag is squashed. A walk
that an invalidation matched in its slot or in the hand-off cycle takes an
entry that writes nothing and answers retry (rule 7), whether the walk gave
a hit or a fault. A walk of an older generation at the hand-off does the same.
While the entry waits, the generation is checked twice more. A write is
dropped when the entry's generation is older than the current one in its bank
cycle, and a hit answers retry when the generation is older in its response
cycle. A fault still answers fault then. The write-enable term does not
compare a fill with an active invalidation. In B0 each entry also has an
invalidation flag. A flagged entry's write is dropped at the same point as an
older generation's, and its response is retry whether the walk gave a hit or
a fault (rule 7).

Walk cache
----------

The walk cache holds 128 entries, 32 sets of 4 ways, each 92 bits in two 32x46
macros. It keeps only the level-1 pointer of each walk, the table address that
level 0 reads. A single-stage entry is keyed by VA[47:21], and a two-stage
entry by the guest VA[47:21] with the host-physical address of the guest leaf
table as its data. The set is VA[25:21] and the tag VA[47:26] (22 bits), plus
ASID, VMID, the two-stage bit and the 28-bit next-table PPN, 83 bits of the
92. Valid bits and the replacement state are flops. An entry matches on VMID,
ASID and tag. The replacement choice is not visible at the ports, and the
testbench does not depend on it.

The walk cache is filled only at commit, through the log. Clearing CTRL bit 0
stops both walk-cache lookups and fills. FLUSH bit 1 clears every valid bit but
leaves the fills in the log, as Registers in *Staging unit interface* states.

Deferred-update log and its drain
---------------------------------

The log holds 256 words of 64 bits in two interleaved 128x64 macros, word w in
macro w[0] at row w[7:1], so a write and a drain read can share a cycle. It is
split into 32 chunks of 8 words. A chunk is allocated to a finished walk that
needs one and is freed only by the tracker, either after commit once its drain
is complete or when its owner is squashed.

A committed chunk drains in word order. An accessed/dirty word becomes an L2
atomic set-bits request on one of tags 16 to 31, and a walk-cache fill is
written to the walk-cache macros through the drain register. A drain takes the
L2 port only when no level-to-level request wants it. At most 16 drain writes
are outstanding. The L2 response completes the write, and its error bit and
data are ignored.

Walk-cache fills drain one at a time, and each takes the walk-cache port for
one cycle, in which a lookup that misses answers retry. While any walk slot is
free, a fill waits 15 cycles for the port before it takes it, and once every
slot is busy it takes the port at once. With a slot free, a burst of n
committed fills therefore takes about 20n cycles, and a lone fill is written
about 25 cycles after its commit at the pins.

An invalidation that matches an uncommitted chunk voids its accessed/dirty
words and leaves it allocated until the tracker commits it (nothing drains)
or drops it. A commit still in the broadcast stages counts as done here. The invalidation
voids only the chunks whose owners are still uncommitted three cycles after it
is registered, so a commit broadcast at the pins no later than ``inv_valid``
always counts. A committed chunk that matches keeps draining its
accessed/dirty words, and ``inv_ack`` waits for their L2 responses (rule 10).
A load whose words were voided can still commit after having used a
translation that showed A (and D) set, and its PTE then keeps its old bits.

Walk-cache fill words that match are voided in every chunk, committed or not.
A matching word already in the drain register is dropped in any cycle in
which the invalidation is active, not only in the cycle in which it would be
written.

Promotion
---------

A successful walk takes a tracker entry at the hand-off. The entry holds the
owner's ROB tag, the staging index, the chunk, a committed bit and the row
link. The link is set in the cycle in which the entry's own fill is written at
the bank, and it is cleared when another fill overwrites the row, when the row
is cleared by a squash, and by a domain switch or flush.

When the owner commits, the entry latches its committed bit, its chunk starts
to drain, and, if the entry is linked, the row's pending flag clears. A
committed, linked entry asks for a promotion read of its row (a forced bank
cycle), loads the row into the held L2 TLB fill register, and offers it on
``l2tlb_fill``. After the handshake the row's promoted flop is set and the
entry frees. A promotion read that finds the row's valid bit clear, or its
parity bad, promotes nothing. An unlinked entry promotes nothing and frees
once its chunk is done. A promotion waits for the link or for the fill to be
dropped, also when its entry was committed at once as the head's. The L2 TLB
fill and the drain of the same entry are independent, so their order at the
ports is free.

No speculative structure may block the ROB head. The last free tracker entry
and the last free chunk are given only to a walk whose ROB tag equals the
current head, and any other finished walk that finds no tracker entry or no
chunk answers retry and frees its slot. The last chunk is committed as soon as
the head's walk takes it. The head's tracker entry is committed at once only
when it is the last free entry, and its chunk is then committed with it. A
later squash of the head's tag (an exception or interrupt taken at the head)
therefore never drops the walk's accessed/dirty write or walk-cache fill. The
walk's translation is promoted only when its entry was committed at once.
Otherwise the squash drops the entry as rule 3 says, and nothing is promoted.
Walk slots are not reserved for the head, so a miss of the head that finds
every slot busy answers retry like any other. After a core reset, tag 0 is
taken as the head until the first commit broadcast.

Broadcast pipeline
------------------

Commit, squash and switch broadcasts are registered at the north pins (stage
0), copied into one register per consumer cluster (stage 1, one copy each for
the tracker quarters, slot groups, log, lookup pipeline and fill buffer), and
compared there (stage 2). A broadcast at the pins in cycle q therefore acts at
the end of cycle q+2. Every register that holds a ROB tag is a consumer, the
port queues, lookup stages and fill buffer included. Every allocation (port
queue entry, slot, fill-buffer entry, tracker entry, chunk and owner rewrite)
also compares its tag with the squashes in stages 0 and 1 in its allocating
cycle and drops itself on a match.

The meaning of the commit and squash tags, and the age compare on 9-bit ROB
tags, are given under ROB broadcasts in *Staging unit interface*. In one cycle
the commit is applied before the squash.

Because a squash at the pins in cycle q acts at the end of cycle q+2, a
response in cycle q+1 or q+2 can still carry a squashed tag, and the L1
discards it. A lookup offered in cycles q to q+2 with a squashed tag is
dropped with the old one, so the core reuses a squashed tag only from cycle
q+3 on. Both are integration limits (see *Integration notes*).

Invalidation
------------

An invalidation is registered at the east pins and stays active until
``inv_ack``. Its kinds, and the fields that each structure compares, are
listed in *Staging unit interface*.

While it is active, the invalidation is matched in every cycle against the
slots (the hand-off cycle included), the fill-buffer inputs, the log chunks,
the held L2 TLB fill and the drain register. A matching slot writes nothing
and its lookup answers retry. A matching held L2 TLB fill is withdrawn. The
entries already waiting in the fill buffer when the invalidation becomes
active are not matched in A0, which is the erratum, and are flagged by VMID in
B0 (rule 7).

Two sweeps run from the first active cycle.

* The staging sweep reads the 128 rows of all four banks in parallel. Each
  bank reads one row in every cycle in which it is idle or grants the sweep
  its forced cycle, so the sweep takes at least 128 cycles, and longer while
  lookups keep the banks busy. A sweep row is compared two cycles after its
  read, and its valid bit is cleared the cycle after on a match.
* The walk-cache sweep reads one of the 32 sets a cycle and holds the
  walk-cache port for those 32 cycles.

A fill written to a row in any cycle after the sweep's read of that row, up
to and including its clear cycle, keeps the row. The clear was decided on the
row's old contents, so a fill in the two cycles after the read cancels the
compare of that row, and a fill in the clear cycle wins over the clear at the
valid flop. The sweep does not read the row again, so the fill stays after
``inv_ack``. In B0 every fill written to a row after the sweep has read it is
one that the invalidation does not match. In A0 a waiting entry that it
matches can be written this way, which is the erratum (rule 7).

``inv_ack`` rises when all of these hold:

* both sweeps have ended,
* every lookup accepted before the invalidation became active has left the
  lookup pipeline (responded, allocated a walk or been dropped),
* no lookup or promotion that read a swept row before its clear is still in
  flight,
* every committed accessed/dirty write whose page matches has had its L2
  response.

Walks are not waited for, because the slot match covers them. As the staging
sweep takes at least 128 cycles, so does every invalidation.

A walk that an invalidation matches in any active cycle answers retry, and the
lookup offered again walks from the start. A walk therefore finishes only in a
gap between matching invalidations that is longer than the walk itself. That
is 167 cycles for a single-stage four-level walk that misses the walk cache at
the 40-cycle L2 round trip, and 987 cycles for a two-stage walk of 24 reads,
more when the L2 answers later. Matching invalidations sent back to back, each
active for at least 128 cycles with a few cycles between them, retry the ROB
head's walk without end in both revisions, and rule 5 does not prevent it. The
progress of a walk that matches therefore rests on such gaps, which is an
integration limit (see *Integration notes*).

Domain switch and flush
-----------------------

A domain switch registers the new ASID, VMID, guest root, host root and
two-stage bit, and in the cycle after it is registered it clears every staging
valid bit and increments the generation. The switch's ASID and VMID change no
outcome at the ports, because every lookup is matched on its own ASID and
VMID. A valid bit written by a fill in the clear cycle is cleared. Fills of an
older generation are dropped at the bank write enable.

The clear also unlinks every tracker entry and withdraws a held L2 TLB fill,
so nothing staged before the switch is promoted after it. A committed chunk
still drains, and an uncommitted one drains or is dropped when its owner
commits or is squashed, as it would without the switch. The walk cache is
not cleared, since its entries carry ASID and VMID. A walk in flight at a
switch may stop issuing or finish its reads, and either way it stages nothing
and answers retry. A walk already waiting in the fill buffer at the switch
writes nothing and answers retry if it found a translation, while a fault
still answers fault.

A FLUSH write with bit 0 set does what a switch does without changing the
domain. It clears every valid bit, unlinks every tracker entry and increments
the generation so that fills in flight are dropped. STATUS bit 0 stays set
until every lookup and promotion that read a row before the clear has left.

The generation is 8 bits, so a walk result is recognized as old only while at
most 255 switches and flushes occur during its walk. The core must keep to
that as an integration limit (see *Integration notes*).

Ordering rules
--------------

These rules are the protocol that the Murphi models check (see `Protocol
models`_). Rules 1 to 7 are the base protocol, and rules 8 to 13 settle the cases
in which requests meet that rules 1 to 7 leave open.

1. The owner of an unpromoted staged entry is its oldest uncommitted user. A
   younger hit uses the entry unchanged. An older hit on an entry without
   pending updates writes its ROB tag into the tracker entry as the new owner,
   so a squash of the original load cannot drop updates that a surviving load
   relies on.
2. When the owner commits, the tracker entry and its chunk latch a committed
   bit and from then on take part in no squash or age compare, so ROB tag
   wrap-around cannot reach them. A commit and a squash in one cycle are
   applied commit first. The committed chunk drains, the entry is sent to the
   L2 TLB and the row is then marked promoted.
3. When the owner is squashed, its chunk is dropped, and if the entry has
   pending updates and is linked, its row is cleared. The rows of a squash are
   cleared one a cycle, and a lookup whose row is cleared in its bank cycle or
   later answers retry (rule 8). A row with a fill waiting for its bank cycle
   is overwritten by that fill instead. The cycles are given in *Staging unit
   interface* under Requests that meet. A walk slot whose load is
   squashed stops issuing but stays busy until its outstanding L2 response has
   returned, then frees itself. A lookup squashed before its response leaves
   gets no response.
4. A fill that overwrites a row clears the row link of every other tracker
   entry that holds that index (a 9-bit compare over 96 entries). Such an entry
   still drains its chunk at commit, but promotes nothing, and its squash
   clears nothing.
5. No speculative structure may block the ROB head. A finished walk that finds
   no tracker entry or chunk answers retry and frees its slot, unless its ROB
   tag is the current head, in which case it takes the last entry or chunk.
   The last chunk is committed at once, and the entry only when it is the last
   free one. A later squash of the head's tag still sends the walk's
   accessed/dirty write and drains its walk-cache fill, and promotes the
   translation only if the entry was committed at once (see `Promotion`_).
   Walk slots are not reserved for the head. After a core reset, tag 0 is the
   head until the first commit broadcast.
6. A domain switch clears all valid bits in the cycle after it is registered
   and increments the generation. Fills of an older generation are dropped at
   the bank write enable. The switch withdraws a held L2 TLB fill. Committed
   chunks still drain, and entries staged before the switch are never
   promoted. A FLUSH of staging does the same.
7. A slot that matches an active invalidation drops its result in every
   active cycle, and so does the hand-off to the fill buffer, the first active
   cycle included. No walk that finishes while an invalidation is active
   enters the fill buffer with a result that it matches, and such a walk
   answers retry. A held L2 TLB fill that matches is withdrawn, and a matching
   walk-cache drain word is dropped, in any active cycle and not only when the
   fill would be taken or the word written. A fill written to a row at any
   time between the sweep's read of that row and its clear keeps the row,
   because the clear, decided on the row's old contents, is cancelled for that
   row.

   In A0 a finished walk that is already waiting in the two-entry fill buffer
   when an invalidation becomes active is never compared with it. Written
   before the sweep reads its row, it is cleared by the sweep if the
   invalidation matches it. Written after the sweep has read its row, in the
   read-to-clear window or later, it keeps the row, and the stale translation
   stays staged after ``inv_ack``. This is the A0 erratum. At full size it
   needs nothing unusual. The sweep reads row 0 of each bank in the first
   active cycle unless a lookup or another forced requester holds the bank,
   so an entry for row 0 that gets its bank in a later cycle stays. The
   entry's response is a hit with the stale translation whenever it leaves,
   and its write links the owner's tracker entry, so a committed owner can
   promote the stale translation to the L2 TLB. The A0 firmware workaround is
   given in *Integration notes*. It waits for ``inv_ack``, writes FLUSH,
   waits for STATUS bit 0 to clear, and then invalidates the L2 TLB and after
   it the L1 TLBs locally, in that order.

   B0 adds one flag per fill-buffer entry, set in the invalidation's first
   active cycle for each entry then waiting whose VMID equals ``inv_vmid``,
   or for every waiting entry when the kind targets all VMIDs (kinds 0 and 5
   to 7). Entries that hand off in the first active cycle or later have
   passed the exact slot and hand-off compare and are not flagged. A flagged
   entry writes nothing, and answers retry if its response has not left,
   whether its walk gave a hit or a fault, and also when the invalidation
   would not have matched its page.
   The flag joins the write-enable term at the same point as the generation
   check, so it blocks the valid-bit set, the tracker link (rule 9) and the
   unlink of other entries (rule 4) as well as the macro write. The flag
   takes effect from the second active cycle. A write granted in the first
   active cycle goes ahead, and the sweep, which reads that bank's rows only
   in later cycles, compares it.
8. A lookup or promotion whose row has its valid bit cleared (sweep, squash,
   domain switch, flush, or an overwrite by a fill) in its bank cycle or in any
   later cycle before its result leaves answers retry (lookup, hit or miss) or
   is cancelled (promotion). A cancelled promotion reads the row again if the
   entry is still linked, and otherwise promotes nothing. A held L2 TLB fill is
   withdrawn when its row is cleared. ``inv_ack`` waits until no lookup or
   promotion that read a swept row before its clear is still in flight.
9. A tracker entry's row link is set only in the cycle in which its own fill is
   written at the bank. A suppressed or dropped fill leaves it unlinked, and it
   promotes nothing.
10. ``inv_ack`` waits for every committed accessed/dirty write whose page
    matches the invalidation until its L2 response has returned. An
    invalidation drops only uncommitted updates, and a commit still in the
    broadcast stages counts as committed (see `Deferred-update log and its
    drain`_).
11. A forced bank cycle holds both readies low until the waiting fill, sweep
    row or promotion has had its bank cycle. A walk's response cycle is
    reserved only after the delayed lookups on that port have been counted, so
    no hit can land in it.
12. An older lookup that hits an entry with pending updates owned by a younger
    instruction is a miss. It walks and logs its own updates, and the younger
    owner keeps its chunk. A younger hit uses the entry unchanged, and an older
    hit on an entry without pending updates takes ownership (rule 1).
13. Each reset goes through a two-flop reset synchronizer and then two ordinary
    flops, whose output is the synchronous reset of all other logic, so that
    assertion, too, reaches the logic on a clock edge. The synchronizer output
    forces the handshake outputs low at once. The rest is in `Reset`_.

Reset
-----

Each domain has its own ``reset_sync``. The port reset clears its two
synchronizer flops asynchronously (these flops have an asynchronous clear and
are not scanned), and their output passes through two ordinary flops to become
the active-high synchronous reset of the domain. The synchronizer output also
forces the domain's handshake outputs low at once: both lookup readies and
response valids, ``l2_req_valid``, ``l2tlb_fill_valid`` and ``inv_ack`` for
``rst_n``, and ``pready`` for ``presetn``. After a release, the logic leaves
reset four clock edges after the first edge that sees the port high, and the
registered readies rise on the next edge, within eight cycles of the release.

Core reset alone (``rst_n`` low)
   Every lookup, L2, L2 TLB and invalidation port is idle, and broadcasts are
   ignored. Staging, slots, fill buffer, tracker, log, walk cache and
   core-domain registers return to their reset state. APB accesses to
   core-domain registers complete with PSLVERR (see Reset at the ports in
   *Staging unit interface*), and ID still answers.
   An L2 request already accepted by the L2 keeps its response, which can
   still arrive after the reset. After ``rst_n`` is released, no L2 request is
   issued for 256 cycles, and L2 responses in that window are discarded. The
   L2's longest response time is an integration limit of 250 cycles, so a
   response to a request accepted before the reset arrives inside the window.
   Lookups are accepted from the end of the reset. A miss in the window
   allocates its slot, whose first read waits for the window to end. Tag 0 is
   taken as the ROB head until the first commit broadcast.

APB reset alone (``presetn`` low)
   The APB slave is idle with ``pready`` low. The core keeps working with its
   last register values, and its counters keep counting. A core-domain access
   cut short by the reset may or may not have taken effect.

Memories
--------

==========  ===================  =====  ============================================
Use         Macro                Count  Organization
==========  ===================  =====  ============================================
Staging     ``fakeram7_128x64``  8      Bank b uses macro 2b for entry bits [63:0] and
                                        macro 2b+1 for [127:64], at row VA[20:14].
Walk cache  ``fakeram_32x46``    8      Way w uses macro 2w for bits [45:0] and macro
                                        2w+1 for [91:46], at row VA[25:21] (the set).
Log         ``fakeram7_128x64``  2      Word w is in macro w[0] at row w[7:1]. Chunk
                                        c holds words 8c to 8c+7.
==========  ===================  =====  ============================================

Every macro has one read/write port, no write mask, and read data registered
inside, valid the cycle after ``ce_in``. The kit has only a blackbox stub for
``fakeram7_128x64``, so the project writes its simulation model. The staged
entry format is defined in *Staging unit interface*, since the same 128 bits
leave on ``l2tlb_fill_data``.

The macros have a typical timing view only. Their late arcs and checks are
increased by 10% and their early arcs reduced by 10% at every corner, and
every figure that rests on them (SRAM paths, hold at the macro pins, macro
power) is an estimate.

Clocking and scan
-----------------

``clk`` runs at 1.3 GHz (0.7692 ns), or at 1.2 GHz (0.8333 ns) in the slower
grade, and ``pclk`` at 100 MHz, asynchronous to
it. The only crossings are in ``apb_registers`` (a request/acknowledge
handshake whose request and acknowledge pass through ``sync_cell``) and the
core reset seen from ``pclk``. The crossing's data is held stable from before
its request until after its acknowledge, and its data paths are bounded to one
``clk`` period so that it settles before the synchronized request is seen.
That bound is the only timing exception between the clocks, apart from
declaring them asynchronous.

The ``clk`` tree is one tree over the register clock pins and the SRAM clock
pins together, so that each SRAM is balanced with the registers of its
branch. There is no separate macro tree. Clock gates (ICG cells behind
``clock_gate``) enable the slot, tracker and counter registers. Synthesis
adds a gate of the same cell to each set of at least 64 register bits that
share a load enable: the log's key registers (two gates a chunk), its record
entries and fill word, the walk cache's read capture, the lookup port queues
and the walk engine's finished-walk registers, 84 gates for 3,147 bits. Such
a gate opens exactly when its registers load, so every register holds the
same value as with its enable multiplexer. ``scan_en`` drives every gate's
test enable, so that shift clocks every register.

Scan replaces every flop except the two synchronizer flops of each
``reset_sync``, which have an asynchronous clear, and the first stage of each
``sync_cell``. The two retiming flops of each ``reset_sync`` and the second
stage of each ``sync_cell`` are on the chains. Of the eight chains, chains 0 to
6 are in ``clk`` and chain 7 in ``pclk``, all stitched by location after the
first global placement. In A0's final netlist, 13,582 scan flops in ``clk``
make six chains of 1,941 flops and one of 1,936 (run record *Repairs of five
faults*). Chain 7 holds the 15 ``pclk`` flops: the 11 request flops of the APB slave, the two
retiming flops of the APB reset and the second stages of the two
``sync_cell`` instances in ``pclk``. The ASAP7 scan flop has only a QN output,
so every stage inverts. A bit emerges at ``scan_out`` after n shifts inverted
n times, and flop k of a chain holds the scan-in bit inverted k-1 times. In
shift mode both clock ports run at 100 MHz. The RTL ties ``scan_out`` low, and
the chains exist only in the layout.

Power
-----

Logic uses LVT cells, SLVT only where a path needs it (at most 25% of cells),
and RVT where leakage recovery allows. After the routed setup repair, SLVT
cells with 100 ps of setup slack or more go back to LVT, down to 13% of the
cells. Signals route on M1 to M7. The grid has
M1 rails, M5 and M6 straps inside the block, and M8 and M9 straps that carry
power only, whose feed points from the core grid above are the sources of the
analysis. Each SRAM is strapped over its own M4 power pins.

Static IR drop is held to 3% per rail (18.9 mV at 0.63 V). Each
``fakeram7_128x64`` counts 2.0 mW and each ``fakeram_32x46`` 0.8 mW, so the
18 macros count 10 x 2.0 + 8 x 0.8 = 26.4 mW. The kit's abstract Liberty for
both macros charges a placeholder energy on every clock edge, enabled or not,
and the sign-off adds the specification's figure on top of it. The flow
therefore builds each macro's timing view from the kit's Liberty without its
power groups, so that each macro counts only the specification's figure. The
macro figures are estimates, as the macros have no power view of their own.
Logic power comes from the activity of the testbench's workload run.

Floorplan
---------

Utilization is standard-cell area (taps included, fill and decap excluded)
over the core minus the macros, their 1 um halos and the keep-out with its
halo. No two halos overlap, so the halo area is exact. The outline is a
rectangle 2:1 wide at 62% utilization. It was derived from the synthesized
cell area, grown by 14% for scan, the clock tree and repair, and was fixed at
RTL freeze as 223.56 x 111.78 um (24,989.5 um2, aspect 2.0). The flow now takes
it as a setting, places the macros and pins from it, and still reports the
utilization of each synthesis by the definition above. The figures in this
section are those of the placed run of the flow on commit 9194592, built with
four walk slots.

=========================================================  ============
Item                                                       Area (um2)
=========================================================  ============
Synthesized standard cells (85,174)                        9,732.4
Grown by 14%                                               11,094.9
Taps (about 4,314)                                         125.8
Free area at 62%: (11,094.9 + 125.8) / 0.62                18,097.9
Staging and log macros: 10 x 16.72 x 21.6                  3,611.5
Walk-cache macros: 8 x 6.08 x 11.2                         544.8
Staging and log halos: 10 x (18.72 x 23.6 - 16.72 x 21.6)  806.4
Walk-cache halos: 8 x (8.08 x 13.2 - 6.08 x 11.2)          308.5
Keep-out with its halo: (15 + 4) x (15 + 4)                361.0
Core                                                       23,730.1
=========================================================  ============

The core sits inside the die with margins of 1.296 um east and west and
2.16 um north and south. Both are whole sites and rows, and multiples of the
0.048 um M4 pitch, so that macros placed on row boundaries have their pins on
M4 tracks. A 2:1 die around a core of 23,730 um2 with these margins is
111.75 um high. The core is rounded to 398 rows of 0.27 um, 107.46 um, so the
die is 107.46 + 2 x 2.16 = 111.78 um high and 223.56 um wide, and the core is
4,092 sites of 0.054 um, 220.968 um wide.

As a check, 220.968 x 107.46 = 23,745 um2, and after 5,632 um2 of macros,
halos and keep-out, 18,113 um2 remain. The grown cells and taps fill 62.0% of
that, and the synthesized cells alone 54.4%. After scan insertion, placement
and repair the run measured 11,636.9 um2 of cells and taps, 64.2%.

Macro orientation is R0 or MY only, because the macro pins are on M4 along the
west edge in R0 and may not turn. Every macro sits on a row boundary that is
also on the M4 track grid, which puts its y on a multiple of 2.16 um, with its
pin edge facing the logic it serves. Coordinates below are from the
south-west corner of the die, in um, and are macro edges (the halos lie
outside them).

=====================================  ==================  ===============  ===============
Object                                 x                   y                Orientation
=====================================  ==================  ===============  ===============
Keep-out hole                          70.746 to 85.746    48.39 to 63.39
Keep-out halo                          68.746 to 87.746    46.39 to 65.39
Staging row A (banks 0 and 1)          95.796 to 196.698   86.4 to 108.0    MY, R0, MY, R0
Staging row B (banks 2 and 3)          95.796 to 196.698   43.2 to 64.8     MY, R0, MY, R0
Fill-buffer region                     95.796 to 196.698   65.8 to 85.4
Walk cache, ways 0 to 3                135.486 to 222.228  2.16 to 13.36    MY, R0 per pair
Log, even and odd words                1.296 to 50.736     2.16 to 23.76    MY, R0
=====================================  ==================  ===============  ===============

The main sizes follow from the data flow.

Staging pair
   Each bank is a mirrored pair of macros (MY on the west, R0 on the east)
   whose pin edges face a shared channel of 16 um, so a pair is 16.72 + 16 +
   16.72 = 49.44 um wide. The channel holds the bank's write-data and read
   registers with its address and control (128 + 128 + 9 = 265 scan flops of
   0.3645 um2, 96.6 um2) and the hold buffers of the 146 macro inputs (about
   53 um2), about 150 um2 in all, an estimate. Between the two halos,
   14 x 21.6 = 302 um2 can be placed, so the channel is about 50% full before
   the clock tree and repair.

Staging rows
   Two pairs side by side, with their halos touching (2.022 um apart after
   rounding to sites), make a row 100.902 um wide. Row A holds banks 0 and 1
   and row B banks 2 and 3. Row A is placed as high as the core allows,
   109.62 - 21.6 = 88.02 um, taken down to the grid at 86.4 um. Row B is
   planned 20 um below it and taken down to 43.2 um, so the channel between
   the rows is 21.6 um. The array starts 8 um east of the keep-out halo,
   rounded up to a site at x = 95.796, and ends at 196.698, which leaves
   25.566 um of core along the east edge for the L2 TLB and invalidation
   registers.

Channel between the rows
   The fill buffer is fenced into the channel between the rows, 100.902 x
   19.6 um between the halos, beside the four bank write-enable terms. The
   crossbar and the hit checks are not fenced.

Keep-out
   The 15 x 15 um hole is centred 0.35 x 223.56 = 78.246 um from the west edge
   of the die and at 111.78 / 2 = 55.89 um, with its 2 um halo around it. The
   rows are cut around the halo, which is blocked for placement and on every
   routing layer.

Walk cache
   The eight 32x46 macros sit along the south edge beside the L2 pins, in four
   mirrored pairs (one per way) whose pin edges face an 8 um channel that
   opens north onto the walk slots. A pair is 6.08 + 8 + 6.08 = 20.16 um wide.
   The pairs are placed from the south-east corner westwards with their halos
   touching, so the four span 135.486 to 222.228 um. Each channel holds the
   hold buffers of 106 macro inputs, about 38 um2 in 67 um2. The band between
   the walk cache and row B, 43.2 - 13.36 = 29.84 um high, is left for the
   walk slots, the L2 arbiter and the invalidation engine.

Log
   The log pair sits in the south-west corner of the core, laid out like a
   staging pair with a 16 um channel, between the slots and the commit logic.

Every pair channel carries a soft placement blockage that holds its density to
60%, so that global routing has no overflow there. The blockages are soft
because the taps must stand inside them.

The pins are placed by side from the data flow. North and south pins are on
M5, east and west pins on M4. The table gives each group's span along its
edge, in um from the west or south corner.

=====  =====================================================  ==================
Side   Pins                                                   Count
=====  =====================================================  ==================
North  ROB broadcasts above the tracker (23.65 to 107.78),    110 + 2 + 2 x 152
       ``rst_n`` (108.78 to 110.78) and ``clk`` (111.78) at
       the middle, ``lookup0`` above the west half of the
       staging array (113.78 to 146.25), ``lookup1`` east
       of it (147.25 to 220.26)
South  L2 request and response between the log and the        108 + 72
       walk cache (54.74 to 131.49)
East   ``l2tlb_fill`` in the north half (55.89 to 107.62),    130 + 73
       invalidation in the south half (15.36 to 54.89)
West   APB, ``pclk`` and ``presetn`` in the north half        88 + 2 + 17
       (55.89 to 107.62), scan below them (25.76 to 53.89)
=====  =====================================================  ==================

B0 design-in region
   The fill buffer and the four write-enable terms are where the B0 cells
   must go. The fill buffer's region between the rows is held to 50% density
   by a soft blockage, so about 990 um2 of its 1,978 um2 may hold cells. The
   synthesized fill buffer has 466 cells of 102 um2, which leaves room for
   about 6 um2 of B0 cells (about 60 gates and two flops). The ECO may then
   move or resize at most 300 existing instances. The chains are ordered by
   location, in strips, so the new flops can join the nearest chain. The flow
   reserves room for two more sinks on each clock leaf buffer that serves the
   fill-buffer entries. At the clock tree stage it checks each such leaf with
   two more flops against the slew and skew bounds, and sizes up a leaf
   buffer that would break either. The figures for each leaf go into the run
   record of the closing A0 run.

Timing on paths through the SRAMs in this run rests on the macros'
typical-only view, and is an estimate (see `Memories`_).

Timing budgets
--------------

Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at both the
slow and fast corners, with 5% OCV (late paths times 1.05, early paths times
0.95). Setup uncertainty is 25 ps and hold uncertainty 8 ps. Each port group
has the same external delay on its inputs and outputs, and what is left inside
the unit for a port path is the clock period less that delay and the setup
uncertainty.

The unit is signed off at 1.3 GHz (769.2 ps), a quarter of DDR5-5200. The
port groups keep the same share of the period as at 1.2 GHz (833.3 ps), so a
layout that meets the 1.3 GHz budgets also meets those of 1.2 GHz, and the
final layout is timed at both (``make grade-1-2``).

=================================  =============  ===========  =============  ===========  ==========================================
Port group                         External,      Left inside  External,      Left inside  Path inside
                                   1.3 GHz                     1.2 GHz
=================================  =============  ===========  =============  ===========  ==========================================
Lookup ports, north                277 ps         467 ps       300 ps         508 ps       Into the port queue and the ready
                                                                                           computation, out of the response register
ROB broadcasts, north              420 ps         324 ps       455 ps         353 ps       Straight into the stage-0 registers
L2 request and response, south     383 ps         361 ps       415 ps         393 ps       Into the response register, out of the
                                                                                           request register through one multiplexer
L2 TLB and invalidation, east      346 ps         398 ps       375 ps         433 ps       Into the pin registers, out of the held
                                                                                           fill and ``inv_ack`` registers
APB, west (``pclk``, 10 ns)        4 ns           5,975 ps     4 ns           5,975 ps     APB slave logic
Every port in shift mode (10 ns)   4 ns           5,975 ps     4 ns           5,975 ps     Scan-in to the first flop, last flop to
                                                                                           scan-out
=================================  =============  ===========  =============  ===========  ==========================================

With 5% OCV, a 467 ps budget holds about 445 ps of real delay. No path may go
from an input port to an output port, because the largest such sum of
external delays (383 + 383 ps on the L2 port, with the uncertainty) already
exceeds the period, and
the L2 level-to-level path is broken at the response register for that
reason. Inputs have a minimum delay of 0 ps, so the port registers must sit on
short clock branches near their pins, or hold buffers make up the difference.

The SRAM read in lookup cycle 2 takes 240 ps derated, plus a short wire to
the read register and its setup, about 300 ps of the 744 ps left after
uncertainty at 1.3 GHz. The SRAM inputs need 50 ps of setup and of hold in
the typical view, 55 ps derated, which is why they have hold buffers.

Protocol models
---------------

Two Murphi models check the ordering rules at the smallest size at which
requests collide. They check ownership (rules 1, 2 and 12), data (no stale or
foreign translation is staged, promoted or returned after ``inv_ack``), order
(rules 8 to 11) and deadlock (the ROB head always makes progress). Each
counterexample is kept as a scenario under ``tests/cases`` that the reference
model replays for both revisions, and becomes a directed case of the
testbench. The models, their runs and their traces are described in
*Reference and protocol models*.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Model
     - Covers
     - Size
     - Leaves out
   * - Message model
     - Lookups, walks, the fill buffer, one staging row, the promotion
       tracker, the log and its drain, the walk cache, commit, squash and
       switch broadcasts, and an invalidation. A message that a state does
       not expect is an error.
     - A ROB of 2 entries with 4 tags (one index bit and the wrap bit), 2
       pages on one staging row, 1 slot, 1 fill-buffer entry, 2 tracker
       entries, 2 chunks (1 in the head runs), one cycle of broadcast delay,
       3 loads, 1 switch and 1 invalidation.
     - Stores (the dirty bit takes the accessed bit's path), faults, the
       second port, more slots and fill-buffer entries, and the promotion
       read's own pipeline. Memory holds only each page's accessed bit. The
       staging sweep is one step. The ownership runs leave out the
       invalidation and the walk cache, and the invalidation runs have two
       loads and no switch. Progress with an invalidation is checked without
       the walk cache.
   * - Fill pipeline model
     - Cycle by cycle for one bank: the two fill-buffer entries, the load
       into the bank's write register and the write enable, the round-robin
       forced cycle among fill, sweep and promotion, the aging that lowers
       the readies, the states of the invalidation engine, and the sweep of
       all 128 rows with its read, compare and clear stages and the cancel
       by a fill, in an A0 and a B0 variant.
     - One bank of 128 rows, of which only the first and the last that the
       sweep reads can hold a translation, two pages and two VMIDs, each of
       the two rows empty or filled at the start, at most two walks and one
       invalidation, and an aging limit of 2 in place of 8.
     - Squash, domain switch, the walk slots behind the fill buffer (the
       hand-off compare stands for both compares), the other banks and the
       second port, response contents, and what else can delay ``inv_ack``
       (the walk-cache sweep, which ends first, and committed
       accessed/dirty writes).

``make model`` runs the reference-model tests and 31 model runs outside CI, in
about 15 minutes on four threads, and checks that every run ends exactly as
expected. Eight runs must pass: the fill pipeline in B0 (86 s), in B0 with the
bound on a fill's wait (14 s) and in A0 with the erratum excused (84 s), and
the message model's ownership, head, invalidation and invalidation progress
runs (98, 26, 104 and 49 s) and its A0 run with the erratum excused (32 s).
Three must show the A0 erratum, in the fill pipeline at the full sweep length
(77 s) and in the message model in staging and in the L2 TLB. Each of the
other 20 turns one rule off and must fail on the property that the rule
protects, which shows that each rule is needed and each property can fail. No
run takes more than 115 s, under the limit of five minutes.

The runs found the points below, and each is settled as shown.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Finding
     - Settlement
   * - The A0 erratum shows at the full sweep length. A fill waiting in the
       fill buffer when the invalidation becomes active is written in the
       cycle after the sweep reads its row and is still staged at
       ``inv_ack``.
     - Rule 7. This is the erratum that B0 removes.
   * - In A0 the late write links the committed owner's entry, which
       promotes the stale translation.
     - The A0 workaround flushes staging and also invalidates the L2 TLB
       locally (rule 7, *Integration notes*).
   * - A walk that hands off in the invalidation's first cycle or later would
       be a second escape.
     - The hand-off compare catches it in both revisions, from the first
       active cycle on, and B0 does not flag it (rule 7).
   * - A B0 flag set by VMID in every active cycle drops walks that passed
       the exact hand-off compare.
     - The flag is set in the first active cycle only (rule 7).
   * - A B0 flag kept out of the bank write-enable term lets a write that is
       already loaded beside the bank through, behind the sweep.
     - The flag joins the write-enable term (rule 7).
   * - Without the aging, same-bank lookups keep a waiting fill from its bank
       without bound.
     - Rule 11.
   * - A held L2 TLB fill and a walk-cache word in the drain register can
       wait past ``inv_ack``.
     - Both are dropped in any active cycle, not when used (rule 7).
   * - A load committed at the pins just before an invalidation is still
       uncommitted at the log's compare stage, and would lose its
       accessed/dirty write.
     - A commit in the broadcast stages counts as done, and ``inv_ack`` waits
       for its write (rule 10).
   * - A load whose updates an invalidation voided can still retire, having
       used a translation that showed A or D set.
     - Stated under `Deferred-update log and its drain`_.
   * - After reset the head is unknown until a commit, and younger walks can
       take every chunk but the last for good.
     - Tag 0 is the head until the first commit broadcast (rule 5).
   * - A walk at the head is committed at once, so a later squash of that tag
       keeps its update and promotion.
     - Stated in rule 5 and under `Promotion`_.
   * - Without the head reservation the head retries for ever.
     - Rule 5 stands.
   * - A response can leave up to two cycles after its tag was squashed, and
       a reused tag can be dropped with the old one.
     - The L1 discards such responses and reuses a squashed tag from the third
       cycle on, as integration limits (`Broadcast pipeline`_).
   * - A commit in flight compares ages correctly only while no tag 256 ahead
       of it reaches an allocation.
     - Holds because live tags stay within 256 of each other (ROB broadcasts
       in *Staging unit interface*).
   * - The 8-bit generation aliases after 256 switches during one walk.
     - At most 255 switches and flushes during one walk, an integration
       limit (`Domain switch and flush`_).
   * - A switch or staging flush must withdraw a held L2 TLB fill.
     - Rule 6.
   * - A promotion must wait for its own fill, a head entry's included.
     - Rule 9 and `Promotion`_.
   * - A lookup whose row was overwritten after its read must retry.
     - Rule 8.
   * - Commit must be applied before a same-cycle squash, and committed
       entries must leave every age compare.
     - Rule 2.
   * - A sweep clears a row three cycles after reading it, and a fill can land
       in between.
     - The fill cancels the clear, which was decided on the row's old
       contents, and keeps the row (rule 7).
   * - The models needed a form of the ``inv_valid`` and ``inv_ack``
       handshake.
     - The four-phase handshake of *Staging unit interface* holds. The fill
       pipeline model follows it, and the message model takes ``inv_ack`` as
       one step.
   * - The B0 flag must not leave its lookup without a response.
     - The flagged entry answers retry (rule 7).

Verification needs
------------------

The testbench is written from this specification and *Staging unit interface*
alone. Its runs are chosen with ``+test=NAME``, each in A0 or B0 as the ID
register reads and with the slot count that CONFIG reads. The project's own
checks cover the layout and the scan chains, and the protocol models the
ordering rules. Each need is stated once here, with the run or check that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Need
     - Run or check
   * - 1
     - With both ports offering hits in different banks, at least 2.0 lookups
       are accepted per cycle (``FIGURE lookups_per_cycle``).
     - ``+test=workload``
   * - 2
     - No hit returns later than 6 cycles after its handshake, with same-bank
       traffic, fills, a sweep and promotions running (``FIGURE
       hit_latency_cycles``).
     - ``+test=workload``, ``+test=walk_response``
   * - 3
     - With every slot busy on single-stage four-level walks, the walk cache
       off (CTRL bit 0 clear) and pages with A and D set, against an L2 model
       with a 40-cycle round trip, the mean
       interval between walk completions times ``WALK_SLOTS`` / 12 is at most
       14 cycles (``FIGURE walk_interval_cycles`` and ``FIGURE walk_slots``).
     - ``+test=workload``
   * - 4
     - A squash at the pins in cycle q leaves no response carrying a squashed
       tag from cycle q+3 on, and nothing staged, logged or promoted for it.
       Every slot it squashes stays busy until its outstanding L2 response
       returns.
     - ``+test=squash_pipeline``, ``+test=alias_row``
   * - 5
     - A lookup presented in cycles q to q+2 with a tag squashed in cycle q is
       dropped without a response.
     - ``+test=squash_pipeline``
   * - 6
     - A fill that overwrites a row unlinks every other entry of that index,
       and a promotion carries only the translation that its own fill wrote.
     - ``+test=alias_row``, ``+test=owner_store``
   * - 7
     - Ownership passes as rules 1 and 12 say, and no accessed/dirty write of
       a squashed owner reaches the L2.
     - ``+test=owner_store``
   * - 8
     - A committed entry is never dropped by a squash after the ROB tags wrap,
       and the last free tracker entry and chunk go to the ROB head.
     - ``+test=tag_wrap``
   * - 9
     - ``inv_ack`` rises only when the four conditions of `Invalidation`_
       hold, and no lookup response or L2 TLB fill after it carries a
       translation that the invalidation matched, in B0 and in A0 outside
       the erratum.
     - ``+test=inv_handoff``
   * - 10
     - In A0, a finished walk that waits in the fill buffer when a matching
       invalidation becomes active, and is written after the sweep has read
       its row, stays staged after ``inv_ack``, and the A0 workaround in the
       order of *Integration notes* removes it. In B0 no such walk is written,
       its lookup answers retry, a walk of another page in the same VMID
       that finishes while the invalidation is active is staged and answers
       hit, and the ROB head makes progress under back-to-back
       invalidations that do not match its walk (kinds 3 and 4 on other
       pages of its VM). The fill-pipeline model shows the A0 erratum and
       passes in B0 at the full sweep length.
     - ``+test=erratum_a0``, ``fill_pipeline_a0`` and ``fill_pipeline_b0``
   * - 11
     - A fill written to a row in each cycle of its sweep read-to-clear
       window, from the cycle after the read to the clear cycle, keeps the
       row and stays after ``inv_ack``.
     - ``+test=inv_handoff``, ``fill_pipeline_b0_no_cancel``
   * - 12
     - Two-stage walks, superpages at every level and faults give the
       translations and permissions of `Walks`_, and a domain switch or flush
       stages nothing from the walks and fills in flight.
     - ``+test=two_stage``
   * - 13
     - Every register, strobe, unmapped offset and counter behaves as
       *Staging unit interface* says.
     - ``+test=apb``
   * - 14
     - No L2 request is issued in the quiet window after ``rst_n`` is
       released, and responses in it are discarded (see `Reset`_). The L2
       model never exceeds the L2's longest response time.
     - ``+test=reset_core``
   * - 15
     - Each reset, applied alone in mid-traffic, gives the outcomes of
       `Reset`_, the readies rise within the stated bound after its release,
       and an access in the first cycle with ready high completes normally.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - 16
     - Every case in the section Requests that meet of *Staging unit
       interface* gives its stated outcome.
     - The runs above, each on the cases of its area
   * - 17
     - Each counterexample of the protocol models gives its settled outcome,
       in the reference model for both revisions and as a directed case of
       the testbench.
     - ``make model-test``, and the run that covers the counterexample's
       rule
   * - 18
     - Every protocol model run ends as expected (see `Protocol models`_).
     - ``make model``
   * - 19
     - No control output is unknown after reset in a four-state simulation,
       of the RTL and of the synthesized netlist.
     - ``xprop`` check
   * - 20
     - A shift through every chain of the final netlist returns the shifted
       pattern, inverted once per flop, after exactly the chain's length.
     - ``scan-shift`` check
   * - 21
     - The skew of each clock over its registers and SRAM clock pins is at
       most 30 ps at the slow corner.
     - ``clock-report`` check
   * - 22
     - The macro channels have no global-route overflow, and every SRAM pin
       is reached by the router without a violation near it.
     - ``macro-channels`` check
   * - 23
     - The placed layout and the flow's settings meet the floorplan and scan
       targets. The die is 2:1, utilization is 62% within 4 points, the
       keep-out is blocked on every layer and holds no cell or supply shape,
       every pin is on its side, the 18 macros are on the grid inside the
       core with their pins facing a channel, signals stay on M1 to M7 and
       supplies use M8 and M9, and every flop that scan does not leave out
       (`Clocking and scan`_) is on one of seven ``clk`` chains and one
       ``pclk`` chain.
     - ``make check-targets``
