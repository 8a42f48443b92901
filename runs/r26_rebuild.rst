r26: rebuild of the mended RTL from an empty build folder
=========================================================

Run r26 lays out the RTL of commits fcee0f5 and 6aff3e6 once, from a clean
checkout and an empty build folder, at the pinned thread counts of the
Makefile. The two RTL defects at the ports (a PASID-based IOTLB
invalidate with G 2 or 3 compared the DID alone at the slots, and a last
page request dropped by a write error got no page group response) and
the second-level start table change need a new layout, and the layout of
r25 was no longer on the machine. The run is to end in ``make signoff
SIGNOFF_FLAGS=--record``. It does not fit in one session, so it goes on
from the stage hashes, and each stage is listed with the commit that it
ran from.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Ran
     - Result
   * - setup to placed
     - 41d6ce9
     - session 1, 21:55 to 22:14 (synthesis 4 min)
     - 85,771 cells after synthesis (85,242 on r25), 93,482 placed;
       setup at SS with ideal clocks -44.7 ps on one endpoint (r25: no
       failing endpoint), within the 5% of the period (-59 ps);
       floorplan check 25 of 25 at 53.12%; cut report worst 48.7% at
       160 um; early sign-off run passes (placement, exceptions,
       constrained, sdc)
   * - tree
     - 41d6ce9
     - session 1, 22:14 to 22:31
     - setup -3.9 ps (TNS 0.004 ns), hold +9.2 ps, 95,879 cells, SLVT 1.8%
   * - global route
     - 41d6ce9
     - session 1, 22:31 to 23:24
     - setup +5.7 ps, hold +2.1 ps after the fourth route, 97,566 cells,
       SLVT 2.1%; 3 tracks of overflow in 2 routing cells (M4, M5, M7);
       22 pins over the slew limit, worst 428.5 ps on a BUFx2 net of 11
       loads
   * - detailed route
     - 41d6ce9
     - session 1, 23:24 to 01:44 at 12 threads
     - 0 violations after iteration 7 (53,430, 12,663, 11,122, 438, 23, 4,
       4, 0), 2 h 13 min, peak 35.2 GB; iterations 1 and 2 ran beside
       bench, coverage and mutant runs and took about 40 min each (r25:
       37 and 27)
   * - skew
     - 41d6ce9
     - session 1, 01:44 to 01:50
     - on the route's own extraction setup at SS has no failing endpoint
       (r25: -18.5 ps), so no capture leaf qualified and no buffer went in
   * - ECO (repair and guides)
     - ee3a35a
     - session 1, 01:50 to 01:59
     - before repair: setup +9.8 ps, hold +0.3 ps, 13 pins over the slew
       limit (worst 379.1 ps); 109 slew buffers and 6 resized cells on 64
       nets, one cell resized for setup (+15.8 ps at the 10 ps margin),
       136 hold buffers (all on scan-shift endpoints, +12.0 ps), 252 cells
       and 469 nets changed; the global route of the changed nets over the
       kept wires had 2 routing cells over by 1 and 2 tracks at (62.7,
       99.5 um); every signal wire then removed, with the route stage's
       guides on the unchanged nets
   * - ECO route
     - ee3a35a
     - session 1, from 01:59 at 12 threads
     - running

The placed worst path runs from a high-fanout register through six
buffers into slot 11 and down the slot chain into ``u_entry_fill``'s
``held_fill`` (-44.7 ps, the only failing endpoint). The second-level
cache's ``new_way`` paths from slot 0 come next at +3.6 ps. The RTL
change adds 529 cells, most of them the 32 more start-table entries and
the ``final_address`` bit along the two second-level chains.

Tree
----

From ``scripts/report_clock_tree.tcl`` on ``7_cts.odb`` (placement
estimates, SS):

.. code-block:: text

   insertion    clk  11630 registers, min 335.7 mean 365.6 max 390.2 ps, spread 54.5 ps
   skew         worst 40.4 ps over 21671 register paths, 0 over 60 ps
   skew         with OCV and CRPR worst 103.9 ps, 7627 over 60 ps
   ports        clk  worst -29.9 ps at entry_result[47]$_DFF_P_/CLK, 0 of 1297 over 58.8 ps
   enables      worst setup slack 18.0 ps at u_entry_fill.u_result_gate.u_icg_leaf437/ENA
   slew         worst 85.6 ps at clktrunk_0/A, 0 of 13827 pins over 90 ps

Global route
------------

Repair and route alternated as on r25, at 1.15 times the layer RC:

.. code-block:: text

   groute: route 2: setup -41.1 ps, TNS -0.058 ns     hold 3.7 ps
   groute: route 3: setup -26.6 ps, TNS -0.053 ns     hold 9.0 ps
   groute: route 4: setup 5.7 ps, TNS 0.000 ns       hold 2.1 ps
   groute: 2 overflowing routing cells

The overflow is 3 tracks (one each on M4, M5 and M7), against the aim of
none. The detailed route was started on it, since a few tracks in a
routing cell are within what the detailed router moves. The slew misses
sit on two synthesized buffer nets of 11 loads each (``_18294_`` and
``_15245_``) and are left to the ECO stage's repair.
