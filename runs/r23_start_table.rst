r23: start table and read-cycle lookup
======================================

The layout run of RTL 9d99846, whose paging caches keep a start table by
DID and PASID mix and 1 GB region and read it in the probe's read cycle
(doc/plan.rst, section Paging-cache start level). Flow files are those of
r22, and the placement, tree and global route repeat at the same thread
counts (4, 4, 8). Synthesis to global route took 1 h 29 min (synthesis
4 min, placed stage 13 min, tree 36 min, global route 27 min).

Why the run
-----------

Run r22 ended the tree at -118.9 ps. Its worst paths ran from a slot's
probe request through the paging-cache arbiter, back along the slot chain
and then through the start-level lookup and key masking into the queued
key (about 240 ps after the chain). The new RTL keeps the raw key in the
queue and does the lookup in the read cycle. The bench's `leaf_reads` run,
which failed on the r22 RTL, passes on this one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (RTL aeefa59)
     - r23 (RTL 9d99846)
   * - Cells after synthesis, placed, tree, global route
     - 82,005, 89,942, 92,816, 93,218
     - 82,709, 90,636, 93,278, 93,554
   * - Utilization at start (floorplan check)
     - 52.10%
     - 52.21%
   * - Worst cut on the placed database
     - 50.3% (160 um)
     - 49.9% (160 um)
   * - Placed setup WNS and TNS, ideal clocks
     - -164.6 ps, -47.9 ns
     - -194.2 ps, -67.6 ns
   * - Setup after the tree, placement parasitics
     - -118.9 ps, -9.15 ns
     - -201.0 ps, -46.5 ns
   * - Hold after the tree
     - +6.4 ps
     - +8.0 ps
   * - Global route overflow (first route, second route)
     - 2 and 5 tracks
     - 6 and 7 tracks
   * - Setup and hold at global route parasitics, after repair
     - -34.9 ps (TNS -6.0 ns), +5.9 ps
     - -47.2 ps (TNS -0.47 ns), +6.5 ps
   * - Slew over 320 ps after the global route repair
     - about 45 pins, worst 361 ps
     - 124 pins, worst 389 ps
   * - SLVT share at global route
     - 5.9%
     - 5.0%

The floorplan check passes all 25 items on the r23 placement, the slot order
included (median heights from 283 um for slot 0 down to 109 um for slot 11).
The clock report on the tree database: insertion delay 459 to 530 ps (mean
502 ps), worst register skew 52.9 ps (122.8 ps with OCV and CRPR), port
registers at most 43.0 ps from the mean (none of 1,263 over 58.8 ps).

What the figures say
--------------------

The probe key path left the top of the list, but the tree's figure got
worse, for two reasons that the reports show:

- The worst path after the tree runs in the PASID cache, from
  ``pending_sid[1]`` to ``victim`` (-201 ps). Hold repair put a 171 ps hold
  buffer (``hold8853``, HB4xp67) at the start of that flop's fanout, which
  also feeds the setup path. At placement the same path was at -194 ps with
  ideal clocks, so it was already long in this placement.
- The probe path is still at -171 ps at placement: the choice from the
  arbiter at the north end travels to slot 11 at the south end (about 300 ps
  of wire buffers) before the chain runs back north. The start lookup was
  only the last part of it.

Global route repair brings both groups down, and the run ends the global
route at -47.2 ps with a TNS about thirteen times lower than r22's. The worst path
there is a write request through the AXI write arbiter and the chain into
an ``axi_wdata`` port register, which is clocked 96 ps before the launching
slot flop, since output port registers sit on the early side of the port
window.

Not checked in this run: the detailed route and everything after it are in
the run's detailed-route record below, when it has one.
