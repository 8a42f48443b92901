Spread placement and repair at global route
===========================================

Run r20 took the head synthesis and floorplan (SRAM origins on the M4
track grid, ``read_kind`` kept in binary) through two changes that the
centre band probes called for (runs/r20_centre_band_probes.rst):

- the placed stage places again from its own positions after the first
  design repair, at an initial density penalty of 0.1, before legalization;
- the global route stage routes, repairs slew and capacitance on that
  route's parasitics, legalizes and routes again.

Floorplan to tree ran at 4 threads, global route at 8 and detailed route at
12. The stages before the placed stage were those of the head flow, taken
over unchanged from its trial run.

.. image:: r20_congestion.png

The map shows the overflowing routing cells of the second global route:
a few spots in the middle band, where r19 had a solid band (r16_congestion.png).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r20
   * - Placed WNS, TNS at SS
     - 0, 0
     - -46.5 ps, -0.84 ns
   * - Global route overflow of the placed database (probe)
     - 9,452
     - 220
   * - After the tree: WNS, TNS at SS
     - -160.8 ps, -32.5 ns
     - -149.5 ps, -8.69 ns
   * - After the tree: hold, hold buffers
     - +4.9 ps, 2,918
     - +7.2 ps, 2,459
   * - Setup skew on ``clk`` after the tree
     - 371 ps
     - 327 ps
   * - Global route overflow (tracks)
     - 16,647
     - 679 first route, 696 after repair
   * - Slew pins over 320 ps at SS after global route
     - not repaired (9,765 at sign-off)
     - 441 after repair, 2 over capacitance
   * - WNS, TNS, hold at global route
     - not measured
     - -150.9 ps, -55.9 ns, -88.9 ps
   * - Cells (taps excluded), SLVT
     - 96,535, 2.6%
     - 97,237, 4.1%

The global route repair found 347 slew and 2 capacitance violations on the
first route and inserted 642 buffers in 349 nets, in 20 minutes. The second
route moved some wires again, so 441 pins are over the limit on its
parasitics. The worst setup path after the tree is the same kind as in r19,
an enable from a register at 620 ps of clock latency into a slot's clock
gate at 265 ps (376 ps of setup skew), which the tree leaves to the clock
gates' subtrees.

Detailed route
--------------

The detailed route started on the second global route at 12 threads, with
up to ten iterations. We stopped it in its third iteration, after about
2 hours 10 minutes, to free the machine for the checks of this pass, so no
routed database was written::

    [INFO DRT-0199]   Number of violations = 158805.
    [INFO DRT-0267] cpu time = 07:59:11, elapsed time = 00:43:00, memory = 31565.80 (MB), peak = 33998.28 (MB)
    [INFO DRT-0199]   Number of violations = 121569.
    [INFO DRT-0267] cpu time = 11:11:09, elapsed time = 01:00:13, memory = 32648.16 (MB), peak = 38108.49 (MB)

.. list-table::
   :header-rows: 1

   * - Iteration
     - r19 violations
     - r20 violations
     - r20 time
   * - 0
     - 302,519
     - 158,805
     - 43 min
   * - 1
     - 294,043
     - 121,569
     - 60 min

Half the violations are gone, but the rest are not a few spots. After the
second iteration 52,510 were end-of-line keep-outs on M2 to M5 and 23,152
shorts on M2 and M3, in the middle band where the global route still
overflowed. The global route keeps only 0.05 of M3 in reserve, so it
counts tracks there that the cell pins need, and its overflow of 696
tracks overstates the room the detailed router finds. The next pass should
give the middle band more room (a lower density there, or a larger
reserve on M2 and M3 so that the global route sees the congestion) before
the detailed route is judged again.

Still open
----------

- Setup at global route (-150.9 ps) and hold (-88.9 ps on the routed
  parasitics), to be repaired after detailed routing on the routed
  database.
- The clock gate skew and the port register skew that sign-off found on
  r19 are unchanged in kind.
- The floorplan check on the global route database missed one target of
  its 24: 82% of the walk slot cells lie between the paging-cache pairs,
  against at least 85% (92% on the head placement before spreading). The
  spreading moved slot cells out of the middle. The early sign-off run and
  the other own checks were not run on r20. The library check passed on
  every netlist (0 removed cells, SLVT at most 4.1%).
