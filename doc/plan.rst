Translation unit plan
=====================

The ``iommu`` block is one x86 scalable-mode IOMMU translation unit. The SoC
has eight of them, one for each x16 root-complex stack. The unit takes IOTLB
misses from its root complex, resolves context and PASID-table entries, runs
nested first- and second-level walks, drains the in-memory invalidation queue
and writes page requests to memory. It is built flat as one level in ASAP7 on
a reduced library, at 850 MHz, with eight SRAM macros and about 50,000 placed
instances. What is seen at its ports and in memory is defined in the
Interface specification. This note gives the structure, the clocking, the
floorplan and the budgets behind them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Scan shift mode
     - Contents
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything but the APB bridge
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB bridge, ``irq`` flop

The modes are ``func`` and ``scan``. In ``scan`` both clocks run at 10 ns from
the tester and ``scan_en`` is held at 1 by case analysis. Every flop is a scan
flop with a synchronous reset or none. The caches and each walk slot sit
behind ICG clock gates whose test enable is ``scan_en``.

Each reset enters a two-flop synchronizer of its own domain, and the
synchronized reset is a synchronous reset of that domain. The synchronized
reset acts two or three edges late, so every valid and ready output of the
core domain is ANDed with the raw ``rst_n`` after its flop. Those paths are
bounded by ``set_max_delay`` as asynchronous inputs. ``apb_pready`` is not
gated so: its 5 ns output budget leaves nothing of a 1.176 ns bound from the
reset pin, and the APB master is reset with the bridge.

The only crossings are the APB bridge and the interrupt level. An APB access
crosses as one four-phase request and acknowledge. The address, write data
and read data are held stable while the request or acknowledge is high, so
they cross as qualified data. The core side serves a request only after it
has seen the request low since its own reset ended, so a core reset can never
replay a write.

Reset lengths. The core synchronizer needs two ``clk`` edges and the reset
acts at the third, 3.5 ns. The APB side must see the core's ``core_active``
flag low, which takes a low time of one ``pclk`` period plus the
synchronizer's setup, so a reset shorter than 10 ns could pass unseen. We set
both minimum lengths to four ``pclk`` periods (40 ns). This covers the
``pclk`` synchronizer with two periods to spare and is 34 core cycles, far
beyond the three the core needs.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``request_intake``
     - Skid buffer on ``rc_req``, at most one acceptance every two cycles,
       walk slot allocation, context and PASID lookups issued in the same
       cycle
   * - ``context_cache``
     - 128 sets of 2 ways. Tags in one 128x64 macro, two 32-bit way tags a
       row. Distilled context entries in one 256x64 macro addressed by set
       and way. Valid bits in flops
   * - ``pasid_cache``
     - 128 sets of 2 ways keyed by source ID and PASID, looked up beside the
       context cache. Tags in one 128x64, distilled PASID entries in one
       256x128
   * - ``paging_cache`` (two)
     - First-level and second-level paging-structure caches, 64 sets of 4
       ways of non-leaf entries, ways 0-1 in one 64x256 macro and ways 2-3 in
       the other, read together
   * - ``walker``, ``walk_slot``
     - WALK_SLOTS slots, each a state machine for one walk with its own
       clock gate
   * - ``completion_queue``
     - Round-robin from finished slots to the ``rc_cpl`` output register
   * - ``invalidation_engine``
     - Descriptor fetch, cache clears, broadcast to every slot, waits,
       forwarding to the root complex
   * - ``page_request_writer``
     - Page request descriptors to memory, tail, overflow and status
   * - ``axi_master``
     - AR arbiter, central R lane select and broadcast, AW/W/B arbiter
   * - ``apb_bridge``, ``register_file``
     - APB3 slave on ``pclk`` and the registers on ``clk``
   * - ``sram_128x64``, ``sram_256x64``, ``sram_256x128``, ``sram_64x256``
     - Macro wrappers (fakeram7_128x64, fakeram_256x64, fakeram_256x128,
       fakeram7_64x256)
   * - ``clock_gate``, ``synchronizer``
     - ICG wrapper and two-flop synchronizer

Pipeline and cycle budget
-------------------------

A lookup is accepted in cycle 0. In cycle 1 the tag macros are read, the two
ways compared and the hit way's entry address formed. In cycle 2 the entry
macros are read, and in cycle 3 the entry is registered into the slot. A
context and PASID hit reaches the walker within 5 cycles of acceptance.
Lookups read the tag macros on odd cycles and the entry macros on even
cycles, and fills use the other parity of each port, so a lookup never waits
for a fill.

With hits down to the last non-leaf level, a nested translation takes one
first-level and one second-level entry read. The budget against a 16-cycle
memory, counted from the AR handshake to R valid, is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Context and PASID lookup
     - 5
   * - First-level paging-structure probe
     - 3
   * - AR issue
     - 2
   * - Memory
     - 16
   * - R return to the slot
     - 3
   * - Second-level paging-structure probe
     - 3
   * - AR issue
     - 2
   * - Memory
     - 16
   * - R return
     - 3
   * - Completion
     - 3
   * - Slot release
     - 1
   * - Total
     - 57

With 16 slots each busy for 64 cycles, the unit completes one translation
every 4 cycles, and the 7 cycles of margin cover port contention. The intake
limit of one request every two cycles is not the bound. The figure scales
with the slot count, so the product of the measured interval and the slot
count is the figure of merit (at most 64).

Paging-cache start level
------------------------

A probe reads one set of one level per cycle, since every level owns its own
sets. It starts at a predicted level and climbs one level on each miss, up to
level 4, and the first hit is the lowest cached entry at or above the
start. The Interface specification (section Caches) allows only the leaf
reads when every non-leaf entry is cached, so the start must never lie above
the lowest cached level of the walk's address.

Each cache keeps a start filter of two bit tables. A region bit is set when
a level-3 or level-2 entry is written, and a block bit when a level-2 entry
is written. The region table is indexed by a domain hash and a hash of
address bits 47:30 (the 1 GB region), the block table by the domain hash and
a hash of bits 47:21 (the 2 MB block). The domain hash is ``mix[3:0] XOR
mix[7:4]`` with ``mix = did[7:0] XOR pasid[7:0]`` (PASID 0 in the
second-level cache), so DIDs that differ only in bits 3:0 never share bits,
nor do DIDs that differ only in bits 7:4. An address hash
folds the region or block number by XOR onto its width, bit ``n`` of the
number onto hash bit ``n mod width``. The widths are:

.. list-table::
   :header-rows: 1

   * - Cache
     - Region hash
     - Block hash
     - Bits in all
   * - First-level
     - 2
     - 2
     - 128
   * - Second-level
     - 3
     - 4
     - 384

A probe starts at level 2 when its region and block bits are both set, at
level 3 when only its region bit is set, and at level 4 otherwise. Bits
are set in the cycle of the fill's write to the set, and only a clear
resets them, together with the way valid bits. A fill whose generation count
is older than the cache's writes nothing and sets nothing, and a fill that
finds its key already cached needs to set nothing, since the entry set its
bits when it was written. Every address that a cached level-3 entry covers
has that entry's region index, and every address that a cached level-2
entry covers has its region and block indexes. Fills from every walk kind
set the same bits, whether the walk was of a final guest page, of a
first-level table address or of a second-level-only translation. So the
start never lies above the lowest cached entry of an address.

The start lies below the lowest cached entry when bits are shared: after
an eviction, or when two domains agree in their domain hash, or two
regions or blocks of one domain agree in their address hash. That costs
probe cycles and never a paging read. A probe below level 4 holds the cache
port for two cycles, its read and its compare, because the queue must not
read while a miss may still retry. A probe at level 4 holds it for one. So
a climb from level 2 to level 3 adds two port cycles and two cycles to the
walk. In the bench run ``large_pages``, large pages that never climb take
5.26 to 5.31 cycles at 12 slots, and 2 MB pages that each climb once take
5.67.

The sharing that costs most is below. Both are in the bench run
``large_pages``, whose worst case misses the large-page target of
requirement 3 (6.07 x 12 = 72.8 against 64), and the miss is listed in
signoff/pending.

- A domain whose 4 KB pages lie in more 2 MB blocks than its block hash
  has values (4 in the first-level cache, 16 in the second-level cache)
  sets its whole row of block bits. Every 2 MB page of that domain then
  starts at level 2 and climbs once, since its own level-3 entry sets its
  region bit. With 4 KB pages over 16 blocks and 2 MB pages 64 GB above,
  the 2 MB pages alone take 5.67 cycles (68.0), and 1 GB pages 5.51.
- Domains whose domain hashes agree (DIDs 0x2ECA, 0x2EDB, 0x2EE8 and
  0x2EF9, for example), some with 4 KB pages and some with large pages at
  the same addresses, share every bit, so every large-page probe climbs.
  With 2 MB pages the large pages alone take 5.64 cycles. With a 1 GB page
  each probe climbs from level 2 to level 4 and holds the port for five
  cycles, and the large pages alone take 6.07 cycles (72.8), the worst
  case of the run.

Mixed with the 4 KB pages of the same domains, the same cases take 5.39
to 5.98 cycles. A domain with 64 consecutive 4 KB pages and large pages
64 GB above, at six drawn placements, takes 5.22 to 5.34. Bits are cleared
only by a clear of the cache, so the cost lasts until the next
invalidation that clears it. The frozen outline leaves no room for a wider
filter, and a wider one only moves the sharing to other layouts.

The filter is read in the probe's read cycle, from the raw key held in the
probe queue, so that the slot chain into the queue register carries no
lookup or masking (about 240 ps of the worst path after the tree in run
r22). The read cycle then holds the hashes, the filter read, the key masking and the set
function in front of the macro address.

The bench run ``large_pages`` measures the interval with large data pages
near the table pages and away from them, and with the shared filter bits
above (README, section Targets and results).

Walk slots and size
-------------------

The slots set most of the area. A slot holds the request (about 120 bits),
the distilled context and PASID fields (about 110 bits), the walk state, the
current table address, the accumulated permissions, the first-level result
and its flush generation counts, about 450 flops in all. WALK_SLOTS is a
package parameter, 16 by plan and 12 to 24 allowed, set after the first
synthesis to come nearest 50,000 cells.

The first synthesis at 16 slots gave 96,291 cells (13,173 flops), with about
2,900 generic gates a slot and 10,000 in each paging-structure cache. The
estimate of 50,000 was low, and no allowed slot count reaches it, so we set
WALK_SLOTS to 12, the allowed count nearest it. Synthesis then gave 88,596
cells with the slots kept as modules. The workload run measured one
translation every 5.10 cycles with 12 slots, a product of 61.2 against the
limit of 64.

Slot outputs
------------

Every slot presents a lookup key, a restart lookup key, a read, a write,
probe and fill requests to both paging caches and a completion, and each
arbitrated destination takes one slot at a time. The context and PASID
fill takes the slot of the returning beat.
In the first pass each destination selected among the slots with an AND-OR
mux of its own, so every slot's output buses ran to every destination. The
paging-cache pairs sit at opposite ends of the strip, so every slot's
paging-cache bus spanned it. About 4,440 nets crossed the horizontal cut at
mid-height at placement against about 5,100 vertical tracks, and the
detailed route of r20 still had 121,569 violations after two iterations.

The selection now runs along the slot column as a chain. The slots are
ordered by index from north (slot 0) to south. For each destination port a
bus enters each slot from its neighbour, the slot ORs in its own fields when
the port's arbiter has chosen it, and passes the bus on. A horizontal cut
therefore carries one bus for each port. The chain stage sits inside
``walk_slot``, which synthesis keeps as a module, so it cannot be rebalanced
into a tree that would bring the buses back.

.. list-table:: Slot output chains
   :header-rows: 1

   * - Port
     - Selected by
     - Fields
     - Bits
     - Chain
   * - First-level probe
     - ``u_first_probe_arbiter``, registered
     - DID, PASID, address
     - 72
     - slot 11 to slot 0, into the north-east pair
   * - First-level fill
     - ``u_first_fill_arbiter``, registered
     - DID, PASID, address, level, pointer, permissions, generation
     - 123
     - slot 11 to slot 0
   * - Second-level probe
     - ``u_second_probe_arbiter``, registered
     - DID, address
     - 52
     - slot 0 to slot 11, into the south-east pair
   * - Second-level fill
     - ``u_second_fill_arbiter``, registered
     - DID, address, level, pointer, permissions, generation
     - 103
     - slot 0 to slot 11
   * - Restart lookup
     - restart arbiter of ``u_request_intake``, registered
     - source ID, PASID
     - 36
     - two halves into the middle
   * - Context and PASID fill
     - slot of the returning beat
     - source ID, PASID, fill permits, two generations
     - 46
     - two halves into the middle
   * - AR
     - read arbiter of ``u_axi_master``
     - address, lock, fill and PASID flags
     - 52
     - two halves into the middle
   * - AW and W
     - write arbiter of ``u_axi_master``, registered
     - address, entry
     - 113
     - two halves into the middle
   * - Completion
     - arbiter of ``u_completion_queue``
     - completion
     - 79
     - two halves into the middle

The halves run from slot 0 and from slot 11 towards the middle and are ORed
there. The chain is selected by the arbiter's choice before it is qualified
by the destination's ready, so ready never enters the chain, and the
destination takes the slot index from its own choice vector. The result is
the same one-hot AND-OR selection as before, so the function stays as it
was. The cycle counts are those of the choice stage below.

The slots must lie in index order along the strip, or a chain crosses a cut
between two swapped slots three times (about 3,200 nets at such a cut, 63%
of the tracks). Global placement therefore holds each slot in a band of its
own, about 15.9 um tall, slot 0 at the north, and the bands are removed
before legalization. With the muxed outputs such bands raised the count from
4,439 to 6,269 nets, because every slot still talked to every destination.
With chains each slot talks to its two neighbours. The floorplan check holds
the slots' median heights in index order.

The cut count on paper, at a cut at 179 um, just north of the AXI request
flops, where most nets meet:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
   * - Chains, one bus per port, and the AR and AW returns below the split
     - 841
   * - Broadcasts to every slot, each crossing once (the near copy on the
       source side of its mid-height register, the far copy beyond it)
     - 662
   * - Requests, choices, grants and status, one wire each per slot
     - about 200
   * - Page request writer to the AXI write path (address, data, strobes)
     - 337
   * - Register fields and cache clears
     - about 100
   * - Total
     - about 2,140

That is about 42% of the vertical tracks. The core has 6,139 of them (2,655
on M3, 1,991 on M5, 1,493 on M7), 5,675 where the cache column blocks M3,
and about 5,100 after the power straps. The figure that counts is the one
measured at placement, at a cut every 20 um through the slot region
(``make check-cuts``).

The chains as first built added no register stage. On r23 they missed
setup after the route at the ends of the longest ones: a slot's request ran
to an arbiter inside the paging cache at one end of the strip, the choice
ran back to the head of the chain at the other end, and the chain ran the
whole column (about 1 mm of wire in one cycle). Placed with ideal clocks,
r23 read -194.2 ps, with the paging-cache chains at -171.4 and -165.4 ps.

Arbiters and choice stage
~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot arbiter is a ``slot_arbiter``, which synthesis keeps as a module
so that placement can hold it at mid-height of the slot column, in the two
bands next to the middle. A choice then runs at most half the column to the
head of its chain, and a slot's request at most half the column to its
arbiter. The destination tells the arbiter that it can load (``ready``) and
the arbiter returns ``take``, so a slot's grant never waits for a round
trip to the destination.

The four paging-cache ports, the restart lookup port and the AW and W port
also register the choice. The arbiter chooses, among the requests that it
does not take in this cycle, the slot for the next cycle, and the chain then
starts from the arbiter's choice flops. There is one copy of the choice, on
the ungated core clock, and both the chain and the destination read it. The
rules of the stage are:

- The stage holds the arbiter's one-hot choice, never the bus part-way
  along the chain. The slot holds its fields until its request is taken.
- A request is taken only while the chosen slot still asserts it. A stale
  mark drops the slot's probe, fill or write request that is not yet
  taken, so a choice that points at it is not taken and costs one cycle.
  A write taken in the cycle of the mark is issued, and the stale slot
  waits for its B response, which it ignores, before it restarts, as it
  does for a read. A stale slot asks for a lookup
  anyway, with the same key. The handshake between a slot and its
  destination is the same as without the stage, so what is in flight after
  a take is killed by a stale mark exactly as before.
- Reads and completions keep a direct choice. A common translation uses
  five chained steps (two probes, two reads and the completion), and the
  product of interval and slots allows two more cycles, not five.
  Paging-cache fills, restart lookups and Accessed and Dirty writes are
  not part of a common translation.

A request therefore waits at least one cycle from the cycle it rises to its
take on these six ports, and none on the AR and completion ports. The
round-robin priority moves on a take, never on a choice alone. The core
reset clears the choice and puts slot 0 first in the round-robin priority.
The restart key waits in ``u_request_intake`` for its issue, which the
invalidation hold still gates as before.

The AW and W port took the stage after the global route of the RTL of
0d35450, where a slot's request ran to the write arbiter at mid-height, the
choice back to slot 0 and the chain along six slots into the W register,
about 1,010 ps of path that missed by 12.8 ps (runs/r24_global_route.rst).
From the choice flop the same chain is about 240 ps shorter. An Accessed
or Dirty write now waits one cycle more for its port.

A port's ``ready`` must come from flops, because the grant that it
qualifies runs to slots at the far end of the strip. The fill ports' is
the idle state of the fill sequence. Each paging cache's probe queue holds
two probes, so its ``ready`` is the queue's own flop and not the compare,
retry and hold logic of the probe read (on the first global route of the
changed RTL that logic, at one corner, failed by 65.5 ps into the slots at
the other, runs/r24_global_route.rst). The queue still reads one probe at
a time in order, under the same hold, so what a probe reads is unchanged.

With the stage (the AW and W port's included) and the changes below, the
bench's workload (16-cycle memory) measured 5.24 cycles between completions at 12 slots (62.9 against
64) and the large-page workload 5.30 (63.6). With the choice direct and the
changes below, they measured 5.10 and 5.15, as before.

Result and read paths
~~~~~~~~~~~~~~~~~~~~~

Three more paths ran the length of the strip through logic that a register
could take off them. None of these changes adds a cycle:

- The lookup result bus to the slots starts from a register in
  ``u_entry_fill``, where it was a mux of the caches' result registers and
  the held beat, selected by the result valid flags. The register takes a
  lookup result from the entry macros as they are read, and a held beat in
  the cycle before its delivery, from the read buffer when the beat is
  taken in that cycle. Lookup results arrive in phase 0 cycles and
  deliveries in phase 1 cycles, so the two never meet, and a miss is
  delivered in the same cycle as before. Its valid flag is reset.
- A beat takes its lane, its fill and PASID flags and its decoded slot from
  the ID tables as it enters the read buffer, so the lane select and the
  select of the context and PASID fill chain come from flops at the head
  of the buffer. A granted read is written into the ID tables one cycle
  after its push, from a record register, which keeps the tables' write
  decode off the AR chain. Its beat reaches the port two cycles after the
  push at the earliest and is looked up there. A slot has one read
  outstanding, and a stale slot drains its read before it issues another,
  so an entry is never rewritten under a beat in flight. A beat whose ID
  is not a slot's (the descriptor fetch) selects no slot and carries no
  fill or PASID flag.
- The context and PASID caches take the valid flags of a fill's set with
  the fill's tag read, as the paging caches already did, so the compare
  step starts from flops. Each cache has one fill in its read-modify-write
  at a time, and the next fill is loaded only after the previous one has
  written its tag and valid flag. Only a flush (a descriptor's or a
  register's) can change the flags before the compare, and a flush makes
  the fill stale.

The select of the context and PASID fill chain runs to the slots without
the mid-height register of the R lane. A slot's own copy of the lane would
be a cycle late in the far half, so two slots could be selected at once.

The alternative, a compact slot table with shared walk engines, bounds the
interval at 5 cycles with one engine, because a common nested translation
takes five engine events. At 12 slots that is a product of 60, within 64,
but 65 at 13 slots and 80 at 16, so more slots would need a second engine
lane. It would also set WALK_SLOTS and the outline again. We kept the slots
and changed only their output buses.

Invalidation ordering
---------------------

Each descriptor is registered and broadcast to every slot, with one
register stage at mid-height of the slot column, so the near half sees it one
cycle before the far half. Each slot compares it with its own source ID, DID,
PASID, translation type and address in one cycle, by the matching rules of
the Interface specification. Lookups are held from the launch of the
broadcast until the valid flags are cleared, and the valid flags are cleared
and the busy-slot snapshot taken only after the broadcast has reached the
farthest slot. A stale slot fills no cache, discards its outstanding read or
lookup result and restarts from the caches.

Every cache keeps a flush generation count. A slot latches it when it issues
the first read that a fill depends on, and the cache drops a fill whose count
is older when it would write. This covers fills already inside their
read-modify-write and lookups already in flight when the valid flags are
cleared.

This ordering was model-checked with two Murphi models while the walker
and invalidation RTL was written. The models, what they cover and their
counterexamples are in Protocol models. The rules that the models needed,
and which the RTL keeps, are:

- A slot whose walk has ended is never marked stale. Its completion is taken
  before any later forwarded descriptor is presented.
- Valid clear, generation advance and the snapshots of the forward and wait
  logic happen at the end of the far slots' compare cycle. A fill's tag
  write or valid set in that cycle loses to the clear.
- At most one broadcast is in flight, from launch to valid clear, and a
  forwarded descriptor is launched only when the forward stage is free.
- New and restarted lookups are held in the launch cycle and the far
  compare cycle. A stale mark kills that slot's lookup in flight, and a read
  returning in the cycle of the match is discarded.
- One fill read-modify-write per cache at a time, and an invalid way is the
  victim when there is one.
- The restart count rises at each stale mark and clears at allocation.
  While a slot has a count of two, no invalidation is broadcast.
- The root complex's ``rc_cpl_ready`` must never depend on ``rc_inv`` or
  ``rc_inv_done``.

Floorplan
---------

The block is a strip between the root complex to the west and the mesh stop
to the east, with die and core both 4:1 height to width, north up.

Core area is the synthesized cell area with scan flops, plus taps, plus
9,053 um2 of macros, over 0.53. The macros add up as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722.3
   * - fakeram_256x64
     - 16.72 x 42.0
     - 1
     - 702.2
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1
     - 1,404.5
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 4
     - 6,224.4
   * - Total
     -
     - 8
     - 9,053.4

Growth from repair and the clock tree (8 to 24% on this kit) comes on top of
the 53%. The first estimate was 88.5 x 354 um, which holds 7,550 um2 of
cells and taps at 53%. The synthesis at 12 walk slots gave 9,304 um2 of cells,
825 um2 of growth when the flops become scan flops and about 162 um2 of taps,
so the core needs (9,304 + 825 + 162 + 9,053) / 0.53 = 36,497 um2. The
outline is set to a core of 95.58 x 382.32 um and a die of 97.74 x 390.96 um,
both 4:1.

- West edge, centred on the intake: the four cache macros in one column
  (context tag, context entries, PASID tag, PASID entries), 16.72 um wide and
  175.2 um tall with 2 um gaps, mirrored so their pins face east. The
  ``rc_req`` pins sit in a 12 um window centred on the column, and the
  root-complex pins cross the macros on M6.
- East edge: the first-level paging-cache pair (two 64x256 stacked) at the
  north-east corner and the second-level pair at the south-east corner, pins
  facing west. The middle 160 um of the east edge carries the AXI pins and
  the AXI logic.
- Centre: the walk slots between the two paging-cache pairs. The R lane, the
  two paging-cache results and the invalidation broadcast run along them on
  M5 and M7, each with one register stage at mid-height.
- At the first estimate the cache column overlapped both paging-cache
  keep-outs and left two bands of about 36 um between macro faces. At the
  final height of 382 um the column (107.5 to 283.0 um) clears the north pair
  (from 290.8 um) and the south pair (up to 100.0 um), so there are no bands.
- The slots are not fenced. A fence 30 um wide stretched them over 300 um
  between their caches and the AXI logic. Unfenced, the placer gathers 94% of
  their cells between the paging-cache pairs, with 21% less wirelength and
  less repair growth. The floorplan check holds at least 85% there.
- North end: APB bridge, register file, invalidation engine, clock and reset
  entry. South-west: page request writer, under the ``rc_prq`` pins.
- Every macro is flush with a core edge, so its pin face is the only side
  where cells can reach it. Rows end 6 um from each pin face (2 um above and
  below a macro). A 64x256 macro has a pin on every M4 track of its face,
  and with rows up to 2 um from it the detailed router found no path out
  for 18 of them (run r17).
- Each macro origin lies on a multiple of 48 nm, which puts every SRAM pin
  on an M4 track. Snapped to the rows alone, three 64x256 macros were 6 or
  12 nm off, and the detailed router found no path for 17 of their pins
  (run r19).
- Cells are placed without padding. One site on each side cut the global
  route overflow of the placement from 4,222 to 1,321 tracks, but spread
  the slots out of the centre and cost 158 ps of setup (run r18).

.. list-table:: Pins
   :header-rows: 1

   * - Interface
     - Edge
     - Layers
   * - ``rc_req_``, ``rc_cpl_``, ``rc_prq_``, ``rc_inv_``
     - west
     - M4, M6
   * - ``axi_``
     - east, middle 160 um
     - M4, M6
   * - ``apb_``, ``irq``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_``
     - north
     - M5, M7

Library, power and timing
-------------------------

The reduced library is derived by the set-up script from the installed kit in
all three Vts and corners: every xp25 and xp33 drive variant and every NAND4
and NOR4 cell is removed. DFFHQx4 is barred as well because it has no scan
twin. Synthesis, repair, the clock tree and hold fixing see only that library.
Flops are RVT, the clock tree and logic are LVT by default, and SLVT is used
only where a path needs it, at most 25% of instances, counted by the library
check on every netlist. The port leaves of the tree may step to RVT cells
to arrive later. Synthesis keeps the binary code of the walk slot's
``read_kind`` register. It has no reset, and once recoded to one-hot its
flops could not be matched to the RTL from an arbitrary start state, which
failed sign-off's ``rtl`` check.

The grid has M1/M2 followpins, M5/M6 straps and an M8/M9 mesh, which carries
the block's supply pins. Signals use M1 to M7. Each macro's M4 supply pins are
tied from M5. Static IR drop is judged at SS with 3 mW for each 64x256 and
256x128 macro and 2 mW for each other macro, against 2.5% per rail.

Timing is signed at SS 0.63 V 100 C with 5% OCV, 10% on the typical-only SRAM
views, and hold at SS and FF. Setup uncertainty is 35 ps and hold 8 ps.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Left inside
   * - ``rc_*``
     - ``clk``
     - 500 ps
     - 641 ps after uncertainty
   * - ``axi_*``
     - ``clk``
     - 590 ps
     - 551 ps after uncertainty
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 4.97 ns
   * - ``irq``
     - ``pclk``
     - 5 ns
     - 4.97 ns
   * - ``scan_*`` (scan mode)
     - both
     - 5 ns
     - 4.97 ns

Every input is registered at the boundary and every output comes from a flop,
so each port path is one wire and a few buffers. The AXI paths are the
tightest, because their flops sit in the east middle and the pins are spread
over 160 um.

One-cycle paths of concern, each timed at placement first:

- a slot output chain from the far end of the slot column into a
  paging-cache pair (about 880 ps, section Slot outputs);
- tag read, two-way compare and hit-way entry address (about 650 ps);
- four-way paging-cache compare and pointer select (about 700 ps);
- the invalidation broadcast compare in every slot;
- the R lane broadcast and the AR arbitration across all slots.

Scan
----

Eight chains: seven on ``clk`` and one on ``pclk``. No chain mixes clocks or
ends on a synchronizer's first stage. Chains are stitched by location by an
odb script after global placement, since ``scan_replace`` is not usable on
ASAP7. The ASAP7 scan flop has only an inverted output, so chains invert
between cells.

Placement
---------

The scan stage places the cells first, with a band for each walk slot
(section Slot outputs), and stitches the chains on that placement. The
placement stage then places the pins again next to the cells that they
serve, within their edge windows, and runs global placement from the scan
stage's positions with the bands at a target density of 0.60, without timing
or routability driving. Global placement keeps every other cell out of a
band, so the bands leave a strip of 12 um beside the cache column for the
caches' logic and the intake, and one of 8 um on the east edge for the AXI
logic. The bands are removed before legalization.

The AXI master's read ID tables and their record registers are held in a
box of 8 by 48 um on the east strip at mid-height during both global
placements, beside the read buffer and the read arbiter. An R beat looks up
its lane and flags in them by ``axi_rid`` in the cycle that it enters the
read buffer. Left free, they followed the record registers to the far end
of the strip in run r27, and the input path ran 200 um there and back. The
box is larger than the tables need, because global placement counts
284 um2 of fixed cells into every region's area and diverged on a box of
8 by 10 um.

The placed stage buffers every port and then repairs slew, capacitance and
fanout. Legalized in place, the repair buffers of the first pass left the
middle too full to route (9,452 tracks of global route overflow on the r19
placement against 500 before repair). Global placement therefore runs again
from the placed positions before legalization, with an initial density
penalty of 0.1 so that cells only spread out. At the tool's default penalty
it first pulled the whole placement together and placed it anew, which
cost 490 ps of setup before repair. Setup repair follows with ``scan_en``
held low, and a second pass of design repair buffers the wires that setup
repair left too long.

Measured on the chained RTL (records r22_slot_chain_probes and
r22_slot_chains):

- Scan stitched on a coarse placement without the bands crossed the middle
  about 1,500 times once the slots took their bands (worst cut 93.7%).
- Bands across the whole width pushed every other unit to the ends of the
  strip (worst cut 68.5%). With the two strips the worst cut is 47.8% at
  global placement and 50.3% after the placed stage's repair, against 82%
  for the muxed outputs of r20.
- Opening the cache column by 60 um at mid-height, so that M3 could cross
  there, was tried on the muxed design and raised the overflow from 500 to
  2,066 tracks.

Clock tree
----------

The ``clk`` pin is on the north edge, above the first-level paging-cache
pair. The tree is LVT throughout, so it costs no SLVT share. A trunk of
BUFx16f buffers carries the clock from a first buffer beside the macro to
the centre of the leaf drivers, at most 100 um apart, and the tree builder
grows an H-tree from there, first along the long axis, with a buffer every
60 um (four buffers from its root to a leaf driver, where it put six by its
own characterization). Its sinks are leaf drivers that the flow places
before the tree is built:

- Every register belongs to a leaf group of at most 28 clock pins within
  18 um, all from one clock domain and one port side, found by halving the
  domain's pins along the longer side. Port registers are found with
  ``scan_en`` held low, as in the functional mode. With it free, every scan
  flop counted as an input register through its scan enable.
- A gated group is driven by a copy of its clock gate (ICGx5, LVT) on the
  same enable and test enable, and an ungated group by a BUFx5 (LVT), whose
  delay follows the ICGx5's within 2 ps from 10 to 30 fF. Gated and
  ungated registers are therefore the same number of stages from the root,
  and each gate sits one stage ahead of its registers, where the registers
  that drive its enable are.
- Each SRAM clock pin has a BUFx8 of its own beside the pin. Left on the
  clock net, the tree builder would put the eight macros on a tree of their
  own, clocked well ahead of the registers that feed them.

The builder moves the driver of its net next to its root buffer. The trunk
buffers are put back on their spans afterwards, and the tool's clock net
repair is not run, since it added a buffer to the span that the move had
stretched.

The ``pclk`` tree (136 registers) is built by the tree builder from its
port.

The gate copies bring each enable and test enable to every group of the
gate, across the spread of the walk slots (about 200 um), so the flow
repairs those nets before the tree. Once the tree is built, the leaf
driver of each port group steps along a list of cells ordered by delay, in
up to eight rounds, until inputs sit on the late side of the mean clock
arrival and outputs on the early side. HB delay cells at the slow end serve
groups of one or two registers, and a step that takes a group's clock pins
over 85 ps of slew at SS is undone. The tree builder's own sink clustering
is not used, since its clusters added a stage of long leaf wires. Clock wires are estimated on M5 (about 19 ohm/um)
rather than at the platform's 51 ohm/um, and the tree is routed on M4 to M7.

The tree is built to 90 ps of slew at SS on every pin, the trunk included.
Sign-off holds the clock pins to 60 ps at TT, and transitions at SS are
about 1.5 times those at TT on this kit. The constraints set no clock-path
slew limit. ``scripts/report_clock_tree.tcl`` reports the insertion delay,
the skew between registers on timed paths, the port registers' offsets from
the mean arrival, the slack at the clock gate enables and the slew at every
tree pin, all at SS on the tree database, and ``make check-clock-final``
runs it on the final database with its extracted parasitics. The RVT tree
of r23 reached 459 to 530 ps of insertion delay (mean 502 ps) after the
tree stage, with 228.5 ps on its trunk alone. The LVT tree with the
shorter trunk and four levels reached 319 to 374 ps (mean 351 ps) on the
same placement, and 336 to 395 ps (mean 366 ps) on the placement of the
changed RTL (run r24: 39.1 ps worst register skew, 102.0 ps with OCV and
CRPR, port registers within 27.4 ps of the mean, 85.6 ps worst tree pin
slew at SS). On the final database of r28 with its extracted parasitics the
tree reaches 327 to 392 ps (mean 360 ps), with 43.9 ps worst register skew,
port registers within 32.6 ps of the mean and 94.8 ps worst tree pin slew
(7 of 14,144 pins over 90 ps, against 85.6 ps and none after the tree).

The constraints are read again once the tree is built, so that the port
budgets count from the mean clock arrival at the registers. Setup is then
repaired at SS with ``scan_en`` held low, as in the functional mode, and hold
at SS and FF together with ``scan_en`` free, so that the shift paths are
repaired as well. The hold buffers (HB cells) are freed for this step only.
Hold repair runs in rounds and stops when a round gains less than 1 ps,
because ``repair_timing`` otherwise keeps adding buffers on endpoints that it
cannot mend. It delays every load of a driver within the hold margin but
checks setup only at the endpoint it repairs, so a load on a failing setup
path can get a whole hold buffer. Such a load is moved back ahead of its
buffer where it still meets hold there, at SS and FF with ``scan_en`` free.

Routing and finishing
---------------------

Signals may use M1 to M7. M1 carries the cell pins and rails, so the router
starts on M2. The strip is four times as tall as it is wide, so most of its
traffic runs along it on the vertical layers (M3, M5 and M7). Every layer
keeps the platform's reserve of 0.25, and the clock nets keep the tree's
double-spacing rules. The first pass cut the vertical reserve to 0.05 to
fit the muxed slot outputs, and its detailed route then failed in the
middle of the strip (121,569 violations after two iterations in r20),
because the global route counted tracks that pin access needs. With the
chained outputs the global route has 5 to 7 tracks of overflow at the full
reserve (runs r22 and r23), and the detailed route of r23 ends with no
violation after its ten iterations (2 h 8 min at 12 threads).

Repair on the routed parasitics with incremental rerouting did not get
through its first iteration in 20 minutes on the first pass. The global
route stage therefore repairs slew and capacitance, then setup (with
``scan_en`` held low) and hold at SS and FF, on the parasitics of a first
route without rerouting as it goes, legalizes and routes again (about 30
minutes). Detailed routing runs on the saved guides for at most ten
iterations.

The global route stage estimates at 1.15 times the platform's layer RC,
the scale at which its estimates matched the extraction of the routed r23
block on worst slack and TNS (runs/r23_correlation.rst), and repairs with
the margins that the same comparison gives: 30 ps of setup (the route moved
single endpoints by a deviation of 21.1 ps, 27.6 ps at the 5th percentile
of the failing ones), 15% of slew, 10% of capacitance and 12 ps of hold.
The detailed route starts only when the global route meets these with no
overflow. Placement repair stays on the platform's signal RC, since no one
scale fits placement estimates of every length.

After detailed routing a skew stage puts clock buffers on late capture
leaves, and an ECO stage extracts the parasitics of the layout and repairs
on them: design rules, setup at SS (with ``scan_en`` held low) and hold at
SS and FF in both modes. It legalizes only the cells that it added or
changed and routes again. The library check runs on its netlist as on every
other. The resizer needs estimates for the nets that it changes, and with
guides stored in the database it takes them from global routes, which a
session that starts from the routed database does not have. The stage
therefore clears the stored guides and lets the resizer estimate from
placement, while every net it leaves alone keeps its extracted parasitics.

Useful skew (flow/skew.tcl, stage ``9_skew``): on the routed r23 layout the
worst setup paths end at registers whose clock leaf arrives 80 to 120 ps
before the leaf of the registers that launch them, mostly the paging caches'
``new_way`` registers, which the fill arbiter and the slot chain feed, while
the paths that those registers launch keep 60 to 280 ps of slack. The stage
puts one or two clock buffers on each such leaf, sized from the slack on
both sides with margins of 10 and 25 ps and at most 60 ps asked, and leaves
out every leaf that clocks a port register, so that port registers keep
their place in the port window. OpenSTA crashed when timing was queried in a
session that had put a buffer into the clock network, and lost its clocks
after ``sta::network_changed``, so the skew stage only inserts the buffers
and writes its database, and the ECO stage reads it in a new session, where
hold on the delayed registers is repaired with the rest.

The stage then removes every signal wire and routes the whole block again
from guides, in a stage of its own (``9_eco``, flow/eco_route.tcl) with the
route stage's settings and iteration count. Every net that the repair left
alone keeps the route stage's guide, saved as text before the guides are
cleared, so that its wire takes the same course. The changed nets get a
global route over the capacity that the kept wires leave, before the wires
are removed. A route of only the changed nets inside the kept wires does
not serve on this layout. The detailed router stops with DRT-1231 on pins
of kept wires unless their nets are routed again, and on r25 it held about
60 violations between new and kept nets and was then killed for memory in
its stubborn tiles pass, twice (runs/r25_rebuild.rst). The database is
written before extraction, since extract_parasitics drops the detailed
router's patch shapes from the wires.

The resizer estimates every net that it touches from placement, and with the
platform's signal wire RC those estimates are low on this strip. On the
routed database of the first ECO run they read setup at -32.9 ps where
extraction read -109.0 ps, so a repair that swapped a net from its
extracted parasitics to an estimate gained on paper only. A scale of 1.10
on the signal wire RC matches the worst slack and the total within 10%
(runs/r23_eco_calibration.rst), and the stage now repairs at that scale,
with margins of 15% on slew, 10% on capacitance, 10 ps on setup and 12 ps
on hold. In its second run the routed result read setup -58.0 ps on its
own extraction, from -109.0 ps, with hold +7.3 ps and 22 slew pins over,
from 224.

A Vt swap stage (flow/vt_swap.tcl, stage ``9_swap``) then closes on the
routed wires without touching them. The three Vt flavours of an ASAP7 cell
share one abstract, so a swap keeps every pin and wire. The layout is
extracted in a session of its own, and the SPEF is written and read with
``|`` as its divider, because names in this flat netlist hold slashes and
``read_spef`` otherwise misses the slots' gated clock nets. Read so, the
stage's timing equals sign-off's on the same layout (-65.8 ps and 7.24 ns on
r23). The stage first tries SLVT on each clock gate or buffer above a
failing launch register and above no port register, one at a time, keeping
it only when the setup TNS improves and hold stays at 1 ps or better, and
then swaps every cell of the worst path to each endpoint under a 10 ps
margin, undoing any swap that breaks hold at SS or FF. On r23 it took setup
from -65.8 ps to -22.3 ps and TNS from 7.24 ns to 0.09 ns, with hold +1.2
ps and SLVT at 8.7% (runs/r23_vt_swap.rst). On r28 the ECO stage's route
already met setup (+17.7 ps), so the stage swapped no cell, and sign-off
read the same +17.7 ps (runs/r28_read_id_box.rst). What it cannot reach needs a larger driver or a
buffer, that is, a routing change.

A route of the whole block moves single nets by tens of picoseconds. On
r23 a repair that brought every path to +3.2 ps read -71.6 ps after such a
route (runs/r23_fix_reroute.rst). The guides of the unchanged nets are kept
for that reason, and the margins of the repair are set against it.

ASAP7's technology LEF has no antenna rules, so no diodes are inserted.
After routing every row is closed with plain filler cells of the three Vts,
since the filler placer matches each gap to the implant of its neighbours.
Decap cells carry M1 shapes that could meet the routed wires, so none are
added after routing.

The GDS is streamed with KLayout from the final DEF and the kit's cell
layouts, with the platform's layer map. The kit has no layout for the SRAMs,
so they stay empty cells that sign-off treats as black boxes.

Every stage writes its database, and make reruns a stage when the content of
one of its inputs changes: ``7_cts``, ``8_groute``, ``9_route``, ``9_skew``,
``9_eco_guides``, ``9_eco``, ``9_swap`` and ``10_final``, then ``10_final.gds``.

The block is one flat level, so there is no flat timing across a hierarchy to
run. Sign-off's timing already reads the whole layout.

RTL freeze
----------

The RTL was first frozen at commit 2b7a003. The first pass ran it from
synthesis to a routed GDS and through the whole sign-off run in both modes
(run r19), and the outline was frozen with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 97.74
     - 390.96
   * - Core
     - 95.58
     - 382.32

The RTL was changed once after that freeze, at commit aeefa59, for the slot
output chains (section Slot outputs). Its reason is the congestion of the
first pass: about 4,440 nets across the middle of the strip against about
5,100 vertical tracks, global route overflow of 16,647 tracks (r19) and
696 tracks (r20), and 121,569 detailed-route violations after two
iterations (r20). The function and the cycle counts are unchanged, and the
outline stays frozen. The chained RTL synthesizes to 83,643 cells (84,233
before), which fill 52.10% of the core at the start of placement.

It was changed again at the commit of the start table (section Paging-cache
start level). Its reasons are the failing bench run ``leaf_reads`` and the
setup paths after the tree in run r22. The paging reads of a walk whose
entries are all cached fall to the leaf reads; the cycle counts of other
walks are unchanged on the bench.

For release 1.1 it was changed at commits bfdce4b, 0d35450 and b1a2f43
(section Arbiters and choice stage). The reason is the whole sign-off run
of release 1.0, which missed setup at SS by 22.3 ps after five attempts
after the route, and whose failing endpoints lay on the slot chains to the
paging-cache arbiters and on the context and PASID result broadcast. Placed
with ideal clocks, setup at SS went from -194.2 ps (r23) to 0.0 ps (r25).
The cycle counts changed on the ports that register their choice, and the
interval of the common translation went from 5.10 to 5.24 cycles at 12
slots. The outline stays frozen. The RTL of b1a2f43 synthesizes to 85,242
cells, which fill 53.02% of the core at the start of placement (r25).

At commit fcee0f5 it was mended for two rules of the Interface
specification that the ports broke. A PASID-based IOTLB invalidate with G
2 or 3 compared only the DID at the slots, so it restarted the walks of
every PASID of its domain, and a page request with last 1 that an error
response dropped got no page group response. At commits b81b9aa and
8f253a5 the paging-cache start table was replaced by the start filter (section
Paging-cache start level), because a data walk read second-level entries
again that a walk of a first-level table address had cached (bench run
``leaf_reads``), while large data pages must still start above the 4 KB
entries of the table pages (bench run ``large_pages``). The cycle counts
are unchanged. The RTL of 8f253a5 synthesizes to 85,747 cells, which need
53.51% of the core at the start by the floorplan stage's estimate (r27).
With second-level widths of 4 and 4 and first-level 3 and 3 (768 bits) it
needed 54.07%, over the target of 53% +-1.

An RTL change from here on needs a reason from a report, a review finding
or a failing test, and its commit and run record name that reason.
