r28: layout of the start filter with the read ID box
====================================================

Run r28 lays out the same RTL as r27 (commits b81b9aa and 8f253a5) with
one flow change, in r27's build folder from the scan stage on. Synthesis,
floorplan and power grid were kept, since their stage hashes did not
change. It is to end in ``make signoff SIGNOFF_FLAGS=--record``.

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

Timing on the routed wires has not been read yet. It comes from the skew
stage's extraction, which has not run.
