.. _interface:

Staging unit interface
======================

This is what you see at the ports and registers of ``tlb_stage``. It is
complete enough to verify the unit from, together with the addressing, the
pipelines and the ordering rules of the *Speculative translation staging unit*
specification, whose rules are cited here by number. Every signal is active
high except the two resets. A signal is one bit unless a width is given, and
the ports below are listed in the order of the module header.

Ports
-----

In the tables, N is 0 or 1, side is the edge of the block, and the clock is
the one that times the port.

=========================  =====  ===  =====  =====  =============================================
Port                       Width  Dir  Side   Clock  Meaning
=========================  =====  ===  =====  =====  =============================================
``clk``                    1      in   north         Core clock, 1.3 GHz (1.2 GHz grade)
``rst_n``                  1      in   north  clk    Core reset, asserted asynchronously
``pclk``                   1      in   west          APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                1      in   west   pclk   APB reset, asserted asynchronously
``lookupN_req_valid``      1      in   north  clk    A lookup is offered
``lookupN_req_va``         48     in   north  clk    Virtual address
``lookupN_req_asid``       16     in   north  clk    Address-space identifier
``lookupN_req_vmid``       16     in   north  clk    Virtual-machine identifier
``lookupN_req_rob_tag``    9      in   north  clk    ROB tag of the load or store
``lookupN_req_store``      1      in   north  clk    The access is a store
``lookupN_req_ready``      1      out  north  clk    The port accepts a lookup this cycle
``lookupN_rsp_valid``      1      out  north  clk    A response is present (no ready)
``lookupN_rsp_rob_tag``    9      out  north  clk    ROB tag of the lookup answered
``lookupN_rsp_pa``         40     out  north  clk    Physical address, {PPN, VA[11:0]}
``lookupN_rsp_perm``       8      out  north  clk    Permission byte, V R W X U G A D in bits 0 to 7
``lookupN_rsp_status``     2      out  north  clk    0 hit, 1 fault, 2 retry (3 is not used)
``rob_commit_valid``       1      in   north  clk    A commit broadcast
``rob_commit_tag``         9      in   north  clk    The new ROB head
``rob_squash_valid``       1      in   north  clk    A squash broadcast
``rob_squash_tag``         9      in   north  clk    Oldest squashed tag
``rob_switch_valid``       1      in   north  clk    A protection-domain switch
``rob_switch_asid``        16     in   north  clk    ASID of the new domain
``rob_switch_vmid``        16     in   north  clk    VMID of the new domain
``rob_switch_guest_root``  28     in   north  clk    Root PPN of the guest (or only) tables
``rob_switch_host_root``   28     in   north  clk    Root PPN of the host tables
``rob_switch_two_stage``   1      in   north  clk    The new domain walks two stages
``l2_req_valid``           1      out  south  clk    An L2 request is offered
``l2_req_tag``             5      out  south  clk    0 to 15 walk slots, 16 to 31 log drain
``l2_req_op``              1      out  south  clk    0 read a PTE, 1 atomic set of the mask bits
``l2_req_addr``            37     out  south  clk    Address bits [39:3] of the 64-bit word
``l2_req_mask``            64     out  south  clk    Bits to set (op 1), zero for op 0
``l2_req_ready``           1      in   south  clk    The L2 accepts a request this cycle
``l2_rsp_valid``           1      in   south  clk    A response is present (no ready)
``l2_rsp_tag``             5      in   south  clk    Tag of the request answered
``l2_rsp_data``            64     in   south  clk    The PTE (op 0), ignored for op 1
``l2_rsp_error``           1      in   south  clk    The read failed (op 0), ignored for op 1
``l2tlb_fill_valid``       1      out  east   clk    A committed translation is offered
``l2tlb_fill_data``        128    out  east   clk    The staged entry
``l2tlb_fill_ready``       1      in   east   clk    The L2 TLB accepts the fill this cycle
``inv_valid``              1      in   east   clk    A broadcast invalidation is requested
``inv_kind``               3      in   east   clk    Kind, see `Invalidation`_
``inv_vpn``                36     in   east   clk    VPN, VA[47:12]
``inv_asid``               16     in   east   clk    ASID
``inv_vmid``               16     in   east   clk    VMID
``inv_ack``                1      out  east   clk    The invalidation is complete
``psel``                   1      in   west   pclk   APB4 select
``penable``                1      in   west   pclk   APB4 enable
``pwrite``                 1      in   west   pclk   APB4 write
``paddr``                  12     in   west   pclk   APB4 byte address
``pwdata``                 32     in   west   pclk   APB4 write data
``pstrb``                  4      in   west   pclk   APB4 write strobes
``pprot``                  3      in   west   pclk   APB4 protection, ignored
``prdata``                 32     out  west   pclk   APB4 read data
``pready``                 1      out  west   pclk   APB4 ready
``pslverr``                1      out  west   pclk   APB4 error
``scan_en``                1      in   west          Scan shift enable, low in functional mode
``scan_in``                8      in   west          Chain inputs, bit k to chain k
``scan_out``               8      out  west          Chain outputs, bit k from chain k
=========================  =====  ===  =====  =====  =============================================

Handshakes
----------

The lookup request, the L2 request and the L2 TLB fill are valid/ready
transfers. A transfer takes place at a rising ``clk`` edge at which valid and
ready are both high. A sender never waits for ready before raising valid, and
the unit's readies are registered, so they never depend on a valid in the same
cycle.

* The unit holds ``l2_req_valid`` and its payload stable until the transfer.
  ``l2tlb_fill_valid`` is held the same way, except that it falls without a
  transfer when the held fill is withdrawn (rules 7 and 8).
* The requester of a lookup may hold or withdraw a request that has not
  transferred. The unit takes nothing from a request before its transfer.
* Any valid output falls at once when its domain's reset is asserted.

The lookup response, the L2 response and the ROB broadcasts are valid only.
Their receiver takes them in the cycle they are valid. The invalidation port is
a four-phase request and acknowledge.

1. You raise ``inv_valid`` with the kind and fields, and hold all of them
   stable while ``inv_valid`` is high.
2. The unit raises ``inv_ack`` when the invalidation is complete and holds it
   high while ``inv_valid`` stays high.
3. You lower ``inv_valid`` after seeing ``inv_ack``.
4. The unit lowers ``inv_ack`` after it has seen ``inv_valid`` low. You raise
   the next ``inv_valid`` only once ``inv_ack`` is low.

APB is the AMBA APB4 protocol with wait states, described under `Registers`_.

Lookup response
---------------

Each accepted lookup gets exactly one response on its own port, unless its ROB
tag is squashed first (see `ROB broadcasts`_). A port gives at most one
response a cycle. Responses on one port need not be in request order, because
walks answer late. You may keep at most one lookup outstanding per ROB tag,
and after a retry you offer the lookup again.

======  ======  ===========================================================
Status  Name    Meaning
======  ======  ===========================================================
0       hit     ``lookupN_rsp_pa`` and ``lookupN_rsp_perm`` hold the
                translation.
1       fault   The walk found an invalid PTE, a PTE with W set and R clear,
                a non-leaf at level 0, or an L2 error.
2       retry   Nothing is returned. Offer the lookup again.
======  ======  ===========================================================

``lookupN_rsp_pa`` and ``lookupN_rsp_perm`` carry meaning only with status
hit. The unit does not check the access against the permission byte, so you
check R, W, X and U yourself. A hit from staging and a retry from the lookup
pipeline come 5 cycles after the handshake, or 6 when the lookup waited for
its bank. A lookup that starts a walk gives no response then, and answers hit,
fault or retry when its walk ends. A retry comes from any of these:

* no free walk slot, the walk-cache port busy, or the other port allocating in
  the same cycle,
* the lookup's row cleared while it was in flight (rule 8),
* no free tracker entry or chunk when its walk ends (rule 5),
* an invalidation that matched its walk, or a domain switch or flush during its
  walk (rules 6 and 7),
* in B0, an invalidation that became active while the finished walk waited in
  the fill buffer, with the walk's VMID or with a kind that targets every VMID
  (rule 7).

A store that hits an entry with D clear, and an older lookup that hits an entry
with pending updates owned by a younger instruction (rule 12), are misses.

L2 requests and responses
-------------------------

Walk slot i uses tag i, so tags 0 to ``WALK_SLOTS`` - 1 carry PTE reads. Tags
16 to 31 carry accessed/dirty writes from the log drain, and which drain tag
serves which chunk is free. Each tag has at most one request outstanding.

A read (op 0) of the PTE with index i in the table at PPN p has address
{p, i[8:0]} on ``l2_req_addr``, which is the 40-bit address {p, i, 3'b000}
without its low bits, and a mask of zero. An atomic set (op 1) has the address
of the PTE to update, and a mask with bit 6 (A) set, plus bit 7 (D) for a
store. The L2 sets every word bit whose mask bit is set and leaves the rest.

The L2 answers every request exactly once, with its tag, in any order. Its
longest response time is an integration limit of 250 cycles from the request
transfer to the response. ``l2_rsp_data`` holds the PTE for a read:

=======  ======  =============================================================
Bits     Field   Use
=======  ======  =============================================================
0        V       Valid. A PTE with V clear is a fault.
1 to 3   R W X   Readable, writable, executable. W set with R clear is a
                 fault. R or X set marks a leaf.
4        U       User
5        G       Global
6        A       Accessed
7        D       Dirty
37:10    PPN     Next table, or the page for a leaf
others           Ignored
=======  ======  =============================================================

``l2_rsp_error`` on a read makes the walk a fault. For op 1 the unit ignores
the data and the error bit.

L2 TLB fill and the staged entry
--------------------------------

A fill carries a committed translation, the 128-bit staged entry exactly as it
is stored in its bank row. Every staged entry is a 4 KiB translation.

=========  ==========  ============================================================
Bits       Field       Content
=========  ==========  ============================================================
35:0       VPN         VA[47:12]. Bits [35:9] are the staging tag, VA[47:21], and
                       bits [8:0] the staging index, VA[20:12].
63:36      PPN         PPN[27:0], so the page's PA is {PPN, 12'b0}
79:64      ASID        ASID of the lookup that walked
95:80      VMID        VMID of the lookup that walked
103:96     Permission  V R W X U G A D in bits 96 to 103, with A and D as the walk
                       left them
111:104    Generation  Domain generation at allocation
126:112    Zero        Written as zero
127        Parity      Even parity, so that the XOR of all 128 bits is zero
=========  ==========  ============================================================

The PTE format carries no page attributes beyond the permission byte, so the
bits above the generation are zero apart from the parity bit. The low macro of
a bank holds the VPN and PPN, and the high macro the rest. A lookup whose row
fails the parity check treats the row as a miss. After a transfer, the row is
marked promoted and is not offered again. A held fill is withdrawn, with
``l2tlb_fill_valid`` falling without a transfer, when an invalidation matches
it (from the second cycle after ``inv_valid`` rises) or when its row is
cleared. The order between a fill and the accessed/dirty write of the same
page is free.

Invalidation
------------

======  ==================  =============================================
Kind    Matches             Fields compared
======  ==================  =============================================
0       every entry         none
1       one VM              ``inv_vmid``
2       one address space   ``inv_vmid``, ``inv_asid``
3       one page, any ASID  ``inv_vmid``, ``inv_vpn``
4       one page            ``inv_vmid``, ``inv_asid``, ``inv_vpn``
5 to 7  every entry         none, as kind 0
======  ==================  =============================================

Staging entries and the held fill compare the whole 36-bit VPN, and walk slots
and log chunks compare the VPN of their own walk. Walk-cache entries compare
VA[47:21] (``inv_vpn[35:9]``) for the kinds with a VPN. A walk that ends at a
superpage leaf stages only the 4 KiB piece of the VPN that it walked, and its
slot, log chunk, staged entry and L2 TLB fill carry that VPN alone. Kinds 3
and 4 therefore remove only the 4 KiB piece of ``inv_vpn``, and the pieces of
other 4 KiB pages inside a larger page stay. An invalidation of a mapping
larger than 4 KiB must be sent as kind 2, 1 or 0, which is an integration
limit (see *Integration notes*). The G bit does not protect an entry from
kinds 2 and 4. ``inv_ack`` rises after the four conditions of the
specification's section Invalidation, at least 128 cycles after ``inv_valid``.

ROB broadcasts
--------------

Commit, squash and switch may each be valid in any cycle, all three together
included. A broadcast at the pins in cycle q acts at the end of cycle q+2, and
in one cycle the commit is applied before the squash.

* ``rob_commit_tag`` is the new ROB head. Every tag older than it is
  committed. It never moves backwards.
* ``rob_squash_tag`` squashes that tag and every younger one. It is never older
  than the current head.
* Tag a is older than tag b when (a[7:0] < b[7:0]) differs from
  (a[8] != b[8]). All live tags stay within 256 of each other.
* A response in cycle q+1 or q+2 can still carry a tag squashed in cycle q,
  and from cycle q+3 none does.
* A lookup offered in cycles q to q+2 with a tag that the squash of cycle q
  covers is dropped without a response, because its tag cannot be told apart
  from a squashed one. You reuse a squashed tag for a new lookup from cycle
  q+3 on.

Registers
---------

The APB slave runs in ``pclk``. ID and unmapped addresses are answered in
``pclk`` with no wait state. Every other register is a core-domain register,
reached through a request/acknowledge crossing, and ``pready`` stays low until
the crossing answers. The number of wait states is not fixed. A write with
``pstrb[0]`` low writes nothing, the other strobe bits and ``pprot`` are
ignored, and a write of a read-only register is ignored without an error. An
address outside the map, ``paddr[1:0]`` not zero included, answers PSLVERR
and reads zero.

==============  =======  ======  ===========  =========================================
Offset          Name     Access  Reset        Content
==============  =======  ======  ===========  =========================================
0x000           ID       RO      0x5453_00A0  Revision, 0x5453_00B0 in B0
0x004           CTRL     RW      0x0000_0003  Bit 0 walk-cache enable, bit 1 counters
                                              enable, other bits read zero
0x008           FLUSH    WO      0x0000_0000  Bit 0 flushes staging, bit 1 clears the
                                              walk cache, reads zero
0x00C           STATUS   RO      0x0000_0000  Bit 0 flush in progress, bit 1
                                              invalidation active, bits [15:8] busy
                                              walk slots
0x010           CONFIG   RO      WALK_SLOTS   Bits [4:0] ``WALK_SLOTS`` (0x0000_0004
                                              at the default of 4)
0x020 to 0x044  Counter  RO, WC  0x0000_0000  Event counts, any write clears the one
                                              counter written
==============  =======  ======  ===========  =========================================

FLUSH bit 0 clears every staging valid bit and drops the fills in flight, as a
domain switch does, without changing the domain. STATUS bit 0 is set from the
write until every lookup and promotion that read a row before the clear has
left. FLUSH bit 1 clears the walk-cache entries that are valid at the write.
Walk-cache fills still in the log, committed or not, are written after it as
they drain. A broadcast invalidation, by contrast, also voids the matching
fills in the log (see `Requests that meet`_).

The counters are 32 bits, wrap at 2^32, count only while CTRL bit 1 is set,
and can count two events a cycle where both ports take part. A counter shows
an event from the cycle after it. Whether an event counts is decided in its
own cycle, so an event in the cycle of a clear or while CTRL bit 1 is clear is
not counted.

======  ==================  =========================================================
Offset  Counter             Counts
======  ==================  =========================================================
0x020   Lookups accepted    Lookup request transfers, both ports
0x024   Hits                Status hit responses from the lookup pipeline
0x028   Walks started       Walk slot allocations
0x02C   Retries             Retry responses, from the pipeline and from walks
0x030   Faults              Fault responses
0x034   Walks finished      Walks handed to the fill buffer
0x038   Promotions          L2 TLB fill transfers
0x03C   Invalidations       Invalidations begun
0x040   Domain switches     ``rob_switch_valid`` broadcasts
0x044   Squash drops        Cycles in which a squash dropped a lookup, walk or
                            fill-buffer entry
======  ==================  =========================================================

Revisions A0 and B0
-------------------

Both revisions have the same ports, handshakes, timing, registers and
counters. They differ only in the ID value and in what an invalidation does to
a finished walk that is already waiting in the fill buffer when the
invalidation becomes active (rule 7).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - A0
     - B0
   * - ID register
     - 0x5453_00A0
     - 0x5453_00B0
   * - Walk waiting in the fill buffer in the invalidation's first active
       cycle
     - Not compared with the invalidation. It is written when it gets its
       bank, and its response is the hit or fault that its walk gave.
     - Flagged when its VMID equals ``inv_vmid`` or the kind is 0 or 5 to 7.
       A flagged walk writes nothing, and its response is retry, also when
       the walk faulted. Whether its chunk drains when its owner commits is
       free, as for a walk of an older generation.
   * - Its translation, when the invalidation matches it and the write
       follows the sweep's read of its row
     - Staged after ``inv_ack`` (the A0 erratum). Lookups can hit it and its
       owner can promote it to the L2 TLB.
     - Never staged
   * - Walks that hand off in the first active cycle or later
     - Matched exactly at the hand-off, retry on a match
     - The same, and never flagged

The A0 firmware workaround is in *Integration notes*.

Scan
----

``scan_en`` is low in functional mode and high in shift mode, where both clock
ports run at 100 MHz. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
``pclk``. Every flop of a chain inverts, so a bit appears at ``scan_out[k]``
inverted once per flop of chain k. The chain lengths and orders come with the
hand-off views. Hold ``rst_n`` and ``presetn`` high while you shift. In the RTL,
``scan_out`` is tied low and the chains are not present.

Reset at the ports
------------------

======================================  ========================  ======================
Output                                  While ``rst_n`` is low    While ``presetn`` is low
======================================  ========================  ======================
``lookupN_req_ready``                   Low at once               Unaffected
``lookupN_rsp_valid``                   Low at once               Unaffected
``l2_req_valid``, ``l2tlb_fill_valid``  Low at once               Unaffected
``inv_ack``                             Low at once               Unaffected
``pready``, ``pslverr``                 PSLVERR for core-domain   Low
                                        accesses, from about
                                        three ``pclk`` cycles
                                        after ``rst_n`` falls
======================================  ========================  ======================

Data outputs have no defined value while their valid is low. No control output
is unknown after either reset in a four-state simulation, when the resets are
applied as *Integration notes* requires under Clocks and resets. The
specification's section Reset gives when the readies rise after a release and
what each reset alone does inside the unit.

.. _meets:

Requests that meet
------------------

This section gives the outcome wherever two requests meet on one address or
one resource, or states that their order is free. Cycle numbers count from a
broadcast or an invalidation at the pins in cycle q.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lookups in one bank in one cycle, on one row or two
     - One takes the bank and the other waits one cycle, during which its
       port's ready is low. They respond 5 and 6 cycles after their handshake.
       Which one waits is free.
   * - Two lookups that miss in one cycle
     - One walk is allocated. The port that did not allocate last time wins,
       and the other answers retry.
   * - A miss on a page that is already being walked
     - Walks are not merged. The second walk runs on its own, and the later
       fill overwrites the earlier one's row (next cases).
   * - A lookup and a fill on one row
     - The lookup takes the bank first, because fills use forced cycles. If
       the fill is written in the lookup's bank cycle or later, before its
       response, the lookup answers retry. A lookup whose bank cycle follows
       the write sees the new entry.
   * - A fill overwriting an unpromoted row
     - The fill unlinks every other tracker entry that holds the index. Such an
       entry drains its chunk when its owner commits, promotes nothing, and
       clears nothing when its owner is squashed. The new entry is linked in
       the cycle of its own write.
   * - A promotion and a clear of its row (fill, sweep, squash, switch, flush)
     - A clear after the promotion read and before the transfer cancels it,
       and a held fill is withdrawn. The entry reads the row again if it is
       still linked, and otherwise promotes nothing.
   * - An older and a younger user of one unpromoted entry
     - A younger hit uses the entry unchanged. An older hit on an entry without
       pending updates becomes the owner. An older hit on an entry with pending
       updates owned by a younger instruction is a miss, walks and logs its own
       updates, and the younger owner keeps its chunk.
   * - A store that hits an entry with D clear
     - A miss. It walks and logs the D write, or answers retry without a slot.
   * - Commit and squash in one cycle
     - The commit is applied first. Entries older than the new head are
       committed, and the squash never reaches them.
   * - Squash while the lookup is in cycles 0 to 4
     - No response from cycle q+3 on, and no walk. An allocation in cycle q+1
       or q+2 compares with the squash still in the broadcast stages and drops
       itself.
   * - Squash while the lookup's walk is in its slot
     - The slot stops issuing, stays busy until its outstanding L2 response
       has returned, then frees itself. No response, no chunk, no entry.
   * - Squash in the cycle the slot hands its walk to the fill buffer
     - The fill-buffer entry drops itself at allocation. The slot is freed,
       and nothing is written or answered.
   * - Squash while the walk waits in the fill buffer
     - The entry is dropped, with no write and no response from cycle q+3 on.
       Its tracker entry is dropped with its chunk.
   * - Squash after the walk's response has left and before its write
     - The write is dropped, the chunk is dropped, and nothing is promoted.
   * - Squash after the write, before commit
     - The chunk is dropped. If the entry is linked and has pending updates,
       its row is cleared. The rows of one squash are cleared one a cycle from
       cycle q+5, so the last of n rows is cleared in cycle q+4+n. A lookup
       whose row is cleared in its bank cycle or later answers retry (rule 8).
       A row with a fill waiting for its bank cycle is overwritten by that
       fill instead.
   * - Lookup offered with a tag squashed in cycle q
     - Dropped without a response if offered in cycles q to q+2, handled as
       new from cycle q+3 on.
   * - ROB tag wrap with committed, unpromoted entries
     - A committed entry and its chunk take part in no age compare, so a later
       squash whose tag looks older after the wrap leaves them alone. They
       drain and promote.
   * - The last free tracker entry or chunk
     - Given only to a walk whose ROB tag is the current head. The last chunk
       is committed at once. The tracker entry is committed at once only when
       it is the last free entry, and its chunk is then committed with it.
       Any other walk that finds none answers retry. After a core reset, tag 0
       is the head until the first commit broadcast.
   * - A miss of the ROB head with every walk slot busy
     - Retry, as for any other lookup. Walk slots are not reserved for the
       head.
   * - Squash of the head's tag after its walk took the last entry or chunk
     - Its accessed/dirty write is sent and its walk-cache fill drains in
       either case. If the walk took the last entry, its translation is
       promoted. If it took only the last chunk, the squash drops its entry
       (rule 3) and nothing is promoted.
   * - The head's walk refused at the hand-off after it took the last chunk
       (a matching invalidation, a domain switch or flush, or in B0 a flag)
     - The walk answers retry and stages nothing, as any refused walk does.
       Its chunk was committed when the walk took it, so it still drains. Its
       accessed/dirty write is sent, and its walk-cache fill is written
       unless an invalidation voids it in the log.
   * - Domain switch or flush against lookups in flight
     - Every lookup between its bank cycle and its response answers retry,
       whether it would hit or miss.
   * - Domain switch or flush against walks in slots
     - The walk stages nothing and answers retry. Whether it stops issuing
       early or finishes its reads is free.
   * - Domain switch or flush against fills
     - A fill written in the clear cycle is cleared. A fill of an older
       generation is dropped at the bank write enable, and its response is
       retry if it has not left. Whether such a walk's chunk drains when its
       owner commits is free. A walk that faulted and already waits in the
       fill buffer still answers fault.
   * - Domain switch or flush against sweeps
     - The sweep goes on over the cleared rows, and ``inv_ack`` follows its
       own conditions.
   * - Domain switch or flush against drains
     - Committed chunks keep draining, walk-cache fills included, since the
       walk cache is not cleared. Uncommitted chunks keep their owners.
   * - Domain switch or flush against promotions
     - Every tracker entry is unlinked. Promotion reads in flight are
       cancelled and the held fill is withdrawn, so nothing staged before the
       switch is promoted after it.
   * - Invalidation against walk slots
     - A slot that matches in any cycle from q+1 until ``inv_ack`` writes
       nothing and its lookup answers retry. Whether it stops issuing early is
       free.
   * - Invalidation against the slot-to-fill-buffer hand-off
     - A walk handed off in a cycle in which the invalidation is active, the
       first active cycle included, is matched at the fill-buffer input. On a
       match it writes nothing and answers retry. Otherwise it is staged, in
       B0 too.
   * - Invalidation against an entry already waiting in the fill buffer (A0)
     - Never compared (the A0 erratum). If the entry is written before the
       sweep reads its row, the sweep clears it on a match. If it is written
       after that read, during the invalidation or after ``inv_ack``, the
       stale translation stays staged after ``inv_ack``, and a lookup can hit
       it. Its own response is hit whenever it leaves, and its write links the
       owner's tracker entry, so a committed owner can promote it to the L2
       TLB.
   * - Invalidation against an entry already waiting in the fill buffer (B0)
     - The first active cycle sets the flag of every entry then waiting whose
       VMID equals ``inv_vmid``, or of every waiting entry for kinds 0 and 5 to
       7. A flagged entry writes nothing, so it neither sets a valid bit nor
       links or unlinks a tracker entry, and it answers retry if its response
       has not left, whether its walk gave a hit or a fault. A write granted
       in the first active cycle goes ahead and is compared by the sweep,
       which reads that row later.
   * - Invalidation and a fill at one bank in one cycle
     - The bank write enable does not compare a fill with the invalidation.
       A write granted in the first active cycle goes ahead in both
       revisions, and the staging sweep, which reads that row only in a later
       cycle, clears it if the invalidation matches it. In B0 the entry is
       still flagged at the end of that cycle if its VMID equals
       ``inv_vmid`` or the kind targets every VMID, so its response is retry
       if it has not left. From the second active cycle a flagged entry's
       write is dropped at the bank write enable, at the same point as the
       write of an older generation. A fill that handed off while the
       invalidation was active passed the hand-off compare and is written in
       both revisions. In A0 an entry that was waiting when the invalidation
       became active is written without a compare in any active cycle (the
       erratum).
   * - Invalidation against the held L2 TLB fill
     - A fill that transfers by cycle q+1 stands. From cycle q+2 a matching
       held fill is withdrawn and its entry promotes nothing.
   * - Invalidation against walk-cache fills in the log
     - Matching walk-cache fill words are voided in every chunk, committed or
       not. A matching word in the drain register is dropped in any cycle of
       the invalidation, before it is written.
   * - Invalidation against committed accessed/dirty writes
     - They are sent, and ``inv_ack`` waits for the L2 response of every one
       whose page matches. A write whose commit was broadcast at the pins no
       later than ``inv_valid`` counts as committed.
   * - Invalidation against uncommitted chunks
     - The accessed/dirty words of a matching chunk whose owner is still
       uncommitted three cycles after the invalidation is registered are
       voided. The chunk stays allocated until its owner commits (nothing
       drains) or is squashed. The owner can still commit, having used a
       translation that showed A or D set, and its PTE keeps its old bits.
   * - Invalidation against lookups in flight
     - A lookup whose row is cleared by the sweep after its bank cycle and
       before its response answers retry, and ``inv_ack`` waits for it. A
       lookup that hits before the sweep reaches its row returns the
       translation, before ``inv_ack``.
   * - Sweep against a fill written between the sweep's read and its clear,
       or in the clear cycle
     - The fill keeps the row and stays valid after ``inv_ack``. The clear,
       decided on the row's old contents, is cancelled for that row. In B0
       only fills that the invalidation does not match can reach the row
       then. In A0 a matching entry that was waiting when the invalidation
       became active can, which is the erratum.
   * - Invalidation during a core reset
     - ``inv_ack`` stays low. If ``inv_valid`` is still high after the reset,
       the invalidation is done then.
   * - Core reset alone with L2 reads outstanding
     - The responses are discarded while ``rst_n`` is low and during the 256
       cycles after its release, in which no L2 request is sent. Slot tags can
       be reused safely afterwards.
   * - Core reset alone with a held L2 TLB fill or an APB access waiting
     - The fill is withdrawn at once and lost. The APB access completes with
       PSLVERR. A write may still take effect after the reset, as APB4 allows
       for a write that ends in an error.
   * - First access after the core reset ends
     - A lookup offered in the first cycle with ready high is taken normally.
       It misses, allocates a slot, and the slot's first read waits for the
       quiet window to end. An APB access to a core register begun within
       about three ``pclk`` cycles after the core logic leaves reset can
       still complete with PSLVERR, and then has no effect. A later one
       completes normally.
   * - APB reset alone
     - The core keeps its register values and keeps working. A core-domain
       access cut short may or may not have taken effect.
   * - First access after the APB reset ends
     - An access begun while the APB side is still in reset waits with
       ``pready`` low and then completes normally. An access in the first
       cycle after completes normally.
   * - The L2's longest response time
     - An integration limit of 250 cycles. The quiet window of 256 cycles
       after ``rst_n`` covers every response to a request sent before the
       reset. A later response is outside this specification.
   * - Level-to-level read, first read and drain write at the L2 port
     - Level-to-level reads go first. The others are granted round robin.
   * - Fill, sweep row and promotion read at one bank
     - They share the bank's forced cycle round robin, and take it only when
       no accepted lookup needs the bank.
   * - Full fill buffer
     - The finished walk stays in its slot until an entry frees.
