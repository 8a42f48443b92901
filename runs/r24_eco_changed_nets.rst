r24: ECO stage routing only the changed nets
============================================

The ECO stage of release 1.0 repaired the routed block and then routed the
whole block again, which moved single nets by tens of picoseconds
(runs/r23_fix_reroute.rst). The stage now removes the wires of the nets
that the repair changes and routes only those, inside the kept wires of
every other net. We developed it on r23's databases, since no routed layout
of the current RTL existed yet. It has not yet completed a run.

Patch shapes
------------

The first trial loaded r23's ``9_skew.odb`` and stopped at 1,919,788
violations 30% into the first iteration of the detailed route, at 42 GB.
The wires of that database had lost the detailed router's patch shapes:
none of 9,516 sampled wires kept one, where 6,319 of 9,530 did in
``9_route.odb``. The skew stage extracted parasitics in the session that
wrote its database, and extraction drops them, as the Makefile already
notes for the ECO database. The 2,164,012 violations of the r23 probe on a
changed-nets route most likely had the same cause.

Fix, in the commit of this record:

- The skew stage's recipe extracts ``9_route.odb`` in a session of its own
  (``flow/extract.tcl``, ``|`` divider) and ``flow/skew.tcl`` reads that
  SPEF.
- The ECO stage reads the same SPEF instead of extracting, and stops at
  once when a 10% sample of its wires carries no patch shape::

      eco: 0 of 9516 sampled wires carry patch shapes      (r23 9_skew.odb)
      eco: 6188 of 9516 sampled wires carry patch shapes   (skew stage rerun)

Method
------

- Changed nets: every net on a cell that the repair added, resized or
  moved, every net whose terminals changed (buffering, pin swaps), every
  new net and every signal net without a wire at load (the skew buffers').
  Only their wires are removed.
- Pin access: after ``pin_access`` every kept wire is decoded, and where a
  wire end or via lands on a pin of its own net, an access point of that
  pin must lie in the same routing cell, since a worker box is made of
  whole routing cells. Nets that fail lose their wires too. This is the
  DRT-1231 case of runs/r23_fix_reroute.rst. The check reads every access
  point of an instance class from the block's list, on the assumption that
  the list is stored class by class, which was not verified, and it marks
  more nets than would fail.
- Guides: one global route of the block. It routes exactly the nets
  without wires (389 of 389 in a trial) over the capacity that the kept
  wires leave, and the kept wires stayed as they were (5,737,441 before and
  after). The incremental global route left 143 of 378 touched nets with
  neither wire nor guide in the same trial, so it is not used.
- Before hold repair, hold buffers on setup paths within the 10 ps margin
  are removed, as in the global route stage, since r25 reached the route
  with its worst path through one (runs/r25_rebuild.rst). This was added
  after the trial below and has not run.
- Detailed route at 8 threads, seeded, with a violation report at every
  iteration and no end iteration. The stage fails if violations remain.

Trial on r23
------------

The skew stage was run again on r23's ``9_route.odb`` with the separate
extraction (207 buffers on 263 capture leaves, as before), and the ECO
stage ran on its database at 8 threads:

.. code-block:: text

   eco: before repair: setup -100.67 ps, TNS -13.26 ns, hold -22.98 ps
   [INFO RSZ-0034] Found 562 slew violations.
   eco: 2644 cells added, resized or moved
   eco: 5577 changed nets, 91601 routed nets kept
   eco: 361230 pin contacts of kept wires, 288224 on an access point, 2709 pins without access points left as they are
   eco: 3953 kept nets routed again for pin access
   eco: 5 overflowing routing cells

.. list-table:: Detailed route of 9,530 nets, iteration 0
   :header-rows: 1

   * - Progress
     - Violations
     - Elapsed
   * - 30%
     - 14,093
     - 10 min
   * - 60%
     - 24,006
     - 20 min
   * - 100%
     - 47,596
     - 38 min 33 s

No DRT-1231 was raised in iteration 0, which covers every worker box. The
violations were shorts (15.6k), end-of-line keep-outs (12.0k), rechecks
(6.5k), cut spacing (4.3k), metal spacing (2.8k) and end-of-line spacing
(2.4k). The router reported a peak of 34.5 GB. The run was stopped after
iteration 0 to keep memory free for the rebuild's own route, so it wrote
no database.

What was not checked
--------------------

- Whether the route converges, and in how many iterations. Where the
  violations of iteration 0 lie, on kept or rerouted wires, was not read
  (iteration 0 writes no report).
- DRT-1231 in iterations after the first.
- Timing after the route. Reading ``9_route.spef`` warns on about 1,000
  leaf nets that the skew stage renamed; those are estimated from
  placement.
- The pin access check marks 3,953 kept nets on top of the 5,577 changed
  ones, so the route is larger than the repair needs.
