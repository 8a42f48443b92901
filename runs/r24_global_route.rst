r24: global route on the calibrated layer RC
============================================

The global route stage of r23 repaired on estimates at the platform's layer
RC, which read the routed block's worst slack 70 ps optimistic
(runs/r23_correlation.rst). The stage now estimates at 1.15 times the layer
RC of M1 to M7 and repairs with margins taken from the same table: 30 ps of
setup (the route moved single endpoints by a deviation of 21.1 ps against
this estimate, 27.6 ps at the 5th percentile of the failing ones), slew 15%
and capacitance 10% below their limits, and 12 ps of hold. The detailed
route is to start only when these hold at global route with no overflow.

We ran the stage at 8 threads on the tree database of the changed RTL
(probe p4 of runs/r24_rtl_at_cause.rst, tree of runs/r24_clock_tree.rst),
from the commit of the tree stage with the changes to ``flow/groute.tcl``
that the commit of this record holds.

Figures
-------

.. code-block:: text

   [INFO RSZ-0034] Found 854 slew violations.
   [INFO RSZ-0038] Inserted 1309 buffers in 696 nets.
   final |  0 |  782 |  31 |  0 |  57 |  +0.0% |  12.406 | ... | u_entry_fill.held_fill$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   hold round 2: TNS 0.0 ps to 0.0 ps, worst 12.0 ps
   groute: 0 overflowing routing cells
   wns max -65.47

.. list-table:: Global route stage at SS, functional mode, layer RC x1.15
   :header-rows: 1

   * - Figure
     - Aim before the detailed route
     - r24 (p4)
     - r23 (platform RC)
   * - Overflow at the platform's reserve
     - 0
     - 0
     - 7 tracks
   * - Setup after repair, on the first route
     - +30 ps
     - +12.4 ps
     - -47.2 ps
   * - Setup on the second route
     - +30 ps
     - -65.5 ps, TNS -1.98 ns
     - -47.2 ps (same route)
   * - Hold, SS and FF
     - +12 ps
     - +4.1 ps on the second route (+12.0 ps after repair)
     - +6.5 ps
   * - Pins over the slew limit
     - none within 15%
     - 8 over 320 ps (worst 323.3 ps)
     - 124 over
   * - Cells, SLVT share
     -
     - 96,293, 2.8%
     - 93,554, 5.0%

The setup repair stopped at +12.4 ps, short of its 30 ps margin, and the
second route, which routes the repair's buffers after legalization, took
another 78 ps from the worst path. The aims are not met, so the detailed
route was not started.

Worst path
----------

The failing endpoints are the state and request flops of the walk slots at
the far end of the strip from a paging-cache pair. The worst starts at the
second-level cache's probe key, at the south-east corner, and ends in
slot 0 at the north end:

.. code-block:: text

   443.2  clock at u_sl_cache.compare_key[72]
    +47.5 clock to output
   +238.6 probe queue state into the port's ready
   +143.6 wire into u_second_probe_arbiter at mid-height (OAI21x1)
   +438.2 take and grant, then buffers and an AND2x4 over the wire to slot 0
   +267.4 slot 0's next-state logic into busy
  1578.5  arrival, against 1513.0 required (capture clock 375.8 ps)

The registered choice took the chain off this path, but the grant still
depends in the same cycle on the destination's ``ready``, which is logic of
the paging cache's queue state at one corner, and reaches a slot at the
other end. The next change has to take ``ready`` from a flop (the queue's
state one cycle ahead) or give the slots the grant a cycle later, with the
drain of a probe taken in a stale slot's last cycle kept.

The slew pins are in loads of one slot and of the second-level pair's fill
path, and appeared with the second route. A design repair on the second
route's estimates, before the detailed route, is the plain fix.

With two-entry probe queues (commit 0d35450, probe p6) the same stage
reached -14.6 ps on the first route and read -37.1 ps (TNS 0.16 ns) on the
second, with hold +7.7 ps and overflow in 2 routing cells, against -65.5 ps
and 1.98 ns on p4. The aims are still not met, and the detailed route was
not started.

Repair on the routes
--------------------

The worst endpoints of p6 after its second route were of four kinds, 107
endpoints under the 30 ps margin in all:

.. code-block:: text

   page_ready -> rc_prq_ready                1 endpoint   -37.1 ps
   axi_wready -> axi_wdata                  35 endpoints  -22.6 ps
   slot write_request -> axi_wdata          12 endpoints  -12.8 ps
   invalidation register -> slot            43 endpoints   -9.1 ps

Two of them ran through a hold buffer of the tree stage (``HB4xp67``, 124.4
and 135.1 ps) ahead of a branch that kept 48.1 and 70.6 ps of hold slack
at FF with it. The port ready of the page request writer ran from its flop
at the north end down to the writer's held registers at the south-west and
back up to its pin, 272 ps of wire. The write chain ran from a slot's
request to the write arbiter at mid-height, back to slot 0 and along six
slots into the W register, about 1,010 ps of path.

Two probes on the p6 tree then changed the stage (8 threads each):

- p7g routed only the nets that legalization moved (``global_route
  -start_incremental`` around ``detailed_placement``). The incremental
  route read -651.6 ps after the first repair, where the repair had
  reached -14.6 ps, and the next incremental route stopped with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position``. Incremental routing was dropped.
- p7g2 repaired again on the second route and routed the block a third
  time, and removed hold buffers on setup paths within the margin before
  each hold repair. The second route itself was given
  ``-critical_nets_percentage 10`` and read exactly as p6 did, so that
  option changed nothing and was dropped too.

.. code-block:: text

   groute p7g2, second route:   tns max -157.00   wns max -37.14
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 82 buffers in 45 nets.
   final | 0 | 102 | 6 | 0 | 15 | +0.0% | 30.259 | ... | 0 | u_fl_cache.new_way\[55\]$_SDFF_PN0_/D
   hold buffers: 0 on setup paths within 30 ps removed
   hold round 1: TNS -34.6 ps to 0.0 ps, worst 12.0 ps
   groute: 2 overflowing routing cells
   tns max -9.98   wns max -6.50   worst slack min 10.26

.. list-table:: Global route stage on the p6 tree, SS, functional mode
   :header-rows: 1

   * - Figure
     - p6
     - p7g2
   * - Setup after the last repair
     - -14.6 ps
     - +30.3 ps
   * - Setup on the last route
     - -37.1 ps, TNS 0.16 ns
     - -6.5 ps, TNS 0.01 ns
   * - Hold on the last route, SS and FF
     - +7.7 ps
     - +10.3 ps
   * - Pins over the slew limit on the last route
     - 13 (worst 407.0 ps)
     - 11 (worst 381.9 ps)
   * - Overflowing routing cells
     - 2
     - 2

Every route after a repair took about 36 ps from the endpoints that the
repair had mended (-14.6 to -37.1 ps, then +30.3 to -6.5 ps), and the
slew of the nets that it rerouted rose by up to 40%. The repair reroutes
the nets that it changes on its own as it goes, and those routes are
shorter than a whole route gives them. The stage now alternates repair and
route three times, so that fewer nets change each time. Neither probe
removed a hold buffer at the first repair; at the second, the setup repair
had already mended those paths. The page ready's path is not among the ten
worst of the last route (all under +12.3 ps), so the repair on the second
route mended its buffer tree as well.

The write chain is an RTL path and took a register stage (commit b1a2f43,
plan section Arbiters and choice stage). The remaining p7g2 misses are
the write chain (-6.5 ps) and the invalidation engine's state into slot 4's
request flops (-3.5 ps). The aims of +30 ps and no slew pin within 15% of
the limit are not met on this probe.

What was not checked
--------------------

- The scan mode was not timed at global route. The stage reports the
  functional mode only.
- The scale raises the clock nets' estimate as well, whose extracted
  capacitance matched the platform's figure on r23. Its effect on the
  launch and capture clocks of the worst path was not separated.
- No detailed route, extraction or sign-off has run on this layout.
