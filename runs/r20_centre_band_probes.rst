Centre band probes
==================

The global route of r19 overflowed by 16,647 tracks, almost all on the
vertical layers between 160 and 220 um. Before the next pass we measured
where that demand comes from, on databases that already existed, with
short probes instead of whole runs. Each probe counts the nets whose pins
lie on both sides of a horizontal cut, and then runs a global route with
the stage's settings (0.05 reserve on M3, M5 and M7, 0.25 on the others,
five extra iterations) at 4 threads. The head placement is the placed
database of the head flow before any repair, the r19 databases are those
of that run.

.. list-table::
   :header-rows: 1

   * - Probe
     - Nets across 195 um
     - Overflow (tracks)
   * - Head placement, before repair
     - 4,439
     - 500
   * - Head placement, one band of 50 x 15.4 um for each walk slot
     - 6,269
     - not measured (stopped)
   * - Head placement, cache column opened by 60 um at mid-height
     - 4,784
     - 2,066
   * - r19 placed (repaired)
     - 4,907
     - 9,452
   * - r19 placed, placed again from its own positions
     - 4,650
     - 1,749
   * - r19 after the tree (its global route stage)
     - 5,076
     - 16,647

The vertical capacity across the strip is about 5,100 tracks at the
middle, after the reserve, the power straps and the cache column, which
blocks M3. About 4,400 nets cross there even before repair. Most of them
are the walk slots' own outputs, since each slot sends its cache key and
pointer (about 100 bits) to the paging caches at both ends and its access
address and write entry to the AXI logic in the middle. The strip is
therefore close to full at its middle however the slots are arranged.

Slot bands
----------

Each slot was held in a band of its own (a region for each slot in global
placement, removed before legalization), six bands on each side of the
middle. The slots became compact (each within about 12 um of height, where
the unconstrained placement spreads one over 110 um), but more nets crossed
every cut, 6,269 against 4,439 at the middle. A slot's outputs go to both
ends and to the middle wherever the slot sits, and the unconstrained
placer had already shortened them by stretching each slot between its
destinations. The global route of this probe was stopped. Bands were not
used.

Opened cache column
-------------------

The column was opened by 60 um between the context and PASID pairs, so that
M3 could cross the middle over its full width. Fewer nets crossed the
middle (4,784 against 4,907 for the r19 placement), but the column's ends
then reached past the paging-cache keep-outs and made two pinches of 41.6
um. The overflow of the placement rose from 500 to 2,066 tracks, and the
column was left closed.

Spreading after repair
----------------------

The placed stage's first ``repair_design`` inserts about 6,300 buffers on
2,654 nets whose slew is over the limit, most of them long buses through the
middle, and only legalization followed it. On the r19 placed database the
overflow of a global route was 9,452 tracks, against 500 before repair.
Running global placement again from the placed positions
(``global_placement -skip_initial_place`` at the same density) left the
cell area unchanged and brought it down to 1,749::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1270805        760806           59.87%             0 /  3 / 791
    M5             1034685        485853           46.96%             1 /  3 / 452
    M7              867033        305422           35.23%             0 /  4 / 313
    Total          5302564       2434568           45.91%             8 / 10 / 1749

Repair had packed its buffers where the nets were, in the middle. At the
tool's default initial density penalty, though, the placer first pulled the
whole placement together (overflow 0.87 after 70 iterations) and then
spread it anew. Taken into the placed stage of r20 this way, setup before
repair read -989 ps against -501 ps in r19, and repair left -305 ps
(TNS -113 ns). We measured the penalty on the r19 placed database, whose
setup was met:

.. list-table::
   :header-rows: 1

   * - Initial density penalty
     - Iterations
     - WNS after spreading
     - Overflow (tracks)
   * - default (8e-5)
     - 339
     - not measured
     - 1,749
   * - 1e-5
     - 392
     - -544 ps
     - not measured
   * - 0.1
     - 151
     - -316 ps
     - 2,117
   * - 1.0
     - 93
     - -365 ps
     - 2,246

At 0.1 the cells only spread out from where they were. The placed stage
now spreads at that penalty after its first repair and before
legalization, and setup repair follows. Run r20 took this stage to
WNS -46.5 ps and TNS -0.84 ns at SS (target -59 ps), with 1,066 buffers
from the second design repair. The same global route probe on its placed
database left 220 tracks of overflow, against 9,452 on the r19 placement
(4,470 nets across the middle).
