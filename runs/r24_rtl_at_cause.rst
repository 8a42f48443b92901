r24: slot arbiters, choice stage and result register
====================================================

Release 1.0 (run r23) missed setup at SS in the functional mode after the
route, and five attempts after the route could not close it. Its whole
sign-off run on ff406a8 failed 521 endpoints after the second ECO run
(runs/r23_eco_calibration.rst): 268 on the slot requests along the chains
and 240 on the ``context_result_valid`` broadcast into the slots. Placed
with ideal clocks, r23 already read -194.2 ps against the 5% of the period
(-59 ps) that the RTL must meet there. We changed the RTL at those causes
and judged each change at placement.

Causes
------

From r23's placed timing (``build/r23/reports/placed_groups.txt``), the
worst path of each family:

.. code-block:: text

   u_walker.slot -> u_fl_cache     63   -171.4   slot 2 request, arbiter in
                                                 u_fl_cache (north-east), choice
                                                 to slot 11, chain to slot 0
   u_walker.slot -> u_sl_cache    135   -165.4   the same mirrored
   u_walker.slot -> u_axi_master  143   -135.2   AR request to the arbiter at
                                                 the east edge and back
   u_axi_master -> top:read_lane   55   -150.4   lane select from the ID table
                                                 at the head of the read buffer
   top:phase -> u_walker.slot      75    -98.5   delivery select of the result
                                                 bus, then the slots' entry logic
   u_pasid_cache -> u_pasid_cache 270   -194.2   fill compare through the 128-set
                                                 valid mux

A chain's worst path runs from the farthest slot's request to its arbiter,
from the arbiter to the head of the chain, and along the whole chain. With
the arbiter in a paging-cache pair at one end of the strip that is three
lengths of the slot column.

Changes
-------

- Every slot arbiter is a ``slot_arbiter`` module, which synthesis keeps, and
  the scan and placement stages hold the seven of them in the two slot bands
  beside mid-height (band heights follow their cells' area).
- The four paging-cache ports and the restart lookup port register the
  choice, so their chains start from a flop. The destination gives the
  arbiter ``ready`` and the arbiter returns ``take``.
- The lookup result bus starts from a register in ``u_entry_fill``.
- A beat takes its lane, flags and decoded slot from the ID tables as it
  enters the read buffer, and a granted read is written into the tables one
  cycle after its push.
- The context and PASID caches take their fill set's valid flags with the
  fill's tag read.

The plan's sections Arbiters and choice stage and Result and read paths
give the rules, and the design review table rows DR-26 to DR-37 the
review of them.

Probes
------

Each probe ran synthesis to the placed stage at 4 threads.

- p1 stopped in the scan stage: the arbiters were flattened
  (``keep_hierarchy`` named ``slot_arbiter`` where read_slang names the
  module per instance), and with the name fixed, 902 arbiter cells in one
  slot band took it to 104% (``GPL-0301``). A band of their own, 2.8 um
  tall, diverged (``GPL-0305``), since global placement counts 284 um2 of
  fixed area in every band whatever its size. The arbiters now share the
  two middle bands.
- p2: arbiters at mid-height with a direct choice, the read path and cache
  changes, and the result selects from flops of their own.
- p3: p2 with the registered choice on the four paging-cache ports.
- p4: p3 with ``ready`` and ``take``, the registered restart choice and the
  result register.
- p5: p4 with placement repair on 1.10 times the platform's signal wire RC.

.. list-table:: Placed setup at SS, functional mode, ideal clocks, platform wire RC
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Failing endpoints
     - Slot outputs (endpoints, worst)
     - Result bus into the slots
     - Others
   * - r23 (release 1.0)
     - -194.2 ps
     - -67.6 ns
     - 1,046
     - 543, -171.4 ps
     - 76, -98.5 ps
     - 427, -194.2 ps
   * - p2
     - -110.3 ps
     - -14.1 ns
     - 433
     - 244, -110.3 ps
     - 4, -77.7 ps
     - 185, -57.2 ps
   * - p3
     - -82.2 ps
     - -3.03 ns
     - 126
     - 42, -80.9 ps
     - 4, -27.9 ps
     - 80, -82.2 ps
   * - p4
     - -53.4 ps
     - -0.79 ns
     - 48
     - 1, -9.2 ps
     - 0
     - 47, -53.4 ps
   * - p6 (two-entry probe queues, commit 0d35450)
     - -34.5 ps
     - -0.28 ns
     - 19
     - 10, -34.5 ps
     - 0
     - 9, -24.2 ps

Slot outputs are the groups that start in a walk slot, and the result bus
the groups from ``context_result_valid``, ``phase`` or ``u_entry_fill`` into
the slots, from the placed stage's group report. p4 meets the gate of -59 ps.
Its worst paths are one from a flop that synthesis left unnamed
(``_56232_``, five levels of fan-out buffers) into the held beat's fill flag
(-53.4 ps), 42 from the invalidation engine's hold through a
paging cache's ``ready`` and the grant into the slots (-39.4 ps), and one
from ``axi_rid`` into the arrival lookup (-27.7 ps). The cut report on p4
reads 47.7% at the worst cut (49.9% on r23), and the floorplan check passes
25 of 25 (52.73% at the start).

Placement repair on the scaled wire RC
---------------------------------------

The correlation of runs/r23_correlation.rst puts placement estimates
closest to extraction at 1.10 times the platform's signal RC on the worst
slack, but with no single scale for every length. We ran the placed stage
of p4 with repair on that scale (p5) and read both databases at both
scales:

.. list-table::
   :header-rows: 1

   * - Database
     - Read at 1.0
     - Read at 1.10
   * - p4, repaired at 1.0
     - -53.4 ps, TNS -0.79 ns
     - -120.6 ps, TNS -16.56 ns
   * - p5, repaired at 1.10
     - -118.8 ps, TNS -6.51 ns
     - -187.3 ps, TNS -16.91 ns

The repair on the larger scale added 5,587 buffers in its first pass where
p4's added 4,884, the spreading that follows placed the cells differently,
and p5 is worse at both readings. Its worst path runs from the first-level
cache's probe queue through ``ready`` and the arbiter's grant, over 155 ps
of wire, into slot 9. Placement repair therefore stays on the platform's RC,
and the calibrated scale is used where it correlates, at the global route
(1.15 on the layer RC).

Verification of the changed RTL
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Bench, 16 items
     - pass; interval 5.24 cycles at 12 slots (62.9 against 64), large pages
       5.30 (63.6)
   * - Bench with the choice direct
     - pass; 5.10 and 5.15, as before the change
   * - Mutants, all and control
     - 30 of 30 (100%) and 16 of 20 (80%); survivors 91, 97, 101 and 110
   * - Coverage, lines and branches
     - 99.3% and 98.1%
   * - Protocol models
     - pass; the pipeline model with the fill port's choice register ran
       3,560,307 states in 202 s, and every fault variant fails as expected
   * - Four-state check and unit checks
     - pass

Two-entry probe queue
---------------------

The first global route of p4 (runs/r24_global_route.rst) failed by 65.5 ps
on the grant from a paging cache's ``ready``, which was logic of the probe
read (compare, retry and hold) at one corner, into slots at the other end.
Each paging cache's probe queue now holds two probes in the project's
two-entry ``input_buffer``, whose ready is its own flop. On the RTL with
this change:

- bench 16 of 16, intervals 5.24 and 5.30 as before the change;
- mutants 30 of 30 and 16 of 20, survivors 91, 101, 110 and 111 (the
  README argues each equivalent); coverage 99.3% of lines and 98.1% of
  branches (1,336 of 1,345 and 604 of 616).

Its placement (probe p6, the RTL and flow of commit 0d35450) reads
-34.5 ps (TNS 0.28 ns, 19 endpoints), with 48.0% at the worst cut and the
floorplan check at 25 of 25.

What was not checked
--------------------

- A default-folder run of ``make check-xprop`` resynthesized the changed RTL
  into ``build/iommu``, which links to ``build/r23``, so r23's
  ``1_synth.v`` is now the new netlist. Its later databases are untouched.
- No equivalence or sign-off check has run on the changed RTL beyond the
  bench, coverage and mutants.
