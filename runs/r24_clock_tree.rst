r24: LVT clock tree with a short trunk
======================================

The RVT tree of r23 had a mean insertion delay of 502 ps at SS after the
tree stage (511 ps on the final database) against the aim of about
350 ps. Every path across the strip pays 5% OCV on the part of both clock
paths below their common point, so a long tree costs setup everywhere. We
rebuilt the tree stage (``flow/cts.tcl``) in four trials on r23's placed
database (``build/r23/6_placed.odb``, 4 threads, one trial at a time), read
each with ``scripts/report_clock_tree.tcl`` at SS, and then ran the stage on
the placement of the changed RTL (probe p4 of runs/r24_rtl_at_cause.rst).

Causes found
------------

- Port registers were found with ``scan_en`` free, so every scan flop
  counted as an input register through its scan enable: 10,883 input
  registers where the functional mode has 803. Leaf groups were split by a
  kind that meant nothing, and the port step moved 239 of 292 ungated
  groups. ``scan_en`` is now held low for that search.
- The ``clk`` pin lies over the north-east macros, so legalization moved the
  first trunk buffer 39 um west, and the trunk took 228.5 ps to the root.
- The tree builder moves the driver of its net next to its root buffer. The
  last trunk buffer then drove only the root (2.6 fF, about 45 ps), and the
  clock net repair added an SLVT buffer on the stretched span before it.
- Left to its characterization, the builder put six buffers between its root
  and a leaf driver.
- Hold repair put an ``HB4xp67`` on ``u_pasid_cache.pending_sid``, whose
  other load was on a failing setup path. That load carried the whole delay
  and made the three worst setup paths after the tree.

Fixes
-----

- LVT cells throughout: BUFx16f trunk and root, BUFx8, BUFx12f and BUFx16f
  in the tree, ICGx5 gate copies, BUFx5 ungated leaves (whose delay follows
  the ICGx5's within about 2 ps from 10 to 30 fF) and BUFx8 SRAM leaves.
- A first trunk buffer beside the macro, then one every 100 um at most to the
  centre of the leaf drivers; trunk buffers put back on their spans after
  the builder, and no clock net repair.
- One tree buffer every 60 um (four levels).
- Port leaves step along a list of cells ordered by delay, in up to eight
  rounds, until inputs are late and outputs early, with HB delay cells at
  the slow end for groups of one or two registers and a step undone if it
  takes the group's clock pins over 85 ps of slew.
- After hold repair, a setup-failing load of a hold buffer is moved back
  ahead of the buffer where it still meets hold (``release_setup_loads``).

Trials on the r23 placement
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Mean insertion
     - Setup WNS after the tree
   * - r23
     - RVT tree as before
     - 502.4 ps
     - -201.0 ps
   * - t1
     - LVT, port registers in the functional mode, port steps
     - 387.2 ps
     - -201.3 ps
   * - t2
     - with one buffer every 60 um, the trunk put back, no clock net repair
     - 351.3 ps
     - -107.5 ps
   * - t3
     - with HB cells in the port steps and the hold buffer release
     - no result (the script was edited while the run read it)
     -
   * - t4
     - with eight rounds of port steps and a shorter gate list
     - 351.4 ps
     - -35.3 ps

.. list-table:: Tree stage at SS, ``make check-clock``
   :header-rows: 1

   * - Figure
     - r23 tree
     - t4 on r23's placement
     - r24 (placement of the changed RTL)
   * - Insertion delay, min, mean, max
     - 459.4, 502.4, 530.0 ps
     - 319.1, 351.4, 373.7 ps
     - 336.4, 366.2, 394.6 ps
   * - Worst register skew
     - 52.9 ps
     - 40.8 ps
     - 39.1 ps
   * - Worst skew with OCV and CRPR, pairs over 60 ps
     - 122.8 ps, 9,318
     - 100.2 ps, 7,482
     - 102.0 ps, 6,967
   * - Port registers, worst offset from the mean
     - -43.0 ps
     - -32.3 ps
     - -27.4 ps (0 of 1,297 over 58.8 ps)
   * - Worst tree pin slew
     - 84.6 ps
     - 85.6 ps
     - 85.6 ps (0 of 13,655 over 90 ps)
   * - Setup WNS, TNS after the tree
     - -201.0 ps, -46.5 ns
     - -35.3 ps, -0.15 ns
     - -48.9 ps, -0.58 ns
   * - Hold after the tree
     - +8.0 ps
     - +5.9 ps
     - +9.2 ps
   * - Cells, SLVT share
     - 93,278, 4.9%
     - 93,114, 4.8%
     - 94,559, 2.4%

The r24 tree's report lines:

.. code-block:: text

   report_clock_tree insertion    clk  11432 registers, min 336.4 mean 366.2 max 394.6 ps, spread 58.2 ps
   report_clock_tree skew         with OCV and CRPR worst 102.0 ps, 6967 over 60 ps
   report_clock_tree ports        clk  worst -27.4 ps at page_ready$_SDFF_PP0_/CLK, 0 of 1297 over 58.8 ps
   report_clock_tree slew         worst 85.6 ps at clktrunk_0/A, 0 of 13655 pins over 90 ps

On the placement of commit 0d35450 (two-entry probe queues, probe p6) the
same stage read:

.. code-block:: text

   report_clock_tree insertion    clk  11551 registers, min 337.0 mean 361.0 max 384.2 ps, spread 47.2 ps
   report_clock_tree skew         worst 36.2 ps over 22083 register paths, 0 over 60 ps
   report_clock_tree skew         with OCV and CRPR worst 100.9 ps, 7998 over 60 ps
   report_clock_tree ports        clk  worst +23.2 ps at page_write_data[110]$_DFFE_PP_/CLK, 0 of 1297 over 58.8 ps
   report_clock_tree slew         worst 85.6 ps at clktrunk_0/A, 0 of 14002 pins over 90 ps

with setup after the tree at -15.2 ps (TNS 0.03 ns), hold +2.1 ps, 95,098
cells and SLVT 2.2%.

What is left
------------

- Input registers still sit up to 23.3 ps early of the mean on r24 (32.3 ps
  on r23's placement), mostly scan-chain heads behind slot gate copies at
  the end of the gate list.
- The mean insertion delay of 366 ps is above the aim of about 350 ps.
- Useful skew is still applied after the route (``flow/skew.tcl``), not at
  the tree stage.
- The HB leaf cells have not been checked against sign-off's 60 ps clock
  slew at TT at register pins, and no tree of this stage has been extracted
  or signed off yet.
- The global route and ECO stages repair hold without the release step, so
  their hold buffers can land on setup paths again.
