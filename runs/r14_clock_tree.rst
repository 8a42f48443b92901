Clock tree on the head, and a global route that did not converge
================================================================

This run took the placed database of r13 through the new clock tree stage
and into global routing, through ``make groute`` at 8 threads.

Clock tree
----------

A first trial on the r12 database used leaf clusters of 24 sinks within
40 um and hung each SRAM clock pin directly on the nearest register leaf.
Seen at the typical corner with placement parasitics, 267 clock pins were
over the kit's 60 ps. The worst seven leaves were exactly those that carried
an SRAM, and the rest were slot leaves of 25 or 26 sinks::

    25 over on clknet_leaf_56_clk_regs driven by clkbuf_leaf_56_clk_regs/Y BUFx8_ASAP7_75t_R fanout 27
    22 over on clknet_leaf_5_u_walker.slot[1].u_slot/gated_clk driven by ... BUFx8_ASAP7_75t_R fanout 25

The stage now builds leaves of 16 sinks within 20 um and gives each SRAM a
BUFx8 of its own from the parent of the nearest leaf.

Hold repair stalled in both trials. It kept adding one buffer a pass while
its worst slack and TNS stood still (-36.3 ps and -220.1 ps, over 500
buffers). The stage now runs it in rounds and stops when a round gains less
than 1 ps. In this run the second round restarted it and closed every
endpoint::

    hold round 1: TNS -32314.8 ps to -220.1 ps, worst -36.3 ps
    hold round 2: TNS -220.1 ps to 0.0 ps, worst 10.0 ps

Setup was clean after the tree's own repair (WNS +0.075 ps), but the hold
buffers and their legalization moved cells up to 36 um, and the stage ended
at -143 ps on the ``axi_awready`` paths into the AW skid buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (7_cts)
   * - Setup WNS at SS, func
     - -143.1 ps, TNS -13.95 ns
   * - Hold WNS at SS and FF
     - +3.8 ps
   * - Hold buffers
     - 2,642
   * - Standard cells
     - 95,808
   * - SLVT
     - 2.5%
   * - clk insertion at SS (first trial)
     - 480 to 578 ps at the registers

Global route
------------

Global routing never reached zero overflow. Each extra congestion iteration
took about a minute, and the router restarted its rounds after dropping the
clock nets' non-default rules::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs

The stage and a probe with the platform's adjustment of 0.25 on every layer
were both stopped after about 40 minutes. The cell area and pin count of the
tree database, in 10 um bins, show the cause. Between the paging-cache pairs
(y from 100 to 290 um) the bins hold 55% to 87% cell area and 30 to 38 pins
per um2, while the north and south ends beside the macros stay half empty.
The placer had packed the centre to its target density of 0.60.

Routability-driven placement at the same density confirmed it. Its trial
routes overflowed on 13.6% of the routing cells, and inflation could not
bring the weighted congestion below 1.43::

    [INFO GPL-0042] Number of overflowed tiles: 15943 (13.61%)
    [INFO GPL-0043] Average top 0.5% routing congestion: 1.8088
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A global route of the tree database with only two extra iterations, run to
its end to read the overflow, took 19 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              733173        365061           49.79%            10 /  2 / 10599
    M3             1007279        678006           67.31%             1 / 20 / 71885
    M4              767538        379070           49.39%             8 /  1 / 9863
    M5              839847        477271           56.83%             1 / 18 / 39228
    M6              619805        218892           35.32%            10 /  2 / 6319
    M7              660644        284642           43.09%             1 /  7 / 15473
    Total          4628286       2402942           51.92%            31 / 50 / 153367
    [INFO GRT-0018] Total wirelength: 1654501 um

The overflow is mostly vertical (M3, M5 and M7 hold 82% of it), while M4 and
M6 are under half used. The strip is four times as tall as it is wide, so
most traffic runs along it. The map (r14_congestion.png, made by
flow/congestion_image.py from the router's report, which lists at most
10,000 routing cells of each direction) puts it in the band from 140 to
230 um, darkest over the cache column, where only M5 to M7 pass over the
macros and the root-complex pins leave the west edge.

.. image:: r14_congestion.png
   :height: 400

Run r15 placed routability-driven at a target density of 0.50. Its trial
routes were no better (weighted congestion 1.74 at the first check, 1.46 at
best) and its wirelength grew by 40% (HPWL 1,615,399 um against 1,140,087 um
in r13), so both changes were reverted before the tree. Run r16 routes the
r14 tree database with 0.05 of reserve on the vertical layers and 0.25 on
the horizontal ones.
