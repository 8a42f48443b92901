r28: layout of the start filter with the read ID box
====================================================

Run r28 lays out the same RTL as r27 (commits b81b9aa and 8f253a5) with
one flow change, in r27's build folder from the scan stage on. Synthesis,
floorplan and power grid were kept, since their stage hashes did not
change.

Cause
-----

On r27 the worst paths after the tree ran from ``axi_rid`` into the read
buffer's lane, fill and PASID bits (``entry_data[*][263..266]``). The
lookup of those bits by ID reads the AXI master's ID tables
(``lane_of_id``, ``fill_of_id``, ``pasid_of_id``), written from the
record registers, and global placement had put the tables and the record
registers at the south-west end of the strip, next to the slot arbiters
that feed the record registers. The scan stage's placement already had
them there::

   r26 scan stage   lane_of_id  x 89.5..95.4  y 279.0..287.9
   r27 scan stage   lane_of_id  x 14.2..20.7  y  66.6..75.2
   r27 scan stage   read buffer x 88.7..95.4  y 116.1..256.8

So the input went 200 um south and 70 um west and came back to the read
buffer at the east edge. With the hold buffer of r27 taken out on the
tree database, the same paths still failed setup by 50.9 ps, and the
decoded slot bits of the same buffer, which stay near the port, failed
hold at FF by 39.7 ps. Hold repair could only put its buffer ahead of
the fanout, on the long branch as well:

.. code-block:: text

   axi_rid[3] (in)                  1061.7
   input1433/Y (BUFx6f)             1080.0
   hold9274/Y (HB4xp67)             1251.0   171.0 ps
   wire6916/Y, wire6915/Y (BUFx16f) 1488.4   to (28.5, 47.2) um
   _51205_ .. _51207_ (table mux)   1551.5
   wire3553 .. wire3550             1706.6   back to (87, 249) um
   entry_data[0][263]/D             1745.0   slack -235.9 ps

Fix
---

Global placement, in the scan stage and in the placement stage, holds the
57 table and record flops in a region of 8 by 48 um on the east strip at
mid-height, beside the read buffer and the read arbiter (commit f31850c,
flow/slot_bands.tcl). The first try, a box of 8 by 10 um, stopped global
placement::

   [INFO GPL-0017] Fixed instances area:          284.106 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Global placement counts 284 um2 of fixed cells into every region's area,
so the box was made 8 by 48 um (commit 7b41857).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r27
     - r28
   * - Placed, SS, ideal clocks
     - -122.7 ps, 599 endpoints
     - 0 failing endpoints, 93,802 cells, SLVT 2.4%
   * - Tree, after setup and hold repair
     - -220.7 ps, hold +9.8 ps
     - -0.7 ps, hold +9.2 ps, 96,236 cells, port leaves 366.9 ps mean
   * - Global route, routes 2, 3 and 4
     - -162.9, -173.0, -197.6 ps
     - -28.2, -28.0, -26.6 ps (TNS 0.07 ns), hold +5.7 ps
   * - Global route cells, SLVT, overflow
     - 98,151, 3.2%, 4 routing cells
     - 98,384, 3.9%, 23 routing cells

The placed tables sit at x 88.7 to 91.3 um, y 202.8 to 215.5 um. After
the tree ``axi_rid[3]`` meets hold without a hold buffer (+9.2 ps at FF
into the read buffer's ID bits). The worst path at global route runs from
an unnamed flop through a tree of synthesized BUFx2 into the entry fill's
held flag (-26.6 ps), the group that r27 also had at placement. The 23
overflowing routing cells lie at the north-west corner of the
second-level cache's upper macro (x 62.7 to 65.0, y 94.0 to 101.5 um,
slot 10 and 11 nets) and at the west edge beside the PASID entry macro
(``rc_prq`` pins and macro read data, y 107.7 to 109.4 um). Two pins read
551 ps of slew, over the 320 ps limit, which the ECO stage repairs.

The detailed route was started from this database at 12 threads with 23
routing cells of overflow and -26.6 ps, since r26 went from +5.7 ps and 2 cells at global route to
+9.8 ps and no violation after its detailed route.

Detailed route
--------------

``make route`` at 12 threads reached no violation after iteration 7, in
2 h 13 min at a peak of 35.9 GB, with 1,188,919 um of wire::

   violations by iteration   56,390  13,659  12,350  710  54  24  24  0
   route: 0 violations

Skew, ECO and Vt swap
---------------------

The skew, ECO, ECO route, Vt swap, final and GDS stages ran with
``make gds`` at db102cb in the same build folder. All readings are the
stages' own, at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Route, own extraction
     - -2.6 ps (TNS 0.004 ns)
   * - Skew
     - one buffer on ``clknet_clkleaf_93`` (10 registers, 12.6 ps asked,
       162.5 ps of slack on the paths they launch)
   * - ECO repair
     - setup met before repair, hold +4.5 ps; 96 slew pins (worst
       ``wire5784/A`` 483.5 ps against 320 ps) took 147 buffers on 89 nets
       and 14 resized cells; the 3 setup endpoints that failed after that
       took 2 buffers and 5 resized cells; 79 hold buffers took hold to
       +12.0 ps; 247 cells added, resized or moved, 434 changed nets
   * - ECO route of the whole block from guides
     - 57,449, 13,464, 12,340, 650, 61, 17, 12, 12, 0 violations over
       iterations 0 to 8, 1 h 55 min at 12 threads, peak 36.3 GB,
       1,188,984 um of wire; own extraction: no failing setup endpoint,
       hold +10.3 ps
   * - Vt swap
     - setup +17.7 ps, hold +10.3 ps before the stage; no cell swapped;
       SLVT 3,902 of 98,613 cells (4.0%)
   * - Final
     - 441,111 filler cells; library check on the final netlist passes

The ECO route took ten minutes less than r26's (2 h 05 min) and ended
with setup met, where r26's read -19.3 ps and needed seven swaps.

Clock tree and views
--------------------

``make check-clock`` (tree database) and ``make check-clock-final``
(final database with the hand-off SPEF) at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - After the tree
     - Final layout
   * - ``clk`` insertion delay
     - 335.9 to 390.8 ps, mean 366.9 ps
     - 327.2 to 391.8 ps, mean 359.8 ps
   * - Worst register skew, timed paths
     - 41.3 ps (106.5 ps with OCV and CRPR)
     - 43.9 ps (107.0 ps with OCV and CRPR)
   * - Port registers from the mean arrival
     - within 30.9 ps
     - within 32.6 ps
   * - Tree pin slew
     - 85.6 ps worst, none over 90 ps
     - 94.8 ps worst (``u_axi_master.b_id[3]`` clock pin), 7 of 14,144
       pins over 90 ps

``make views check-views check-clock-final`` took 14 min 28 s at 4
threads beside the sign-off run: 42 of 42 view checks passed, and the
hand-off netlist has 98,613 cells and no removed cell. The routed picture
of this layout is runs/r28_routed.png (``make images``).

Cut report
----------

``make check-cuts`` fails on this placed database. The cut at 160 um is
crossed by 3,105 nets against 5,637 free vertical tracks (55.1%, limit
50%), where r26 had 2,745 (48.7%)::

   cut_um       nets     M3     M5     M7   tracks   share
   140          2974   2250   1946   1441     5637   52.8%
   160          3105   2250   1946   1441     5637   55.1%
   180          2819   2250   1946   1441     5637   50.0%
   report_cuts: FAIL (a cut is crossed by more nets than half of its free vertical tracks)

A scratch count of the nets across the 160 um cut, traced back through
repair buffers to their sources, shows no single bus behind the 360 added
nets: unnamed synthesized nets (+112), repair buffer nets (+51),
``read_lane`` (+31), ``first_result`` (+31), ``invalidation`` (+18) and
``rc_req_sid`` and ``rc_req_pasid`` (+26) grew most. The detailed route
and the ECO route both ended with no violation. The miss is listed in
signoff/pending, with the 23 routing cells of overflow at global route.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran once on the final layout, at
257ca1d and 8 threads, in the same build folder, beside the views and a
CI rehearsal. It took 2 h 11 min including ``make check-final``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1949 s
   PASS  gatesim      24 of 24 items passed, 2000 s
   PASS  drc          3 of 3 items passed, 2255 s
   PASS  mutants      2 of 2 items passed, 2722 s
   PASS  routing      5 of 5 items passed, 3734 s
   PASS  rtl          7 of 7 items passed, 7184 s
           note: not a full proof: 27 of 39155 compare points rest on 20000 random cycles (...)
   OPEN  goals        5 of 6 items passed, 0 s
           fail large_page_cycles_per_translation: 72.84 (at most 64) [open: ...]
   SIGNOFF OPEN iommu (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The netlist-to-RTL check passed with no register listing, so the
first-level probe queue, whose constant lane the start filter removed, now
pairs by name.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Item
     - Result
   * - Setup, functional mode
     - +17.7 ps at SS, +183.0 ps at TT, +253.9 ps at FF
   * - Hold, both modes
     - +26.0 ps at SS, +18.5 ps at TT, +10.9 ps at FF
   * - Slew and capacitance
     - no pin over; worst slew 289.3 ps at SS (limit 320 ps), worst
       capacitance 15.5 fF (limit 23.0 fF)
   * - Clock slew at registers, TT
     - 59.9 ps at ``u_axi_master.b_id[3]`` (limit 60 ps)
   * - Port register skew
     - 32.6 ps at SS, 24.6 ps at TT, 22.3 ps at FF (limit 58.8 ps)
   * - Static IR drop
     - VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV)
   * - DRC, LVS, routing
     - 3 of 3, 7 of 7, 0 violations, 0 opens, 0 shorts
   * - Mutants
     - 30 of 30 and 16 of 20; the draw set control mutant 97 aside by
       rule, and the survivors are 91, 101, 110 and 111
   * - Power on the workload
     - 56.4 mW

``make check-final`` passed: the library check on seven netlists, the
four-state check on the synthesized and final netlists, the shift
simulation through all eight chains (360 s, 97 bits compared a chain, no
mismatch) and the floorplan check on the final database (25 of 25).

What was not done
-----------------

No single clean rebuild of r28 was made; its stages ran from their hashes
over three sessions. The cut report and the global route overflow miss
the plan's acceptance figures (signoff/pending), and no further run was
made to mend them. The clock slew at TT is 0.1 ps inside sign-off's limit.
