First detailed route of the full design
=======================================

This run took the flow without cell padding (run r18) from the floorplan to
a detailed route. The floorplan now ends the rows 6 um from every macro pin
face. Floorplan to tree ran at 4 threads, global routing at 8 and detailed
routing at 12.

Placement and tree
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, TNS at SS
     - Hold
     - Cells
     - Cell area (um2)
     - SLVT
   * - Placed
     - 0, 0
     -
     - 92,026
     - 20,250
     - 2.5%
   * - Tree
     - -160.8 ps, -32.5 ns
     - +4.9 ps
     - 96,535
     - 20,803
     - 2.6%

Figures after the tree use placement parasitics with ``scan_en`` held low.
Hold repair added 2,918 buffers, and their legalization moved the
``u_pasid_cache`` tag compare (``pending_sid`` into ``kept_tag``, -160.8 ps)
and the ``axi_awready`` paths (-140.2 ps) out of their budgets. The clock
latency at the registers runs from 219 to 607 ps, and the setup skew that
``report_clock_skew`` gives on ``clk`` is 371 ps, across the clock gate
subtrees.

Global route
------------

With 0.05 of reserve on the vertical layers and the clock rules off, the
global route left 16,647 tracks of overflow, against 18,012 in r16::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M3             1270805        747013           58.78%             1 /  6 / 7370
    M5             1034685        493636           47.71%             1 /  5 / 4323
    M7              867033        293460           33.85%             1 /  4 / 2443
    Total          5302427       2436648           45.95%            16 / 19 / 16647

The band between 160 and 220 um is unchanged, so the pin-face rows did not
touch it. Repair on the routed parasitics then sat in the first iteration of
``repair_design`` for over 20 minutes without a line of progress and was
stopped. The stage now saves the route without repair. Its timing report
read -748 ps and hold -57 ps with global route parasitics, but it was taken
with ``scan_en`` free, so the worst paths are the scan enable tree, which the
functional mode holds at 0.

Detailed route
--------------

The first detailed route stopped again on paging-cache pins::

    [ERROR DRT-0255] Maze Route cannot find path of net u_sl_cache.high_write in worker of routeBox ( 59850 95760 ) ( 63840 99750 ).

All 17 such errors were on three of the four 64x256 macros, and none on the
fourth. The macros' origins, taken modulo the 48 nm M4 pitch, gave the
cause: the three failing macros were 6 or 12 nm off the grid that puts
their pins on the M4 tracks, and the clean one was on it. A new stage
(``flow/tracks.tcl``) moves every SRAM down onto that grid and lays the
power grid again, and the route then passed the point where it had stopped.
The floorplan should place the macros on the grid in the first place.

The first iteration took 55 minutes at 12 threads and 31 GB, and left
302,519 violations, most of them shorts and end-of-line spacing on M2 and
M3 in the centre band. A run of three iterations was stopped after the
first, because the second would have taken about as long again. The stage
was then set to stop after one iteration, but with ``-droute_end_iter 1``
the router went on into a second iteration (297,344 violations at 30% after
19 minutes), since the count starts at 0. That second iteration ended
after 70 minutes with 294,043 violations and wrote ``9_route.odb``. The
stage now passes 0. Fill (``flow/final.tcl``) and ``flow/gds.sh`` then ran
on it by hand and wrote a 237 MB GDS. The picture script drew only the
empty top cell from that GDS, so no routed picture is committed, and no
sign-off run was made on it.

Changes for the next pass
-------------------------

The floorplan places every SRAM origin on a multiple of 48 nm, so the
tracks stage of this run is gone. Synthesis keeps the binary code of the
walk slot's ``read_kind`` register, which sign-off's ``rtl`` check needs. The
global route report holds ``scan_en`` low. The unused padding setting is
gone. These were run through global placement at 4 threads: floorplan check
22 of 22 (slot cells 92% between the paging-cache pairs, start utilization
52.42%) and the early sign-off run with the same five checks passing as
before. The placed stage of the synthesis change alone gave WNS -3.4 ps and
TNS -5 ps at SS.
