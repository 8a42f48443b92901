r23: parasitic estimates against extraction
===========================================

The routed iommu block of run r23 (97,831 instances and 95,409 nets in
``9_route.odb``, the database of the route stage before the skew and ECO
stages) was extracted and timed against the two estimates that the flow
repairs on: placement estimates with the platform's signal wire RC, and
global route estimates from the guides of ``8_groute.odb``, which holds as
many instances and nets. Every figure below is setup at SS in the
functional mode, with ``scan_en`` held at 0 and the clocks propagated
through the built tree.

Runs
----

We extracted ``build/r23/9_route.odb`` with flow/extract.tcl in a session
of its own at 4 threads (1 min 17 s), and ran the correlation script from
the checkout root in a second session:

.. code-block:: text

   DATABASE=build/r23/9_route.odb SPEF=build/corr/9_route_rcx.spef \
       openroad -threads 4 -exit flow/extract.tcl
   OUT=build/corr DATABASE=build/r23/8_groute.odb SPEF=build/corr/9_route_rcx.spef \
       openroad -threads 4 -exit scripts/correlate_parasitics.tcl

   [INFO RCX-0045] Extract 95407 nets, 1132597 rsegs, 1132597 caps, 1980481 ccs

The SPEF is written with ``|`` as its divider. The correlation script
loaded ``build/r23/8_groute.odb`` with the SS and FF corners, estimated
every net from placement, and read the SPEF over the estimates with ``|``
as the path divider, as the Vt swap stage does. It timed the extracted parasitics, swept placement estimates
and then global route estimates over scales of 1.0 to 1.25, and timed the
closest scale of each once more endpoint by endpoint (18 min, 3.8 GB). The
global route was not run again. The guides stored in ``8_groute.odb`` are
those of the stage's second route, and at x1.0 they read -47.2 ps and TNS
-0.47 ns, as the stage's own report did.

.. code-block:: text

   Found 146 unannotated drivers.
   Found 0 partially unannotated drivers.
   correlate: extracted          setup   -117.3 ps  TNS   -30.07 ns  failing endpoints  1053
   correlate: closest scale 1.1 for placement, 1.15 for global route

The 146 unannotated drivers are the outputs of the tree's 47 dummy loads
(``clkload*``), 48 SRAM read bits, 14 input ports (``rc_req_iova[0]`` to
``[11]``, ``apb_paddr[0]`` and ``[1]``) and 37 other cells. For
``clkload9`` and ``rc_req_iova[0]`` we found no net in the SPEF, and the
SPEF holds 95,308 nets, as many as have a driver and a load, so these
drivers keep placement estimates on nets that no timed path uses. A second
session on ``9_route.odb`` itself with the same SPEF read the same worst
slack and TNS, so the global route database stands in for the routed one:

.. code-block:: text

   wns max -117.31
   tns max -30066.42

Wire RC scale
-------------

The scale multiplies both R and C. For placement estimates it goes on the
platform's signal wire RC (32.3 ohm/um and 0.173 fF/um at x1.0), and the
clock nets keep the platform's clock wire RC. Global route estimates take
each segment's RC from its layer, so there the scale goes on the layer RC
of M1 to M7 for every net, the clock tree included. Via resistance is not
scaled.

======  ==============================  ==============================
Scale   Placement: WNS, TNS, failing    Global route: WNS, TNS, failing
======  ==============================  ==============================
1.0     -34.3 ps, -2.26 ns, 260         -47.2 ps, -0.47 ns, 44
1.05    -62.4 ps, -13.86 ns, 672        -72.8 ps, -3.13 ns, 207
1.10    -108.1 ps, -40.93 ns, 1236      -98.4 ps, -12.78 ns, 685
1.15    -160.6 ps, -85.35 ns, 1738      -124.0 ps, -33.30 ns, 1066
1.20    -215.2 ps, -150.25 ns, 2631     -149.4 ps, -67.98 ns, 1822
1.25    -272.1 ps, -256.74 ns, 4225     -175.6 ps, -122.36 ns, 2695
======  ==============================  ==============================

Extraction reads -117.3 ps, TNS -30.07 ns and 1,053 failing endpoints.
The script picks the scale whose worst slack and TNS, each as a fraction
of the extracted figure, add up to the least error.

- Global route estimates match at 1.15, with -124.0 ps, -33.30 ns and
  1,066 failing endpoints, which is 6.7 ps and 11% on the pessimistic
  side. Between the measured points the worst slack would match at about
  1.137 and the TNS at about 1.142 (linear interpolation), so one scale
  fits both. At the platform's RC the global route estimate is 70 ps
  optimistic, so the global route repair of r23 stopped at -47.2 ps on its
  estimates while the routed wires read -117.3 ps.
- Placement estimates match best at 1.10, the scale that the ECO stage
  already uses. The worst slack of -108.1 ps is 9.2 ps optimistic, but the
  TNS of -40.93 ns is 36% pessimistic and 1,236 endpoints fail. The worst
  slack would match at about 1.109 and the TNS at about 1.080, so no single
  scale fits both.

The net table shows why. Placement estimates give every wire the same RC
whatever its length, while the global route knows its layers. The error of
the placement estimate therefore depends on length. Extracted wire delay is
1.84 times the placement estimate on nets under 10 um, 0.92 times it from
100 to 200 um and 0.65 times it over 200 um, and no one scale serves every
path. Against the global route the ratio stays between 1.22 and 1.29 from
10 to 200 um.

Nets by length
--------------

Ratios are extracted over estimated, both at x1.0, as the median with the
10th and 90th percentiles. Capacitance is the total of pins and wire on the
net. Wire delay is the delay calculator's largest driver-to-load wire arc
at SS (rise or fall), so it is the delay that timing uses, not an Elmore
figure. Nets whose wire delay is under 0.1 ps in either reading are left
out of the delay ratios, and the delay column gives how many remain. Length
is the half-perimeter of the net's pins.

.. list-table::
   :header-rows: 1

   * - Length
     - Nets
     - Cap / placement
     - Cap / global route
     - Delay nets (placement, global route)
     - Delay / placement
     - Delay / global route
   * - under 10 um
     - 68,288
     - 1.028 (0.970, 1.134)
     - 0.925 (0.783, 1.056)
     - 19,541, 26,397
     - 1.843 (1.276, 2.665)
     - 1.024 (0.726, 1.426)
   * - 10 to 25 um
     - 14,026
     - 1.130 (1.016, 1.266)
     - 1.081 (0.969, 1.214)
     - 14,026, 14,026
     - 1.572 (1.105, 2.193)
     - 1.221 (0.940, 1.531)
   * - 25 to 50 um
     - 7,896
     - 1.158 (1.014, 1.314)
     - 1.121 (0.983, 1.268)
     - 7,896, 7,896
     - 1.289 (0.836, 1.839)
     - 1.286 (1.025, 1.648)
   * - 50 to 100 um
     - 3,342
     - 1.167 (1.009, 1.330)
     - 1.150 (1.001, 1.269)
     - 3,342, 3,342
     - 1.093 (0.702, 1.552)
     - 1.285 (1.072, 1.554)
   * - 100 to 200 um
     - 739
     - 1.166 (0.961, 1.352)
     - 1.157 (0.928, 1.334)
     - 739, 739
     - 0.924 (0.625, 1.273)
     - 1.294 (1.010, 1.669)
   * - over 200 um
     - 8
     - 1.057 (0.818, 1.164)
     - 1.057 (0.921, 1.247)
     - 8, 8
     - 0.653 (0.399, 0.881)
     - 1.127 (1.000, 1.880)
   * - clock nets, every length
     - 1,009
     - 1.046 (0.983, 1.121)
     - 0.972 (0.907, 1.038)
     - 956, 962
     - 1.874 (0.810, 3.391)
     - 0.966 (0.714, 1.490)

Signal nets total 94,299. Placement estimates give the clock nets the
platform's clock wire RC. Their extracted capacitance is within 3% of the
global route estimate at x1.0, so at 1.15 the tree's estimate is
pessimistic.

Setup by path group
-------------------

Failing endpoints are grouped by the unit of the start and end of their
worst path, as the placed stage groups them: slot cells together, other
top-level cells by register name (``_58091_`` is a top-level scan flop with
a generated name). Each cell gives the worst slack in ps and the count of
failing endpoints. Note that an endpoint goes to the group of its worst
path, which can start elsewhere under other parasitics.

===============================================  ============  ==============  =================  ===============  ==================
Path group                                       Extracted     Placement x1.0  Global route x1.0  Placement x1.10  Global route x1.15
===============================================  ============  ==============  =================  ===============  ==================
``top:_58091_ -> top:context_fill_generation``   -57.8 (4)     passes          passes             -44.5 (4)        passes
``top:_58091_ -> top:pasid_fill_pasid``          passes        passes          passes             -90.7 (18)       passes
``top:_58091_ -> top:read_lane``                 passes        -5.9 (1)        passes             -101.1 (46)      -27.8 (4)
``top:_58091_ -> top:status_write_address``      passes        passes          passes             -87.9 (28)       passes
``top:_58091_ -> top:status_write_data``         passes        -8.9 (2)        passes             -108.1 (27)      -4.0 (1)
``top:_58091_ -> u_entry_fill``                  -66.4 (1)     passes          passes             -84.6 (12)       passes
``top:_58091_ -> u_invalidation_engine``         passes        passes          passes             -88.1 (32)       -12.3 (5)
``top:axi_wready -> top:axi_wdata``              passes        passes          passes             -25.1 (31)       -4.4 (2)
``top:context_result_valid -> u_walker.slot``    -72.1 (226)   passes          passes             -53.1 (160)      -57.1 (61)
``top:core_reset_n -> top:generation``           passes        passes          passes             -37.8 (5)        passes
``top:core_reset_n -> top:interrupt_level``      passes        passes          passes             -83.0 (1)        -41.9 (1)
``top:core_reset_n -> top:page_queue_tail``      passes        passes          passes             -31.7 (6)        passes
``top:core_reset_n -> top:queue_head``           passes        passes          passes             -29.6 (1)        passes
``top:core_reset_n -> u_axi_master``             passes        passes          passes             -24.6 (2)        passes
``top:core_reset_n -> u_completion_queue``       passes        passes          passes             -4.1 (1)         passes
``top:core_reset_n -> u_fl_cache``               passes        passes          passes             -26.4 (7)        -4.5 (1)
``top:core_reset_n -> u_invalidation_engine``    passes        passes          passes             -26.2 (5)        passes
``top:core_reset_n -> u_sl_cache``               passes        passes          passes             -23.4 (3)        passes
``top:core_reset_n -> u_walker``                 passes        passes          passes             -26.9 (2)        passes
``top:flush_first -> u_walker.slot``             passes        -20.6 (7)       passes             -73.9 (38)       -43.6 (5)
``top:invalidation -> u_walker.slot``            -69.8 (16)    passes          passes             -8.2 (4)         -66.1 (26)
``top:rc_cpl_ready -> top:rc_cpl_page``          -28.5 (2)     passes          passes             passes           passes
``u_axi_master -> top:context_fill_generation``  passes        passes          passes             passes           -65.3 (4)
``u_axi_master -> top:read_lane``                passes        passes          passes             passes           -9.4 (1)
``u_axi_master -> u_entry_fill``                 passes        passes          passes             passes           -77.7 (1)
``u_axi_master -> u_walker.slot``                -34.8 (2)     passes          passes             passes           -33.9 (5)
``u_context_cache -> u_pasid_cache``             passes        passes          passes             -52.8 (3)        -18.2 (1)
``u_fl_cache -> top:first_result``               -35.4 (3)     passes          passes             -1.3 (1)         -47.1 (25)
``u_fl_cache -> u_walker.slot``                  -36.5 (4)     passes          -15.0 (6)          -22.6 (2)        -97.3 (14)
``u_pasid_cache -> u_pasid_cache``               -24.3 (191)   -29.5 (206)     passes             -89.4 (258)      -69.6 (250)
``u_sl_cache -> u_sl_cache``                     passes        passes          passes             passes           -4.4 (5)
``u_walker.slot -> top:_58086_``                 passes        passes          passes             -38.8 (1)        passes
``u_walker.slot -> top:_58087_``                 passes        passes          passes             -49.6 (1)        passes
``u_walker.slot -> top:_58088_``                 passes        passes          passes             -42.0 (1)        -15.8 (1)
``u_walker.slot -> top:_58089_``                 passes        passes          passes             -55.6 (1)        -27.4 (1)
``u_walker.slot -> top:_58090_``                 passes        passes          passes             -44.5 (1)        -19.9 (1)
``u_walker.slot -> top:axi_araddr``              -60.8 (11)    passes          -3.8 (1)           -46.5 (10)       -78.2 (10)
``u_walker.slot -> top:axi_arid``                -18.7 (1)     passes          passes             -31.8 (1)        -32.2 (2)
``u_walker.slot -> top:axi_arlock``              -46.2 (1)     passes          passes             -50.1 (1)        -39.9 (1)
``u_walker.slot -> top:axi_awaddr``              -59.9 (24)    passes          passes             -50.1 (20)       -62.7 (27)
``u_walker.slot -> top:axi_wdata``               -102.1 (76)   -10.9 (2)       -47.2 (4)          -58.6 (39)       -124.0 (78)
``u_walker.slot -> top:axi_wstrb``               -54.2 (8)     passes          -11.9 (6)          -31.5 (8)        -82.7 (8)
``u_walker.slot -> top:rc_cpl_did``              -76.5 (15)    -34.3 (10)      -16.2 (5)          -90.8 (16)       -106.1 (16)
``u_walker.slot -> top:rc_cpl_fault_reason``     passes        passes          passes             passes           -13.3 (1)
``u_walker.slot -> top:rc_cpl_nested``           -38.6 (1)     -6.4 (1)        passes             -64.5 (1)        -54.4 (1)
``u_walker.slot -> top:rc_cpl_page``             -98.1 (12)    -24.6 (3)       -0.2 (1)           -85.1 (11)       -87.2 (20)
``u_walker.slot -> top:rc_cpl_size``             passes        passes          passes             passes           -0.9 (1)
``u_walker.slot -> top:rc_cpl_tag``              -105.8 (8)    -22.9 (8)       -7.3 (3)           -81.8 (8)        -93.1 (8)
``u_walker.slot -> top:rc_cpl_write``            -16.5 (1)     passes          passes             -0.2 (1)         -6.4 (1)
``u_walker.slot -> u_axi_master``                -65.8 (88)    -5.0 (2)        -8.4 (1)           -68.2 (75)       -91.3 (75)
``u_walker.slot -> u_completion_queue``          -63.4 (22)    passes          passes             -50.9 (25)       -67.7 (25)
``u_walker.slot -> u_fl_cache``                  -109.9 (163)  passes          passes             -52.8 (126)      -69.8 (158)
``u_walker.slot -> u_request_intake``            -17.8 (6)     passes          passes             passes           -48.6 (8)
``u_walker.slot -> u_sl_cache``                  -117.3 (97)   -28.0 (11)      -30.4 (11)         -78.9 (136)      -109.7 (122)
``u_walker.slot -> u_walker.slot``               -64.3 (70)    -24.5 (7)       -13.9 (6)          -83.7 (56)       -83.3 (89)
===============================================  ============  ==============  =================  ===============  ==================

At the platform's RC both estimates miss whole families that the route
makes fail, such as ``context_result_valid`` into the slots (226
endpoints, -72.1 ps) and the slot chain into ``u_fl_cache`` (163
endpoints, -109.9 ps). At 1.15 the global route estimate finds both, but
with 61 and 158 endpoints at -57.1 and -69.8 ps, while it reads the paths
from ``u_fl_cache`` back into the slots at -97.3 ps where extraction reads
-36.5 ps. Placement estimates at 1.10 fail 167 endpoints on paths from the
top-level flop ``_58091_``, where extraction fails 5, and 33 from the
top-level register ``core_reset_n``, where extraction fails none.

Slack moved by the route
------------------------

For every endpoint within +150 ps under extraction we took its slack under
extraction minus its slack under the estimate at the closest scale. A
negative figure is slack that the route took and the estimate did not see.

===================  =========  =======  =========  ========  =========
Estimate             Endpoints  Mean     Deviation  P5        Minimum
===================  =========  =======  =========  ========  =========
Global route x1.15   7,143      +6.4 ps  21.1 ps    -22.6 ps  -53.9 ps
Placement x1.10      7,143      0.0 ps   35.4 ps    -48.4 ps  -109.2 ps
===================  =========  =======  =========  ========  =========

On the 1,053 endpoints that fail under extraction the global route figures
are a mean of -1.1 ps, a deviation of 19.9 ps, a 5th percentile of
-27.6 ps and the same minimum (read from the endpoint table that the run
wrote). The five endpoints that lost most against the global route
estimate all end in the first-level cache's ``new_way`` and start in a
walk slot:

=====================================  =========  =========  ============================
Endpoint                               Extracted  Moved      Path group
=====================================  =========  =========  ============================
``u_fl_cache.new_way[12]$_DFF_P_/D``   -109.9 ps  -53.9 ps   ``u_walker.slot -> u_fl_cache``
``u_fl_cache.new_way[16]$_DFF_P_/D``   -81.8 ps   -41.7 ps   ``u_walker.slot -> u_fl_cache``
``u_fl_cache.new_way[17]$_DFF_P_/D``   -52.6 ps   -41.1 ps   ``u_walker.slot -> u_fl_cache``
``u_fl_cache.new_way[18]$_DFF_P_/D``   -103.5 ps  -40.0 ps   ``u_walker.slot -> u_fl_cache``
``u_fl_cache.new_way[11]$_DFF_P_/D``   -93.6 ps   -39.2 ps   ``u_walker.slot -> u_fl_cache``
=====================================  =========  =========  ============================

So with the layer RC at 1.15 the global route repair must hold about
23 ps of setup margin to cover 95% of these endpoints (28 ps for the ones
that fail), and single slot-chain paths into ``u_fl_cache.new_way`` can
still lose 54 ps. Against placement estimates the spread is 1.7 times
wider, so a repair on placement estimates needs a larger margin.

What was not checked
--------------------

- Hold at FF, slew and capacitance were not compared, only setup at SS in
  the functional mode. The TT corner was not loaded, since the flow's
  loader defines SS and FF only.
- The scale on the layer RC also raises the clock tree's estimate, whose
  capacitance already matched extraction at x1.0. Its effect on skew, and a
  run with the tree left at x1.0, were not measured. The placement
  estimates keep the platform's clock wire RC, not the M5 RC of the tree
  stage.
- Via resistance was not scaled, and scales between the grid points (such
  as 1.14) were not run. The interpolated scales above are read from the
  sweep, not timed.
- No Elmore resistance or delay was taken. The delay ratios use the delay
  calculator's wire arcs.
- This is one routed database, that of the route stage. The ECO stage's
  reroute may need another scale.
- Neither flow/groute.tcl nor flow/eco.tcl was changed, and no repair was
  run at the new scale.
