r27: layout of the paging-cache start filter
============================================

Run r27 lays out the RTL of commits b81b9aa and 8f253a5 from a clean
checkout and an empty build folder, at the pinned thread counts of the
Makefile, and is to end in ``make signoff SIGNOFF_FLAGS=--record``. The
change needs a new layout because it adds and removes flops in both paging
caches. No ECO was tried on r26, because every placed and routed stage
depends on the synthesized netlist and the change reaches the scan chains.

Cause
-----

The start table of commit 6aff3e6 kept the second-level walks of final
guest pages apart from the walks of first-level table addresses, so that
the 4 KB table pages would not pull large data pages down to a level-2
start. A fill from a table-address walk lowered only the entry of its own
kind. A data walk through the same second-level entries then started its
probe at level 4, hit there, and read levels 3 and 2 from memory. The new
``leaf_reads`` case shows it on that RTL::

   BENCH FAIL at 41983.8 ns, cycle 35700: nested, sizes at the second level:
   4 KB walk of DID 0200 at guest 080010142a000 under the second-level
   level-4, level-3 and level-2 entries that the walk of first-level table
   0800101429000 cached: slot 0 made 4 paging and 0 structure reads, the
   cached state needs 2 and 0

The other three variants of the case read 3 for 2 (nested, 2 MB), 3 for 1
and 2 for 1 (second-level only, 4 KB and 2 MB).

Fix
---

Each paging cache now keeps a start filter of region and block bits,
indexed by a four-bit domain hash and folded address hashes (plan, section
Paging-cache start level). Every walk kind sets the same bits, so no start
lies above a cached entry. The duplicate-fill lowering and the walk-kind
bit on the probe and fill ports are gone, and with them the constant lane
of the first-level probe queue that made synthesis number its flops one bit
lower than the RTL.

The widths were chosen on the bench and on the floorplan. Each row is a
scratch run of the bench run ``large_pages`` with its 17 cases on the RTL
of that row, with the worst case; cells and utilization come from the
synthesis and floorplan stages of the layout run:

.. list-table::
   :header-rows: 1

   * - Hash widths (region, block), first-level / second-level
     - Domain hash
     - Filter bits
     - Worst large-page interval
     - Start utilization
   * - table split by walk kind (6aff3e6)
     - 3 bits, no fold
     - 192
     - 6.01 (one domain, 4 KB pages and 1 GB pages from 64 GB above)
     - 53.12% (r26)
   * - 4, 4 / 5, 4
     - 3 bits (``mix[2:0] XOR mix[5:3]``)
     - 640
     - 5.61 (control case, DIDs 7F50 to 7F6B agree in pairs)
     - not run
   * - 3, 3 / 4, 3 and 3, 3 / 5, 3
     - 4 bits
     - 640 and 896
     - 5.33
     - not run
   * - 3, 3 / 4, 4 (b81b9aa)
     - 4 bits
     - 768
     - 5.32
     - 54.07%, over 53% +-1 (87,398 cells)
   * - 3, 2 / 4, 3 and 2, 3 / 4, 3
     - 4 bits
     - 576
     - 5.34
     - not run
   * - 2, 2 / 4, 4
     - 4 bits
     - 640
     - 5.40
     - not run
   * - 2, 2 / 3, 3 with a level-2 flag per region
     - 4 bits
     - 576
     - 5.37
     - not run
   * - 2, 2 / 3, 4 (8f253a5, kept)
     - 4 bits
     - 512
     - 5.33
     - 53.51% (85,747 cells)

The figure does not fall steadily with more bits (2, 2 / 4, 4 is worse than
2, 2 / 3, 4), because a climb in one case shifts the order in which the
slots meet the ports. The kept widths give 5.33 x 12 = 63.96, within 64 by
0.04, so a change of one case by 0.01 cycle can cross the limit.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Result
   * - synthesis and floorplan
     - 8f253a5
     - 85,747 cells (r26: 85,771); floorplan estimate 53.51% of the frozen
       core at the start
