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
   * - synthesis to placed
     - 8f253a5
     - 85,747 cells after synthesis (r26: 85,771), 93,813 placed; floorplan
       check 25 of 25 at 53.54% (on the CI rehearsal's placement of the
       same commit at the same thread count); early sign-off passes.
       Setup at SS with ideal clocks -122.7 ps, TNS 23.9 ns on 599
       endpoints (r26: -44.7 ps on one endpoint), past the 5% of the
       period (-59 ps)

   * - tree
     - 8f253a5
     - after the tree and setup repair -34.9 ps on 6 endpoints; after hold
       repair (1,164 hold buffers) -220.7 ps, TNS 1.58 ns, hold +9.8 ps,
       96,141 cells, SLVT 2.4% (r26: -3.9 ps and +9.2 ps); port leaves at
       363.2 ps mean arrival

The placed misses are spread over the strip and not in the paging caches.
The worst groups are the AW buffer's valid through the write arbiter's
take into the slots' ``write_request`` (147 endpoints, -122.7 ps), the
second-level probe arbiter into the slots (-113.2 ps) and ``axi_rid`` into
the AXI master (-112.4 ps). On the worst path three wires along the strip
take 134.5, 115.1 and 94.9 ps. The start filter's read path fails by
71.5 ps at the first-level cache (2 endpoints): from the probe queue's
read pointer through three XNOR levels of the hashes, the filter read
(a NOR5 at 282.8 ps of slew) and the set function to the macro address,
1,162 ps in all, on weak low-Vt cells that the repair had not reached. On
r26's final layout the same path to the second-level macro took 825 ps.
The placement of the changed netlist differs
from r26's throughout, and the repair stopped at -373.9 ps for most of its
iterations on the entry fill's held flag before it reached -122.7 ps.

After the tree the worst paths run from ``axi_rid[3]`` into the read
buffer's ID bits (``entry_data[*][263..266]``). Hold repair put a 171 ps
HB4xp67 on that input, and the setup check of the hold stage found two
failing loads behind hold buffers but could move neither ahead of its
buffer without a hold miss::

   hold buffers: 2 setup-failing loads, 0 moved ahead of their buffer, 0 buffers removed

   axi_rid[3] (in)           989.6
   hold9274/Y (HB4xp67)     1178.9   171.0 ps
   ...
   entry_data[0][263]/D     1672.9   slack -220.7 ps

The global route stage removes hold buffers on paths within its setup
margin before its own hold repair, so the run went on to it.

Global route
------------

The stage did not close. Its first route read -653.7 ps (r26: -583.8 ps),
which repair took to -30.1 ps on 22 endpoints, all on the ``axi_rid``
paths. Each later route then read worse:

.. list-table::
   :header-rows: 1

   * - Route
     - Setup at SS
     - TNS
     - Hold
   * - 2
     - -162.9 ps
     - 1.308 ns
     - +5.6 ps
   * - 3
     - -173.0 ps
     - 1.395 ns
     - +1.6 ps
   * - 4 (kept)
     - -197.6 ps
     - 1.364 ns
     - +10.9 ps

r26 went -41.1, -26.6 and +5.7 ps over the same routes. The final database
has 98,151 cells, SLVT 3.2%, and 4 routing cells of overflow (2 on M2, 1
on M3, 1 on M6). Eight of the ten worst endpoints are the read buffer's ID
bits behind ``axi_rid[3]``, where the input still passes a hold buffer
before it fans out::

   axi_rid[3] (in)                 1025.8
   input1433/Y (BUFx12f)           1045.5
   hold12055/Y (HB4xp67)           1227.8   182.2 ps
   wire6915/Y (BUFx16f)            1435.3   106.6 ps of wire
   wire3555/Y (BUFx12f)            1607.6    92.1 ps of wire
   entry_data[0][264]/D            1679.6   slack -197.6 ps

   hold buffers: 0 on setup paths within 30 ps removed

The buffer's output drives the setup branch (``_51066_``), an inverter and
a rebuffer, so it sits ahead of the split and delays the decoded ID of the
returning beat as well as whichever load needed the hold delay. The stage's
removal rule keeps it, since the path fails by far more than the 30 ps
margin. The detailed route was not started: with -197.6 ps at the global
route the run is not near timing. What the next run needs is a hold fix on
the hold-critical load alone, behind the split, so that the decoded ID
path keeps its setup; which load needed the hold delay was not traced.

What was not run
----------------

The detailed route, useful skew, ECO, Vt swap, final, GDS, the whole
sign-off run and the own checks on the final layout. No clock tree report
(``make check-clock``) and no cut report were made on r27.

