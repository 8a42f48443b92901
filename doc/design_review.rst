Design review
=============

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans and the design's own hazards. Each row is
a fault that was shown with a failing case. The plan was fixed as the row
says, and the last column names the bench run (``+test=NAME`` of the
testbench), model or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fill inside its read-modify-write, a context or PASID beat in the
       central fill path, or a lookup past the valid flags, writes the old
       pointer back after a domain-selective invalidation cleared the cache.
       The wait completes and later walks use a freed table
     - high
     - Flush generation count per cache, latched at the first read that a
       fill depends on and compared at the write. Slots with unknown DID or
       PASID match every descriptor. Valid clear and wait snapshot after the
       broadcast reaches the farthest slot
     - Protocol models (pipeline model); bench ``invalidate`` (descriptor
       swept across each cycle of a fill)
   * - DR-2
     - A PTE read answered with SLVERR or DECERR is used as a PTE and can
       grant a writable page. An erroring context beat is cached
     - high
     - RRESP travels with the lane. An error ends the walk with a fault and
       fills nothing. A descriptor-fetch error sets IQE and stops fetching.
       BRESP errors are recorded
     - bench ``errors``
   * - DR-3
     - A first DMA write to a first-level page with A 1 and D 0 never sets
       D, so the page is dropped without writeback
     - high
     - First-level A/D set by an exclusive read and write of the entry's
       lane, retried on OKAY. Second-level A/D not supported (SLADS 0)
     - bench ``dirty``
   * - DR-4
     - With RID_PASID support, a request without PASID knows its PASID key
       only after the context entry, missing the 5-cycle hit, and the
       distilled context entry needs 69 bits in a 64-bit row
     - medium
     - RID_PASID not supported (ECAP.RPS 0). Requests without PASID use
       PASID 0
     - bench ``sets`` (requests without PASID, hit latency bound)
   * - DR-5
     - At full intake rate lookups take every tag-port cycle given to fills,
       so a tag fill never runs. A fill that writes its entry before its tag
       lets a lookup pair an old tag with a new entry
     - medium
     - Port parity (tag: lookups odd, fills even; entry: the reverse). Fill
       order: clear the victim's valid flag at the read, write the entry,
       then the tag and valid. Duplicate key caught at the read
     - bench ``sets``
   * - DR-6
     - 4 KB first-level pages over 1 GB second-level pages with bottom-up
       one-level probes need three probes a translation, 0.75 a cycle against
       0.5 available, so interval times slots reaches 96
     - medium
     - Probes start at the level of the domain's last hit and use any cycle
       that no fill takes
     - bench ``large_pages``
   * - DR-7
     - A core reset shortly after the core served an APB write, shorter than
       the APB side can see, makes the core serve the same write again
     - medium
     - The core serves a request only after seeing it low since its reset
       ended. Minimum ``rst_n`` of four ``pclk`` periods. The Interface
       specification states which accesses get PSLVERR
     - bench ``apb_reset``
   * - DR-8
     - 128 page-selective unmaps of one domain, matched on DID alone,
       restart every walk of that domain for about 3,000 cycles and stall
       intake for every domain
     - medium
     - Page-selective descriptors match on address and size where the
       address is comparable. A slot restarted twice holds the next broadcast
       until it retires
     - bench ``storm``
   * - DR-9
     - After ``rst_n`` falls, the synchronized reset clears output flops two
       or three edges later, so valid outputs stay high while the neighbours
       are already in reset
     - medium
     - Every core-domain valid and ready output is ANDed with the raw
       ``rst_n`` after its flop, bounded by ``set_max_delay``
     - bench ``core_reset`` (models flag any valid or ready during reset)
   * - DR-10
     - An outline from 90 x 360 um counts the growth inside the 53%, or
       takes too little growth
     - medium
     - Core sized from synthesized area with scan, taps and macros at 53%,
       growth on top. Die also 4:1
     - Floorplan check on the placed database (``make check-floorplan``)
   * - DR-11
     - A cache column with 4 um gaps overlaps both paging-cache keep-outs and
       pinches the centre to 36 um
     - medium
     - 2 um gaps (175.2 um column), slot column about 30 um wide, long buses
       on M5 and M7 over the macros, the two bands kept free of other logic
     - Placement pictures with and without the slot fence (runs/, record
       r04). At the fixed outline the column no longer meets the keep-outs.
       The global-route congestion map of the clock tree database (record
       r14) shows the worst overflow over the cache column between 140 and
       230 um, mostly on the vertical layers, so the finding stands as a
       routing risk of the centre band

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
All six held for the plan as first written, and the Interface specification
now settles each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A page-selective IOTLB descriptor carries a guest-physical address.
       Compared with a nested slot's IOVA it misses, so a walk that has just
       read the unmapped second-level leaf completes with the freed page
     - Nested slots and slots of unknown type match page-selective-within-
       domain descriptors on DID alone. Addresses are compared only for
       second-level-only slots and PASID-based descriptors
     - bench ``invalidate``; pipeline model
   * - 2
     - A read sets A on a writable leaf with D 0 and returns write
       permission. Later writes hit the root complex's IOTLB and D is never
       set
     - Write permission is returned only with D set. The root complex sends
       a write to a page without write permission as a new request
     - bench ``dirty``
   * - 3
     - A near slot restarted by the broadcast probes a cache in the next
       cycle, before the valid flags are cleared, and hits the old pointer
     - Lookups are held from the launch of the broadcast until the valid
       flags are cleared. A stale slot discards lookup results in flight
     - pipeline model (counterexample without the hold); bench
       ``invalidate``
   * - 4
     - The A/D update does not re-check the entry, so it can set bit 5 in a
       swap entry. Without an exclusive monitor the retry never ends and every
       later wait hangs
     - Each exclusive read is evaluated as a new walk read, and written only
       if it still needs the flag. OKAY on the exclusive read ends the walk
       with fault 0x20
     - bench ``dirty``
   * - 5
     - Completions carry no DID, so the root complex cannot apply a
       domain-selective IOTLB descriptor to its entries
     - ``rc_cpl_did`` and ``rc_cpl_nested`` added. The Interface
       specification states how each forwarded descriptor matches
     - bench ``invalidate`` (root-complex IOTLB model)
   * - 6
     - A page request with last 1 dropped on overflow or by an error
       response on its write is never answered, so the device waits for ever
     - The unit forwards a Success page group response for it on ``rc_inv``
     - bench ``page_requests`` (overflow) and ``page_write_errors`` (write
       error)

Review of the slot output revision
----------------------------------

The first routed pass (r19, r20) could not be routed, and the plan changed
how the walk slots present their outputs (plan, section Slot outputs). DR-12
comes from the run records of that pass. DR-13 to DR-17 come from a reading
of the revised architecture against the requirements, and DR-18 to DR-25 from
a second reading of the chained structure as the plan now states it. Each was
checked against the plan, and the plan was fixed where it held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - Each slot drives about 345 bits to four destinations that mux the
       slots at their own sites, one bus to both paging-cache pairs at
       opposite ends. About 4,440 nets cross mid-height against about 5,100
       vertical tracks. Global route overflow 16,647 and 696 tracks,
       121,569 detailed-route violations after two iterations
     - high
     - Slot outputs selected along chains through the slot column, one bus
       per port at any cut, no new register stage
     - Cut report at placement (``make check-cuts``): 47.8% at the worst
       cut at global placement and 50.3% after repair in run r22, against
       82% in r20. Global route of r22: 5 tracks of overflow at the
       platform's reserve. Detailed route of r23 with no violation (route
       stage after ten iterations, second ECO run after nine), and
       sign-off's routing, DRC and LVS pass on it. On r28 the worst cut
       reads 55.1% after repair, over half (signoff/pending), and both
       routes still end with no violation
   * - DR-13
     - A compact slot table with one shared engine needs five engine events
       for a common nested translation, so the interval is at least 5
       cycles whatever the slot count
     - high
     - Slots kept, only their output buses changed. The cycle budget is
       unchanged
     - bench ``workload`` and ``large_pages`` intervals on the chained RTL
       (5.10 and 5.15 at 12 slots, as before)
   * - DR-14
     - A slot whose completion waits behind a low ``rc_cpl_ready`` matches a
       page-selective descriptor and restarts, so a second completion or a
       reused ID follows
     - medium
     - A slot whose walk has ended is never marked stale and stays in the
       busy snapshots until its completion is taken, through any stage
     - bench ``invalidate`` (descriptor released in each of 18 cycles
       around a completion held by ``rc_cpl_ready`` low)
   * - DR-15
     - A register stage in the AXI request chain drops a read when its slot
       turns stale, and the slot waits for ever for a beat
     - high
     - A read or write that has left the slot always goes on to AXI. No
       stage was added
     - bench ``invalidate`` (descriptor swept over every cycle of a read's
       way to the AR handshake, ARREADY high and held low)
   * - DR-16
     - A tree built to 60 ps of clock slew at TT runs at about 90 ps at SS,
       with trunk pins unchecked
     - medium
     - The tree is built at SS to about 90 ps on every tree pin, the trunk
       included. Sign-off's 60 ps at TT at register pins stands
     - Own clock report (``make check-clock``, record r21: 65.2 ps worst of
       14,148 tree pins at SS; ``make check-clock-final`` on the final r23
       database: 82.8 ps worst of 13,941 tree pins at SS); sign-off
       ``clocks`` 16 of 16 on r23 after the second ECO run
   * - DR-17
     - Port registers late in the window leave little time on output paths
     - medium
     - Output port registers on the early side of the 58.8 ps window and
       input registers on the late side
     - Own clock report (record r21; on the final r23 database every port
       register within 53.6 ps of the mean); sign-off port skew and output
       setup pass on r23 after the second ECO run
   * - DR-18
     - Slots placed out of index order carry every chain across the cut
       between them three times, about 3,200 nets at one cut
     - high
     - A placement band for each slot in index order in the scan stage and
       in global placement; the floorplan check holds the slots' median
       heights in order
     - Floorplan check ``walk slot order`` (misses on r20, passes on the
       chained placement)
   * - DR-19
     - If each slot took the context fill select from its own copy of the R
       lane, back-to-back fills for slots in opposite halves would select
       two slots at once
     - medium
     - The select is decoded once from the beat that the fill path takes
       and runs to the slots without the mid-height register
     - RTL (the read buffer decodes the beat's slot as the beat enters it);
       bench ``sets``
       (context and PASID-entry beats of a north and a south slot back to
       back and one or two cycles apart, in both orders)
   * - DR-20
     - A stage on every chain adds five cycles, 66.2 against 64
     - medium
     - A stage, if one is needed, only on the paging-cache ports (two
       cycles), after moving their arbiters to mid-height
     - Plan rule. The stage went in on the four paging-cache ports and the
       restart lookup port (DR-27): bench ``workload`` 5.24 x 12 = 62.9
   * - DR-21
     - A register part-way along a chain ORs the registered slot with the
       next chosen slot
     - medium
     - A stage registers the arbiter's choice, never the bus part-way
     - RTL (``slot_arbiter`` registers the one-hot choice)
   * - DR-22
     - A stage can drop an AR, let a held lookup through, or release a slot
       whose completion it holds
     - medium
     - Stage rules written into the plan's Slot outputs section
     - bench ``invalidate`` sweeps of DR-14 and DR-15, and ``choice_stage``
       on the RTL with the stage
   * - DR-23
     - The first cut table counted registered broadcasts twice and left out
       about 600 nets (page request writer, register fields, returns below
       the split)
     - low
     - Table derived again at 179 um, about 2,140 nets (42%)
     - Cut report at placement, every 20 um
   * - DR-24
     - One engine at 5 cycles and 12 slots gives 60, not 62
     - low
     - Figures and the reason for keeping the slots corrected
     - Plan text only
   * - DR-25
     - Other sections still described the muxed buses, and the chain path
       was missing from the paths of concern
     - low
     - Sections updated, chain path added to the paths timed first
     - Placed timing of the full run

Review of the arbiters and the choice stage
-------------------------------------------

The whole sign-off run of r23 missed setup at SS on the slot chains and on
the lookup result bus, and the plan moved the slot arbiters to mid-height,
registered the choice of the paging-cache and restart lookup ports, and
took the result bus and the read path's lookups off the long wires (plan,
sections Arbiters and choice stage, and Result and read paths). One reading
of the changed section against the requirements, with cycle-by-cycle cases
(stale marks around the stage, restarts, both resets in mid-traffic, scan,
the earliest R beat, throughput), gave DR-26 to DR-37. DR-26 to DR-28 were
shown as faults of the text. The RTL already kept the rule that each gap
asked for, except where the row says otherwise, and the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-26
     - A result register that takes a held beat only from the held flops
       delivers a context or PASID miss one cycle later than the mux did
     - medium
     - The register takes the beat from the read buffer when the beat is
       taken in the cycle before its delivery (it did so in the RTL), and
       the plan says a miss is delivered in the same cycle as before
     - bench ``workload`` and ``large_pages`` with the choice direct and
       the result register in: 5.10 and 5.15, as before the change
   * - DR-27
     - The plan said both that every cycle count stays and that a probe
       waits one cycle more, so a testbench could expect either
     - low
     - One statement: a request waits at least one cycle on the four
       paging-cache ports and the restart lookup port, none on AR, AW and W
       and the completion port
     - Plan text; bench ``workload`` and ``large_pages`` with the stage
       (5.24 and 5.30)
   * - DR-28
     - Two fills of one set back to back: the second captures the set's
       valid flags before the first sets its own, and both take one way
     - low
     - Not a fault of the RTL: each cache has one fill read-modify-write at
       a time, and the next fill is loaded only after the previous one has
       written its tag and valid flag. The plan now says so
     - bench ``fill_sets``
   * - DR-29
     - A stale slot's killed read returns after the slot has pushed a new
       read under the same ID, and is looked up as the new one
     - high
     - A stale slot drains its outstanding read before it asks for a
       lookup again, so an ID table entry is never rewritten under a beat
       in flight
     - bench ``invalidate`` (descriptor swept over every cycle of a read's
       way to the AR handshake) and ``choice_stage``
   * - DR-30
     - A choice flop on a gated clock, or without reset, can be taken in
       the first cycles after a core reset
     - high
     - The choice register is on the ungated clock and is cleared by the
       synchronous reset, and a take needs the chosen slot's request, which
       reset clears
     - bench ``core_reset`` (core reset in mid-traffic at random cycles)
   * - DR-31
     - A core reset with reads outstanding lets a late beat be looked up in
       reused table entries
     - medium
     - Not a fault: the mesh stop is reset with ``rst_n`` (plan, section
       Clocks, resets and modes), as AXI4 requires of ARESETn
     - bench ``core_reset``
   * - DR-32
     - A descriptor fetch's beat looked up in the slot tables could fill a
       cache for a slot
     - medium
     - A beat whose ID is not a slot's selects no slot and carries no fill
       or PASID flag
     - bench ``workload`` and ``fast_memory`` (descriptor fetches among
       slot reads)
   * - DR-33
     - A round-robin pointer that moves on a choice starves a slot when the
       port is ready only every other cycle
     - low
     - The priority moves on a take only
     - bench ``backpressure`` and ``storm``
   * - DR-34
     - The reset values and the priority of the new registers were not
       stated
     - low
     - Stated: the choice, the ID record's valid flag and the result valid
       flag are reset. Lookup results and deliveries fall in cycles of
       opposite phase
     - bench ``core_reset``; four-state check after reset
   * - DR-35
     - A register-driven cache clear that does not make a fill stale, or a
       fill that writes back the captured flags, brings cleared entries
       back
     - medium
     - Every flush, a descriptor's or a register's, advances the
       generation and makes a fill stale, and a fill sets only its own
       way's flag
     - Protocol models (pipeline model, FLUSH_WINS variant); bench
       ``invalidate``
   * - DR-36
     - The invalidation hold acting only on the choice lets a restart
       lookup chosen before the hold through in the broadcast cycle
     - low
     - The hold gates the restart's issue, after the take, as before
     - bench ``storm`` and ``choice_stage``
   * - DR-37
     - The measured intervals did not say which changes and which memory
       they used
     - low
     - Stated: 16-cycle memory, with and without the stage
     - Plan text
   * - DR-38
     - The global route of the changed RTL failed by 65.5 ps on the grant
       from a paging cache's ``ready``, which was logic of the probe read,
       into slots at the far end of the strip (record r24_global_route)
     - medium
     - Two-entry probe queue, so ``ready`` comes from the queue's flop. The
       queue reads one probe at a time, in order, under the same hold.
       This row comes from a run, not from a reader of the plan
     - bench ``choice_stage``, ``invalidate`` and ``storm``; ``workload``
       and ``large_pages`` intervals unchanged (5.24 and 5.30)

Review of the registered write choice
-------------------------------------

The global route of the RTL of 0d35450 missed setup by 12.8 ps on the
write chain, and the plan registered the AW and W port's choice as well
(plan, section Arbiters and choice stage). One reading of the changed
section against the requirements, with cycle-by-cycle cases (a stale mark
in each cycle around the choice and the take, restarts, the port's ready
dropping, both resets with a write chosen but not taken, scan, the
exclusive-write retry, throughput), gave DR-40 to DR-43. All four were
faults of the text. The RTL already kept the rule that each asked for,
and the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-39
     - The write chain ran from a slot's request to the write arbiter at
       mid-height, back to slot 0 and along six slots into the W
       register, about 1,010 ps, and missed by 12.8 ps at global route
       (record r24_global_route)
     - medium
     - The AW and W port registers its choice. An Accessed or Dirty write
       waits one cycle more, and no common translation writes. This row
       comes from a run, not from a reader of the plan
     - bench ``dirty`` and ``write_stale``; ``workload`` and
       ``large_pages`` intervals unchanged (5.24 and 5.30)
   * - DR-40
     - The plan said that a stale mark drops a probe or fill request and
       kills what is in flight after a take. Read for a write, a taken
       write could be dropped from the W buffer (the write channel hangs)
       or the slot could restart at once and take the old B response as
       its own
     - medium
     - A stale mark drops a write request that is not yet taken. A write
       taken in the cycle of the mark is issued, and the stale slot waits
       for its B response, ignores it and then restarts, as for a read
     - bench ``write_stale``: a matching descriptor swept over every cycle
       around an exclusive write, with both readies high, AWREADY or
       WREADY held low, and the AW buffer full, the leaf cleared or
       remapped before each release and B responses slowed. It failed on
       a take that ignores the request and on a slot that restarts
       without waiting for its B response (both planted in scratch copies)
   * - DR-41
     - The plan put the choice flop beside the slot without its clock. On
       the slot's gated clock it would miss a choice or keep an old one,
       so the chain could carry no fields or two slots' fields ORed
     - medium
     - One copy of the choice, in the arbiter on the ungated core clock,
       read by the chain and the destination alike
     - bench ``dirty`` and ``write_stale``
   * - DR-42
     - The section opened with five slot outputs where its table has nine
       chains
     - low
     - The opening lists every port, and the context and PASID fill is
       named as selected by the returning beat
     - Plan text
   * - DR-43
     - The intervals did not say whether they were measured with the write
       port's stage
     - low
     - Stated, and measured again on the changed RTL: 5.24 and 5.30
     - bench ``workload`` and ``large_pages``

Review of the second-level start table split
--------------------------------------------

The second-level start table was split by walk kind for large-page
throughput (plan, section Paging-cache start level). One reader who had
only the requirements, that plan section and the Interface specification's
section Caches worked cases through it. DR-44 to DR-47 are the findings,
each checked against the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-44
     - The plan said that only a written fill lowers its start entry. A
       final walk whose level-3 and level-2 fills are duplicates of a table
       walk's entries would then leave the final entry at level 4, and
       every later final walk in that region would read both entries again
     - medium
     - The RTL already lowers the entry on a duplicate fill. The plan now
       says so, and that the lowering lands in the cycle of the fill's
       write
     - bench ``large_pages``: after warm-up every measured translation
       makes exactly two table reads, also in the cases that share the
       table pages' region
   * - DR-45
     - Final walks that probe before the first one's fill is written all
       start above the entry and read it again, up to one a slot, where the
       Interface specification allowed only the first
     - medium
     - The exception in the Interface specification (section Caches) now
       covers every such walk, at most one a slot
     - Specification text. The bench checks reads only after warm-up
   * - DR-46
     - A flush inside a fill's read-modify-write could let the fill write
       a freed pointer as valid, or lower a start entry after the clear
     - high as read
     - Already excluded: each fill carries the generation count latched at
       its first read (DR-1), a fill older than the cache's writes nothing
       and lowers nothing, and the clear overrides a lowering in its own
       cycle. The plan section now says that a stale fill lowers nothing
     - bench ``invalidate`` (descriptor swept across each cycle of a fill);
       pipeline model
   * - DR-47
     - The plan said that a start above an entry of the other kind costs
       one paging read. With level-3 and level-2 entries both cached by a
       table walk it costs two, for each walk that probes before the fill
     - low
     - Plan text corrected
     - Plan text

Checked and found within limits: a start below the cached entry (eviction,
shared DID bits or region bits) costs probe cycles only, since the tags
compare the whole key; mixed page sizes in one region cost one probe; a
table walk never starts above a final walk's entry in a way the Caches rule
sees, because table walks happen only on a first-level miss; two slots
filling one key from different kinds lower both entries; second-level-only
walks (PGTT 2) use the final-page entries.

Review of the paging-cache start filter
---------------------------------------

The start table split by walk kind broke the read rule of the Interface
specification (section Caches): a data walk read second-level entries again
that a walk of a first-level table address had cached. The start filter
replaces it (plan, section Paging-cache start level), and the exception that
the split had added to the Caches section is deleted, so DR-44, DR-45 and
DR-47 no longer apply. One reader who had only the requirements, the changed
plan section, the Caches section and the cache's RTL worked cases through
it, partly on a scratch Verilator model of the cache with stub macros.
DR-48 to DR-53 are the findings, each checked against the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-48
     - The plan said a probe reads one level a cycle and a climb costs one
       probe cycle. A read below level 4 holds the port for its compare as
       well, so it takes two cycles, and a climb from level 2 to level 4
       five in all
     - medium
     - Plan text states the port cycles and what they cost in interval
     - Plan text
   * - DR-49
     - A domain with 4 KB pages in more 2 MB blocks than its block hash has
       values sets its whole block row, and every 2 MB page of the domain
       then climbs once, in any region
     - medium
     - No change to the design, which the frozen outline leaves no room to
       widen (768 bits needed 54.07% of the core). The plan states the case
       as a weakness with its cost, and the large-page miss is listed in
       signoff/pending
     - bench ``large_pages`` (4 KB pages over 16 blocks of 2 MB, 2 MB pages
       alone 5.67 cycles); plan text
   * - DR-50
     - DIDs that agree in bits 2:0 need not share a domain hash, so a bench
       case built on them may measure no climbs at all; the plan's climb
       cost came from a scratch run
     - medium
     - The bench run ``large_pages`` has cases of four domains with one
       domain hash, built from the hash and not from DID bits, and one
       domain at six drawn placements. The worst, 1 GB pages beside 4 KB
       pages of the same hash, takes 6.07 cycles (72.8 against 64), listed
       in signoff/pending
     - bench ``large_pages``; plan text
   * - DR-51
     - The filter's area is not stated, and its flops are not behind a
       clock gate
     - low
     - The RTL freeze section gives the cells and the utilization. The
       bits change only on fill writes and clears and are enabled flops,
       like the table before them; they are not gated
     - Floorplan check on the layout of this RTL
   * - DR-52
     - The hashes and the filter read now sit in the read cycle in front of
       the macro address, with no timing figure
     - low
     - Timed on the layout of this RTL. Placed in run r27 the path failed
       by 71.5 ps at the first-level macro address, on cells that repair
       had not yet reached; it was not among the ten worst paths after the
       global route
     - Placed and routed timing of run r27 and its successors
   * - DR-53
     - The Caches section does not say which way a fill takes from a full
       set, nor that a probe in the cycle after the victim's valid bit is
       cleared misses the victim
     - low
     - No change. The read rule is stated for entries that are cached,
       and an entry whose way is taken is no longer cached. The bench keeps
       every set at four keys or fewer before it counts reads
     - bench ``leaf_reads`` and ``large_pages`` (set counts)

Checked and found within limits: every cached level-2 and level-3 entry has
its bits set, in the cycle its valid bit is set; a stale or duplicate fill
sets nothing and needs to; no probe reads in a fill's write cycle; a flush
suppresses the write of a fill in flight; all walk kinds set the same bits;
the domain hash uses the PASID in the first-level cache alone; the widths,
folds and start rule match the RTL; key masking of the start and retry keys.
