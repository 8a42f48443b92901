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
     - A page request with last 1 dropped on overflow is never answered, so
       the device waits for ever
     - The unit forwards a Success page group response for it on ``rc_inv``
     - bench ``page_requests``
