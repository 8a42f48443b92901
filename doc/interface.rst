Interface specification
=======================

The ``iommu`` block is one scalable-mode translation unit for one x16
root-complex stack. The root complex sends it IOTLB misses and page
requests, and it answers with completions, forwarded invalidations and
memory traffic on one AXI4 master. Software programs it over APB3. This
note defines what is seen at the ports and in memory, fully enough to
build a reference model and a self-checking testbench from it.

The memory formats follow the Intel Virtualization Technology for Directed
I/O Architecture Specification (scalable mode). Where this note and that
specification differ, this note binds. Fields not named here are ignored
when read and written as zero.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.176 ns (850 MHz). Every port but APB and ``irq`` is
       synchronous to it.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, asynchronous assertion, active low.
   * - ``presetn``
     - in
     - APB reset, asynchronous assertion, active low.

Both resets enter a two-flop synchronizer in their own domain and then act
as synchronous resets. Reset behaviour is defined in section Resets.

Translation requests (rc_req)
-----------------------------

A request is transferred on a cycle with ``rc_req_valid`` and
``rc_req_ready`` both high. The unit accepts at most one request every two
cycles, so ``rc_req_ready`` is never high in two consecutive cycles. It is
also low while no walk slot is free.

On ``rc_req``, ``rc_cpl``, ``rc_prq`` and ``rc_inv``, a valid that is high
stays high, with its payload unchanged, until the transfer. This binds the
root complex as well as the unit.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``rc_req_valid``
     - 1
     - Request valid (in)
   * - ``rc_req_ready``
     - 1
     - Request accepted (out)
   * - ``rc_req_sid``
     - 16
     - Source ID: bus in bits 15:8, device and function in bits 7:0
   * - ``rc_req_pasid_valid``
     - 1
     - The request carries a PASID
   * - ``rc_req_pasid``
     - 20
     - PASID, ignored when ``rc_req_pasid_valid`` is low (PASID 0 is used)
   * - ``rc_req_iova``
     - 64
     - Address to translate (bits 11:0 are ignored)
   * - ``rc_req_read``, ``rc_req_write``, ``rc_req_exec``
     - 1 each
     - Requested access. Any combination, none included
   * - ``rc_req_priv``
     - 1
     - Supervisor (privileged) request
   * - ``rc_req_tag``
     - 8
     - Returned unchanged with the completion

Completions (rc_cpl)
--------------------

Each accepted request gets exactly one completion, transferred on a cycle
with ``rc_cpl_valid`` and ``rc_cpl_ready`` high. Completions may return in
any order. The tag identifies them. The root complex may keep at most one
request of a given tag outstanding.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``rc_cpl_valid``, ``rc_cpl_ready``
     - 1 each
     - Handshake (out, in)
   * - ``rc_cpl_tag``
     - 8
     - Tag of the request
   * - ``rc_cpl_page``
     - 40
     - Host-physical address bits 51:12 of the translated address. For a
       large page it holds the whole translated address, so the IOVA's bits
       above 12 within the page are included. Zero on a fault
   * - ``rc_cpl_read``, ``rc_cpl_write``, ``rc_cpl_exec``
     - 1 each
     - Permissions granted for the page (see Permissions). Zero on a fault
   * - ``rc_cpl_size``
     - 2
     - 0 is 4 KB, 1 is 2 MB, 2 is 1 GB. Zero on a fault
   * - ``rc_cpl_fault``
     - 1
     - The translation failed
   * - ``rc_cpl_fault_reason``
     - 8
     - Fault reason (table Fault reasons), zero without a fault
   * - ``rc_cpl_did``
     - 16
     - Domain ID of the PASID table entry, whenever that entry was read or
       found in the PASID cache with P set, also when the walk faults
       later. Zero when no such entry was obtained. A fault at steps 1 to
       4 carries the DID and nested flag of a PASID-cache hit on the
       request's source ID and PASID, and zero without one
   * - ``rc_cpl_nested``
     - 1
     - PGTT of that entry is 3 (nested), zero when there is no such entry

The root complex keeps successful completions in its IOTLB. It must match
forwarded invalidation descriptors against them as section Forwarded
invalidations states.

Page requests (rc_prq)
----------------------

A page request is transferred with ``rc_prq_valid`` and ``rc_prq_ready``
high. ``rc_prq_ready`` is high for one cycle and then low while that
request is handled, so page requests are taken one at a time. While no
request is being handled, it may be high in any cycle. A request
carries ``rc_prq_sid`` (16), ``rc_prq_pasid_valid``,
``rc_prq_pasid`` (20), ``rc_prq_addr`` (52, address bits 63:12),
``rc_prq_read``, ``rc_prq_write``, ``rc_prq_exec``, ``rc_prq_priv``,
``rc_prq_last`` (last request of its page group) and ``rc_prq_group`` (9,
page request group index). Each accepted request is written to the page
request queue, or dropped on overflow (section Page request queue).

Forwarded invalidations (rc_inv)
--------------------------------

The unit forwards descriptors to the root complex on ``rc_inv_valid``,
``rc_inv_ready`` and ``rc_inv_desc`` (128, bits 127:0 of the descriptor).
The root complex pulses ``rc_inv_done`` for one cycle once for every
forwarded descriptor, in order, after it has finished with it (for an
invalidation, after its own caches and the device TLBs no longer hold the
entries). ``rc_inv_done`` may come in the same cycle as the handshake at
the earliest, and any time later.

A descriptor is presented on ``rc_inv`` only after every completion that
the unit produced before the descriptor took effect on the caches has been
taken on ``rc_cpl``. That includes every completion produced before the
descriptor was fetched. A completion is produced when its walk ends.
Forwarded descriptors and page group responses share ``rc_inv`` in the
order they are produced.

Memory (axi)
------------

The unit is an AXI4 master with a 52-bit address, 256-bit data and 5-bit
IDs. Every transfer is one aligned 32-byte beat (ARLEN and AWLEN 0, ARSIZE
and AWSIZE 5, INCR), so length, size, burst, last, cache, protection and
QoS signals are left out as AXI4 allows. Exclusive accesses use
``axi_arlock`` and ``axi_awlock``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
   * - AR
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr`` (52), ``axi_arid`` (5), ``axi_arlock``
   * - R
     - ``axi_rvalid``, ``axi_rready``, ``axi_rid`` (5), ``axi_rdata`` (256), ``axi_rresp`` (2)
   * - AW
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr`` (52), ``axi_awid`` (5), ``axi_awlock``
   * - W
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata`` (256), ``axi_wstrb`` (32)
   * - B
     - ``axi_bvalid``, ``axi_bready``, ``axi_bid`` (5), ``axi_bresp`` (2)

.. list-table:: AXI IDs
   :header-rows: 1

   * - ID
     - User
   * - 0 to WALK_SLOTS-1
     - Walk slot of that index (table reads and Accessed/Dirty writes). A slot
       has at most one access outstanding
   * - 30 (write)
     - Page request writer
   * - 31 (read)
     - Invalidation descriptor fetch
   * - 31 (write)
     - Invalidation wait status write

A read of an 8-byte entry at address A is a read of the beat at A with
bits 4:0 cleared, and the entry is the lane selected by A bits 4:3.
RRESP and BRESP of SLVERR (2) or DECERR (3) are errors. EXOKAY (1) is
success for an exclusive access. The write channel may lead the address
channel, and the unit never waits for AWREADY before WVALID.

Registers (apb)
---------------

APB3 slave with ``apb_psel``, ``apb_penable``, ``apb_paddr`` (12),
``apb_pwrite``, ``apb_pwdata`` (32), ``apb_prdata`` (32), ``apb_pready``
and ``apb_pslverr``. Accesses are 32 bits wide and ``apb_paddr`` bits 1:0
are ignored. Every access crosses into the core clock domain, so a transfer
takes several ``pclk`` cycles. An access to an unlisted address completes
with ``apb_pslverr`` high, reads zero and writes nothing. ``irq`` is a
level output from a ``pclk`` flop (section Interrupt).

64-bit registers are two words, the lower at the listed offset. RW is read
and write, RO read only (writes ignored), WO write only (reads zero), RW1C
cleared by writing a one. Unlisted bits read zero. Reset values are zero
unless given.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - VER
     - RO
     - 0x00000010
   * - 0x008
     - CAP (64)
     - RO
     - ND bits 2:0 = 6, SAGAW bits 12:8 = 0b00100 (4-level), MGAW bits
       21:16 = 47, SLLPS bits 35:34 = 0b11 (2 MB and 1 GB). Reset value
       0x0000000C_002F0406
   * - 0x010
     - ECAP (64)
     - RO
     - QI bit 1, DT bit 2, NEST bit 26, PRS bit 29, PSS bits 39:35 = 19,
       PASID bit 40, SMTS bit 43, SLTS bit 46, FLTS bit 47. RPS (bit 49)
       and SLADS (bit 45) are 0. Reset value 0x0000C998_24000006
   * - 0x018
     - GCMD
     - WO
     - TE bit 31 (translation enable, level), SRTP bit 30 (set root table
       pointer, one-shot), QIE bit 26 (queued invalidation enable, level).
       A request accepted before a GCMD write completes may use the old or
       the new TE and root table address. One accepted after it uses the new
   * - 0x01C
     - GSTS
     - RO
     - TES bit 31 and QIES bit 26 follow the last GCMD write. RTPS bit 30
       is set by a GCMD write with SRTP 1 and stays set until reset
   * - 0x020
     - RTADDR (64)
     - RW
     - Root table address bits 51:12 in bits 51:12. Reads back at once.
       Walks use the value latched by the last GCMD.SRTP
   * - 0x034
     - FSTS
     - RW1C
     - IQE bit 4 (invalidation queue error), WSE bit 5 (wait status write
       error)
   * - 0x038
     - FECTL
     - RW
     - IM bit 31 (interrupt mask, reset 1), IP bit 30 (RO, FSTS has a bit set)
   * - 0x080
     - IQH (64)
     - RO
     - Queue head, descriptor offset in bytes, bits 18:5
   * - 0x088
     - IQT (64)
     - RW
     - Queue tail, bits 18:5
   * - 0x090
     - IQA (64)
     - RW
     - Queue base bits 51:12, DW bit 11 (must be 1, 256-bit descriptors),
       QS bits 2:0 (size 2^QS pages of 4 KB, 128 descriptors a page)
   * - 0x09C
     - ICS
     - RW1C
     - IWC bit 0 (invalidation wait complete)
   * - 0x0A0
     - IECTL
     - RW
     - IM bit 31 (reset 1), IP bit 30 (RO, ICS.IWC is set)
   * - 0x0C0
     - PQH (64)
     - RW
     - Page request queue head, bits 18:5
   * - 0x0C8
     - PQT (64)
     - RO
     - Page request queue tail, bits 18:5
   * - 0x0D0
     - PQA (64)
     - RW
     - Queue base bits 51:12, PQS bits 2:0 (size 2^PQS pages of 4 KB)
   * - 0x0DC
     - PRS
     - RW1C
     - PPR bit 0 (pending page request), PRO bit 1 (overflow), PWE bit 2
       (page request write error)
   * - 0x0E0
     - PECTL
     - RW
     - IM bit 31 (reset 1), IP bit 30 (RO, a PRS bit is set)
   * - 0x100
     - SLOTS
     - RO
     - Number of walk slots (WALK_SLOTS) in bits 7:0

Writes to IQT, IQA and PQA while the queue is enabled take effect at once.
Software must not move a live queue. Clearing GCMD.QIE stops fetching and
keeps IQH. A descriptor already fetched is still processed, and IQH moves
past it.

A status bit that hardware sets (IQE, WSE, IWC, PPR, PRO, PWE) is set within
8 core cycles of the transfer that causes it. That transfer is the R or B
transfer, the last ``rc_cpl`` or ``rc_inv_done`` that a wait needs, or the
acceptance of a dropped page request.

Interrupt
---------

``irq`` is high while any of these is true: FSTS has a bit set and
FECTL.IM is 0, ICS.IWC is set and IECTL.IM is 0, PRS has a bit set and
PECTL.IM is 0. The level is computed in the core domain and reaches
``irq`` through a synchronizer and a ``pclk`` flop, so it follows a change
within 4 ``pclk`` cycles.

Translation
-----------

When GSTS.TES is 0, a request completes without a memory access with page
``iova[51:12]``, read, write and exec granted, size 4 KB, DID 0.

When GSTS.TES is 1, the walk below runs. The latency of a request that
hits the context and PASID caches and needs no table read (pass-through) is
at most 12 cycles from the accepting edge to ``rc_cpl_valid`` on an idle
unit. The first step that fails ends the
walk with the fault of that step. A read that returns an error response
ends it with fault 0x30 (root, context or PASID structures) or 0x31 (paging
entries). Steps 1 to 5 may be served by the context and PASID caches and
paging-entry reads by the paging-structure caches. A hit returns what the
reads would have returned when the entry was filled.

1. Root entry. ``bus = sid[15:8]``, ``devfn = sid[7:0]``. The 16-byte root
   entry is at ``RTA + bus*16`` (RTA is the root table address set by
   SRTP). Its lower half is read when ``devfn[7]`` is 0 and its upper half
   otherwise. In that 64-bit half, bit 0 is present and bits 51:12 are the
   context table pointer. Not present gives fault 0x01.
2. Context entry, 32 bytes at ``CTP + devfn[6:0]*32``. In its bits 63:0:
   bit 0 P, bit 2 DTE, bit 3 PASIDE, bit 4 PRE, bits 11:9 PDTS, bits 51:12
   PASID directory pointer. P 0 gives 0x02. A request with
   ``pasid_valid`` 1 and PASIDE 0 gives 0x03. A request without PASID uses
   PASID 0 in all later steps.
3. ``pasid[19:6]`` must be below ``2^(PDTS+7)``, else fault 0x04.
4. PASID directory entry, 8 bytes at ``PDP + pasid[19:6]*8``: bit 0 P,
   bits 51:12 PASID table pointer. P 0 gives 0x05.
5. PASID table entry, 64 bytes at ``PTP + pasid[5:0]*64``, of which the
   first 32 bytes are read. Fields: bit 0 P, bits 4:2 AW, bits 8:6 PGTT,
   bits 51:12 second-level table pointer (SLPTR), bits 79:64 DID, bit 128
   SRE, bits 131:130 FLPM, bits 179:140 first-level table pointer bits
   51:12 (FLPTR). P 0 gives 0x06. PGTT not 1 (first-level), 2
   (second-level), 3 (nested) or 4 (pass-through), FLPM not 0 with PGTT 1
   or 3, or AW not 2 (48 bits, 4 levels) with PGTT 2 or 3 gives 0x07. A
   request with ``priv`` 1 and SRE 0 under PGTT 1 or 3 gives 0x08.
6. PGTT 4: the page is ``iova[51:12]``, read, write and exec granted,
   size 4 KB.
7. PGTT 2: a second-level walk of ``iova`` from SLPTR (below), for the
   requested access.
8. PGTT 1 and 3: a first-level walk of ``iova`` from FLPTR (below). With
   PGTT 3 every first-level table address, FLPTR included, is a
   guest-physical address and is translated by a second-level walk that
   needs read permission (fault codes of the second-level walk), and the
   final guest-physical address is translated by a second-level walk for
   the requested access. With PGTT 3 the first-level leaf gets its Accessed
   and Dirty update before the second-level walk of the final address, so
   a fault of that walk can follow the update.

First-level walk. ``iova[63:47]`` must all equal bit 47, else fault 0x12.
This is checked before any first-level table is read, also before the
second-level walk of FLPTR.
Levels 4 to 1 are indexed by ``iova`` bits 47:39, 38:30, 29:21 and 20:12,
with 8-byte entries at ``table + index*8``. Entry fields: bit 0 P, bit 1
R/W, bit 2 U/S, bit 5 A, bit 6 D, bit 7 PS, bits 51:12 address, bit 63 XD.

- P 0 gives 0x10. PS 1 at level 4 gives 0x11.
- PS 1 at level 3 ends the walk with a 1 GB page (address bits 51:30 with
  ``iova[29:12]``), at level 2 with a 2 MB page. Level 1 is always a leaf.
- Write permission is the AND of R/W over the levels, user permission the
  AND of U/S, execute permission the AND of NOT XD.
- Presence and PS are checked at every level before permissions. At the
  leaf a requested write without write permission gives 0x13, a requested
  execute without execute permission 0x14, and a request with ``priv`` 0
  without user permission 0x15, checked in that order.
- Accessed and Dirty: a non-leaf entry read with A 0 gets A set before the
  walk descends. A leaf that passes its checks gets A set if A is 0, and D
  set as well if the request writes and D is 0. Section Accessed and Dirty
  update gives the sequence.

Second-level walk of a guest-physical address ``gpa``. ``gpa[63:48]`` must
be zero, else fault 0x19. Levels 4 to 1 are indexed by ``gpa`` bits 47:39,
38:30, 29:21 and 20:12 from SLPTR. Entry fields: bit 0 R, bit 1 W, bit 2 X,
bit 7 PS, bits 51:12 address. An entry with R and W both 0 is not present
(0x18). PS 1 at level 4 gives 0x1D. Large pages are as in the first-level
walk. Permissions are the AND over the levels. At the leaf, a requested
read without R gives 0x1A, a write without W 0x1B, an execute without X
0x1C, checked in that order. A second-level walk of a first-level table
address needs R (0x1A), and also W (0x21) when that first-level entry needs
an Accessed or Dirty update. Fault 0x21 is raised before the exclusive read.

Permissions
-----------

.. list-table::
   :header-rows: 1

   * - PGTT
     - read
     - write
     - exec
     - size
   * - 1 (first-level)
     - 1
     - FL write and leaf D is 1
     - FL exec
     - FL leaf
   * - 2 (second-level)
     - SL R
     - SL W
     - SL X
     - SL leaf
   * - 3 (nested)
     - SL R of the final address
     - FL write, leaf D is 1 and SL W
     - FL exec and SL X
     - the smaller leaf
   * - 4 (pass-through)
     - 1
     - 1
     - 1
     - 4 KB

Write permission is granted only with the first-level Dirty flag set, so a
read that leaves D clear returns write 0. A later write to that page must
come to the unit as a new request, which sets D. The root complex must send
such a write as a new request and must not fault it.

Accessed and Dirty update
-------------------------

Second-level Accessed and Dirty flags are not supported (ECAP.SLADS 0). A
first-level entry that needs a flag is updated by slot ID exclusive access:

1. An exclusive read (``axi_arlock`` 1) of the entry's beat.
2. If RRESP is OKAY rather than EXOKAY, memory has no exclusive monitor and
   the walk ends with fault 0x20. An error response gives 0x31.
3. The entry from the exclusive read is evaluated again as a new walk read
   of that level (presence, PS, permissions and the leaf checks). A fault
   there ends the walk with its own code. If the entry no longer needs a
   flag, the walk goes on with it and nothing is written.
4. Otherwise an exclusive write (``axi_awlock`` 1) to the same beat
   address with ``axi_wstrb`` set only for the entry's 8 bytes and the
   entry with A (and D where needed) set.
5. BRESP EXOKAY: the walk goes on with the written entry. BRESP OKAY: the
   exclusive access failed, and the sequence restarts at step 1. An error
   response ends the walk with fault 0x32.

Fault reasons
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 0x01
     - Root entry not present
   * - 0x02
     - Context entry not present
   * - 0x03
     - Request with PASID to a context entry with PASIDE 0
   * - 0x04
     - PASID beyond the directory size
   * - 0x05
     - PASID directory entry not present
   * - 0x06
     - PASID table entry not present
   * - 0x07
     - PASID table entry with an unsupported PGTT, FLPM or AW
   * - 0x08
     - Supervisor request with SRE 0
   * - 0x10
     - First-level entry not present
   * - 0x11
     - First-level PS set at level 4
   * - 0x12
     - IOVA not canonical
   * - 0x13
     - First-level write not permitted
   * - 0x14
     - First-level execute not permitted
   * - 0x15
     - User request to a supervisor page
   * - 0x18
     - Second-level entry not present
   * - 0x19
     - Guest-physical address above 48 bits
   * - 0x1A
     - Second-level read not permitted
   * - 0x1B
     - Second-level write not permitted
   * - 0x1C
     - Second-level execute not permitted
   * - 0x1D
     - Second-level PS set at level 4
   * - 0x20
     - Exclusive read returned OKAY (no exclusive monitor)
   * - 0x21
     - Second-level write not permitted on a first-level table that needs
       an Accessed or Dirty update
   * - 0x30
     - Error response on a root, context, PASID directory or PASID entry
       read
   * - 0x31
     - Error response on a paging-entry read
   * - 0x32
     - Error response on an Accessed or Dirty write

Caches
------

The caches are invisible to software except through invalidation. Their
set functions are given because tests aim misses at one set.

- Context cache: 128 sets of 2 ways, keyed by source ID, set ``sid[6:0]``.
- PASID cache: 128 sets of 2 ways, keyed by source ID and PASID, set
  ``sid[6:0] XOR pasid[6:0]``.
- First-level and second-level paging-structure caches: 64 sets of 4 ways
  of non-leaf entries, keyed by DID (and PASID for first-level), level and
  address prefix. With ``mix = did[4:0] XOR pasid[4:0]`` (PASID 0 in the
  second-level cache) and ``a`` the IOVA or guest-physical address, the set
  is ``{1, a[25:21] XOR mix}`` for level-2 entries, ``{01, a[33:30] XOR
  mix[3:0]}`` for level 3 and ``{00, a[42:39] XOR mix[3:0]}`` for level 4, so
  entries of different levels never share a set. The first-level cache holds
  host-physical pointers, so a nested hit needs no second-level walk of the
  table address.

An entry filled from a good read stays cached until the cache is cleared or a
later fill of the same set takes its way as victim. A fill takes a free way
when the set has one. A translation whose context, PASID and non-leaf entries
are all cached reads only its leaf entries: one read for first-level or
second-level translation, two for nested, none for pass-through. A walk
that no descriptor matches is never restarted. The same DID and PASID must not be
used by a first-level-only and a nested PASID entry at once, because they
would share first-level cache entries whose pointers mean different things.
Every PASID entry with a given DID must have the same SLPTR, and every one
with a given DID and PASID the same FLPTR.

An entry is cached only from a read that returned OKAY and that passed its
checks, so faults are never cached. A context or PASID entry that is not
present is not cached.

Invalidation queue
------------------

When GSTS.QIES is 1 and FSTS.IQE is 0, the unit fetches 32-byte descriptors
from ``IQA base + IQH`` while IQH differs from IQT, with ID 31, one at a
time, and advances IQH by 32 modulo the queue size when a descriptor has
been processed. A descriptor with DW 0 in IQA, a type not listed, or an
error response on its fetch sets FSTS.IQE, and fetching stops with IQH at
that descriptor until software clears IQE. With DW 0 the descriptor is
fetched and then rejected.

The type is in bits 3:0. Granularity (G) is in bits 5:4, DID in bits 31:16,
PASID in bits 51:32, address mask (AM) in bits 69:64 and address in bits
127:76 (address bits 63:12). A page-selective range covers ``2^AM`` pages
from the address with its low AM page bits cleared. The range must cover
every large page that it changes (AM at least 9 for a 2 MB page, 18 for
1 GB), as in VT-d.

.. list-table::
   :header-rows: 1

   * - Type
     - Descriptor
     - Caches cleared
     - Slots matched
     - Forwarded
   * - 0x1
     - Context-cache invalidate (any G)
     - context, PASID, both paging-structure
     - all busy slots
     - no
   * - 0x2
     - IOTLB invalidate, G 1 global, 2 domain, 3 page-selective within
       domain
     - both paging-structure
     - G 1 all; G 2 DID; G 3 see below
     - yes
   * - 0x3
     - Device-TLB invalidate
     - none
     - none
     - yes
   * - 0x4
     - Interrupt entry cache invalidate
     - none
     - none
     - no
   * - 0x5
     - Invalidation wait
     - none
     - none
     - no
   * - 0x6
     - PASID-based IOTLB invalidate, G 0 PASID, 1 page-selective within
       PASID
     - first-level paging-structure
     - DID and PASID; G 1 also the address
     - yes
   * - 0x7
     - PASID-cache invalidate (any G)
     - PASID, both paging-structure
     - all busy slots
     - no
   * - 0x8
     - PASID-based device-TLB invalidate
     - none
     - none
     - yes
   * - 0x9
     - Page group response
     - none
     - none
     - yes

Cache clearing is by the valid flags of the whole cache, which may clear
more than the descriptor's granularity needs. An IOTLB invalidate with G 0
is treated as global. A PASID-based IOTLB invalidate with G 2 or 3 matches
slots on DID and PASID alone.

Slot matching. A slot whose walk has not ended is busy. A busy slot whose
DID or PASID is not known yet matches every broadcast descriptor. For an IOTLB page-selective-within-domain descriptor (type 0x2, G 3),
a slot matches on DID alone when its translation is nested or its type is
not known yet, and on DID and address range otherwise. The address is
compared with the slot's IOVA. For PASID-based descriptors (type 0x6, G 1)
the address is compared with the slot's IOVA too. An address matches when
IOVA bits 63:12 equal the descriptor's address in every bit at or above
AM, so AM of 52 or more covers every address. A request without PASID is
matched with PASID 0, here and in the root complex. A
matching slot is marked stale: it fills no cache, discards any read or
lookup still outstanding, and restarts its walk from the caches. Lookups
are held from the start of the broadcast until the caches are cleared, so
a restarted walk sees the cleared caches. A slot that has been restarted
twice makes the next broadcast wait until that slot's walk ends.

Invalidation wait (type 0x5): bit 4 IF, bit 5 SW, status data in bits
63:32, status address in bits 127:66 (address bits 63:2). At the fetch of
the wait, it takes a snapshot of the requests accepted so far whose
completions have not been taken, and of the forwarded descriptors and page
group responses produced so far that are not done yet. The snapshot holds
every request accepted before ARVALID of the wait's fetch rises, and may
hold those accepted up to its R transfer. It completes once
every request in the snapshot has had its completion taken on ``rc_cpl``
and every descriptor in the snapshot has been acknowledged on
``rc_inv_done``. Then, with SW 1, the status data is written to the status
address (one beat, ID 31, strobes on the 4 bytes), and after its response,
with IF 1, ICS.IWC is set, also after an error response. An error response
on the status write sets FSTS.WSE. Descriptors after a wait are
not fetched before the wait completes.

Forwarded invalidations. The root complex applies a forwarded descriptor to
its IOTLB entries as follows, using the request's source ID, PASID and IOVA
and the completion's DID and nested flag:

- IOTLB global: every entry.
- IOTLB domain: entries of that DID.
- IOTLB page-selective within domain: nested entries of that DID, and
  other entries of that DID whose IOVA range overlaps the descriptor's.
- PASID-based IOTLB: entries of that DID and PASID, and for G 1 only those
  whose IOVA range overlaps.
- Device-TLB descriptors and page group responses concern the device.

Page request queue
------------------

Each accepted page request is written as one 32-byte descriptor, with
every byte strobe set, at ``PQA base + PQT`` with ID 30, and PQT advances by 32 modulo the queue size
after a BRESP of OKAY, and PRS.PPR is set. The queue is full when PQT plus
32 equals PQH modulo the size. A request that meets a full queue is dropped
and sets PRS.PRO. If it had ``last`` 1, the unit forwards a page group
response for it on ``rc_inv`` with response code Success, counted like
any forwarded descriptor. An error response on the write drops the request
and sets PRS.PWE, and a dropped request with ``last`` 1 gets a page group
response in the same way.

.. list-table:: Page request descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Type, 1
   * - 8
     - PASID present
   * - 31:16
     - Source ID
   * - 51:32
     - PASID, ``rc_prq_pasid`` as given, also when PASID present is 0
   * - 52
     - Execute requested
   * - 53
     - Privileged
   * - 64
     - Read requested
   * - 65
     - Write requested
   * - 66
     - Last request in group
   * - 75:67
     - Page request group index
   * - 127:76
     - Page address bits 63:12
   * - 255:128
     - Zero

.. list-table:: Page group response descriptor (forwarded, 128 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Type, 9
   * - 4
     - PASID present
   * - 15:12
     - Response code (0 Success, 1 Invalid request, 15 Failure)
   * - 31:16
     - Source ID
   * - 51:32
     - PASID, ``rc_prq_pasid`` as given, also when PASID present is 0
   * - 72:64
     - Page request group index
   * - other
     - Zero

Resets
------

While a domain is in reset its ports accept nothing and offer nothing.
Every valid and ready output of the core domain is forced low by the raw
``rst_n`` as soon as it falls. ``apb_pready`` is a ``pclk`` flop that is
cleared by the synchronized ``presetn`` within three ``pclk`` edges, while
the APB master is in reset too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 40 ns (4 ``pclk`` periods)
     - All core state is cleared: registers, caches, slots, queues. The
       root complex and the memory are reset with it, so every outstanding
       request, completion, read and write is dropped on both sides. APB
       accesses complete with ``apb_pslverr`` 1
   * - ``presetn`` alone
     - 40 ns (4 ``pclk`` periods)
     - The APB bridge returns to idle and ``irq`` falls. Core state and
       registers are kept. An access cut by the reset is lost
   * - both
     - 40 ns each
     - Both of the above

After ``rst_n`` rises, ``rc_req_ready`` rises within 6 core cycles. The
APB side serves accesses again once it has seen the core out of reset,
which takes at most 3 ``pclk`` cycles plus 6 core cycles. An APB access
that starts (the first ``pclk`` edge with ``apb_psel`` high) while
``rst_n`` is low completes with ``apb_pslverr`` 1. One that starts after the
window
completes normally, and one in between may do either. A core reset that
falls while an access waits for the core completes that access with
``apb_pslverr`` 1, unless the bridge has already seen the acknowledge, in
which case it completes normally. A write that completed without PSLVERR
has taken effect, and a write never takes effect twice. A write cut by
``presetn`` leaves the register with its old or its new value. ``irq`` is
low from the fourth ``pclk`` cycle of an APB reset.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Two misses on one context or PASID key
     - Both walks read memory and complete correctly. The second fill finds
       the key present and is dropped
   * - Two misses on one set with different keys
     - Both complete correctly. Which entries stay cached is free
   * - A fill against a lookup of the same entry
     - The lookup never waits. It sees the old entry, the new one, or a
       miss, never an old tag with a new entry
   * - An invalidation against a walk
     - A matching walk restarts and its completion reflects the tables at
       or after the restart
   * - An invalidation against a fill
     - A fill whose first read came before the caches were cleared never
       writes
   * - A wait against older walks
     - The wait completes only after every walk busy at its fetch has
       ended and its completion was taken
   * - A forwarded descriptor against older completions
     - Presented only after every older completion was taken
   * - Completions of different requests
     - Order is free
   * - APB access against either reset
     - As section Resets states
   * - Page request writes against a PQH update
     - The full test uses PQH as read in the cycle of the check. Order is
       free
