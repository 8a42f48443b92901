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

What was not checked
--------------------

- The scan mode was not timed at global route. The stage reports the
  functional mode only.
- The scale raises the clock nets' estimate as well, whose extracted
  capacitance matched the platform's figure on r23. Its effect on the
  launch and capture clocks of the worst path was not separated.
- No detailed route, extraction or sign-off has run on this layout.
