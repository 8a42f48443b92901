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
     - session 1, 01:59 to 04:17 at 12 threads
     - whole block from guides: 0 violations after iteration 8 (53,885,
       13,130, 11,548, 469, 33, 10, 9, 9, 0), 2 h 05 min of routing, peak
       36.1 GB; on its own extraction setup at SS -19.3 ps on one endpoint
       (TNS 0.02 ns), hold +9.4 ps, no slew or capacitance violation
   * - Vt swap
     - ee3a35a, again at ad9c9d8
     - session 1, 04:18 to 04:27, stopped while writing its database when
       the session's runs ended; session 2, 04:55 to 05:04
     - setup at SS from -19.3 ps (TNS 0.02 ns) to +14.3 ps with 7 data
       path cells on SLVT, no clock cell swapped, hold +9.4 ps, SLVT 2.1%
       (2,076 of 97,819); both runs printed the same lines
   * - final and GDS
     - ad9c9d8
     - session 2, 05:04 to 05:08
     - 97,811 cells and 8 macros, 452,613 fill cells; no orphan cell in
       the GDS; library check on every netlist: no removed cell, SLVT 2.1%
   * - views and their check
     - ad9c9d8
     - session 2, 05:27 to 05:41 at 4 threads, beside sign-off
     - ``make views check-views``: 42 items passed, every arc within
       0.01 ps of OpenSTA
   * - sign-off
     - 30ee7e2, then 8bca9c9
     - session 2, from 05:26
     - see Sign-off runs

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

ECO stage
---------

Before its repair the routed layout had no failing setup endpoint at SS
(+9.8 ps), hold +0.3 ps and 13 pins over the slew limit (worst 379.1 ps,
the two buffer nets of 11 loads that the global route stage left). The
repair added 109 slew buffers and 136 hold buffers and resized 7 cells, 252
cells and 469 nets in all. The stage then routed the changed nets globally
over the kept wires, wrote every net's guide (the route stage's guide for
the 99,096 unchanged nets), removed every signal wire and routed the whole
block from those guides in the new ``9_eco`` stage:

.. code-block:: text

   eco route: 0 violations
   tns max -19.28
   wns max -19.28
   worst slack min 9.43

The route of the whole block moved one path from +9.8 ps (the repair's own
estimate, +15.8 ps after its one resize) to -19.3 ps, with every slew and
capacitance check met and hold at +9.4 ps. The route stage had 53,430
violations after its first iteration and this route 53,885, so keeping
the guides gave the router about the same task. A scratch session that
loaded only the SS views (``load_stage``) with the stage's SPEF read the
worst path of the clock ``clk`` at +8.9 ps, where the stage's own
two-corner session and the Vt swap stage read -19.3 ps. The cause of that
difference was not looked into. The Vt swap stage read as sign-off read
on r23.

Vt swap stage
-------------

.. code-block:: text

   vt_swap: before: setup -19.3 ps (TNS -0.02 ns), hold 9.4 ps, SLVT 2069 of 97819 (2.1%)
   vt_swap: setup pass 1: 1 endpoints under the margin, 7 cells swapped
   vt_swap: after 7 data path cells: setup 14.3 ps (TNS 0.00 ns), hold 9.4 ps, SLVT 2076 of 97819 (2.1%)

On r23 this stage read what sign-off then read, and on r26 it does again:
sign-off's worst setup path at SS in the functional mode is +14.3 ps.

Sign-off runs
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran three times on the same final
layout, at 8 threads, in the build folder of the stages above.

The first run (ad9c9d8) was stopped after 16 minutes. Slack and
electrical had failed only on the two pending rows, since nothing failed
under them any longer:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 826 s
           fail pending/slew/*: nothing fails under the pending row iommu:electrical:slew/*: remove the row
   FAIL  slack        36 of 37 items passed, 830 s
           fail pending/setup/func/SS: nothing fails under the pending row iommu:slack:setup/func/SS: remove the row

Both rows were removed (30ee7e2) and the second run went to the end:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1546 s
   PASS  slack        36 of 36 items passed, 1550 s
   PASS  gatesim      24 of 24 items passed, 1943 s
   PASS  ir           2 of 2 items passed, 2328 s
   PASS  drc          3 of 3 items passed, 2330 s
   FAIL  rtl          4 of 6 items passed, 2634 s
           fail registers: 201 of 12155 registers' next states differ from the RTL: u_fl_cache.compare_key[10], ...
           fail macros: 12 of 1422 macro inputs differ from the RTL: u_fl_cache.u_ram_low.u_macro/addr_in[0], ...
   SIGNOFF FAIL iommu (not signed off): 27 passed; failed: rtl

The check's list of points named 66 bits of the first-level cache's
``compare_key``, 132 bits of its probe queue, three bits of
``compare_slot`` and the six address inputs of both first-level macros,
and two probe queue flops, ``entry_data[0][9]`` and ``entry_data[1][9]``,
that only the final netlist has. The second-level cache, which has the
same probe queue, had no such point. The synthesis log gives the cause:

.. code-block:: text

   iommu.u_fl_cache.u_probe_queue.entry_data: removing const-0 lane 0

The first-level instance ties ``probe_final`` to 0, and the queue stores
``{slot, did, pasid, address, final_address}``. Yosys drops the constant
lane 0 of the two-entry memory before it maps the memory to flops, so the
flops are numbered from the next bit. In ``1_synth.v`` the D input of
``entry_data[0][k]`` comes from ``first_probe[k]``, which is RTL bit k + 1
of the entry, and the queue's top flop is ``[75]`` where the RTL's is
``[76]``. A proof that pairs registers by name therefore pairs each flop
with its neighbour, and every register and macro input fed from the queue
differs. The netlist's function is that of the RTL: gatesim passed all 24
runs on the synthesized and final netlists, and the equivalence of the
final and synthesized netlists passed. This queue was added with the
``final_address`` bit at 6aff3e6, so no earlier layout had it.

The queue's flops are now listed under ``[[retimed]]`` in
signoff/iommu.toml with that reason (8bca9c9), so the proof no longer
pairs them by name; what it cannot prove there rests on the check's random
runs. Changing the synthesis
script to keep the RTL's numbering would change ``1_synth.v`` and every
stage after it, so it is left for the next layout.

The third run (8bca9c9, with the bench commits f0c36fe and a70ebde)
passed every check, in 2 h 04 min (the netlist-to-RTL check alone took
most of it, on one core):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1494 s
   PASS  gatesim      24 of 24 items passed, 2018 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 2664 s
   PASS  mutants      2 of 2 items passed, 3009 s
   PASS  routing      5 of 5 items passed, 4196 s
   PASS  rtl          7 of 7 items passed, 7418 s
           note: not a full proof: 27 of 38204 compare points rest on 20000 random cycles (...)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS iommu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 27 points on random cycles are the same kinds that rested on them on
r23 (completion-queue skid data, second-level cache ``new_way`` and the
slots' completion fields); none of the first-level probe queue's points is
among them.

.. list-table:: Sign-off figures of the third run
   :header-rows: 1

   * - Item
     - Result
   * - Setup, functional mode
     - +14.3 ps at SS, +197.2 ps at TT, +258.4 ps at FF
   * - Setup, scan mode
     - +261.9 ps at SS
   * - Hold, both modes
     - +23.1 ps at SS, +16.8 ps at TT, +9.4 ps at FF
   * - Slew and capacitance
     - no pin over; worst slew 280.6 ps at SS (limit 320 ps), worst
       capacitance 17.5 fF (limit 23.0 fF)
   * - Clock slew at registers, TT
     - 57.2 ps (limit 60 ps)
   * - Port register skew, SS
     - 34.6 ps (limit 58.8 ps)
   * - Static IR drop
     - VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV)
   * - DRC, LVS, routing
     - 0 violations on 80 of 400 windows (49,049 markers in 16 rules that
       stock blocks break too), LVS 7 of 7, 0 opens and 0 shorts
   * - Bench, coverage, mutants
     - 16 of 16; 99.3% of lines, 98.1% of branches; 30 of 30 and 16 of 20
       (survivors 91, 97, 101, 110)
   * - Power on the workload
     - 55.7 mW, 40.4 mW of it the SRAMs' fixed figures

``make check-final`` then passed: the library check on seven netlists (no
removed cell, SLVT 2.1% on the final netlist), the four-state check on
the synthesized and final netlists, the shift simulation through all
eight chains (407 s, 97 bits compared a chain, no mismatch) and the
floorplan check on the final database (25 of 25). The whole
``make signoff`` took 2 h 17 min.


What was not done
-----------------

- r26 was built in two sessions from the stage hashes, not in one
  ``make signoff`` from a clean checkout. The stages and their commits are
  listed above.
- The ECO route's move of one path from +9.8 ps to -19.3 ps was not traced
  to a net, and the scratch reading of +8.9 ps was not explained.
- The synthesis script still numbers the first-level probe queue's flops
  one bit lower than the RTL; the change waits for the next layout.
