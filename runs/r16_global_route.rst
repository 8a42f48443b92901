Global route with vertical reserve and without clock rules
==========================================================

Run r14 left 153,367 tracks of overflow, 82% of it on the vertical layers.
This run routed the same clock tree database with 0.05 of reserve on M3, M5
and M7 and 0.25 on M2, M4 and M6, through the stage script. After each
round of extra iterations the router gave up the double-spacing rule of a
few more clock nets and started again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [INFO GRT-0102] Start extra iteration 1/10

Each round took about 12 minutes, and the run was stopped after an hour in
its fifth round. A second run with no vertical reserve behaved the same.

A probe then took the rules off all 56 clock nets that carried one, and ran
five extra iterations without the earlier pin access step. It finished in 6
minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              733173        332278           45.32%             3 /  1 / 822
    M3             1266854        704321           55.60%             1 /  7 / 8111
    M4              767538        334539           43.59%             4 /  1 / 1130
    M5             1034646        477022           46.10%             1 /  5 / 4715
    M6              619805        186766           30.13%             4 /  1 / 548
    M7              867033        294786           34.00%             1 /  5 / 2686
    Total          5289049       2329712           44.05%            14 / 20 / 18012

.. image:: r16_congestion.png
   :height: 400

The overflow fell to 18,012 tracks and now lies in one band from 160 to
220 um across the whole width, mostly vertical (8,107 of 9,760 routing cells)
and strongest in the east half, where the AXI logic, the intake and the
mid-height register stages meet. The cache column is nearly clear.

The stage now takes the clock rules off before routing and gives the router
five extra iterations. The clock nets lose their double spacing, which
sign-off's clock slew check will show if it matters. The centre band still
overflows, so detailed routing of this probe is a trial of how much of it
the detailed router can absorb, not a clean start.
