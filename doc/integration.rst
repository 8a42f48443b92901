Integration notes
=================

The ``iommu`` block is one x86 scalable-mode IOMMU translation unit. The SoC
places eight of them, one beside each x16 root-complex stack, in the strip
between that stack's root complex to the west and its mesh stop to the east.
The block is a hard macro, built flat in ASAP7 on the reduced library at
850 MHz, with its eight SRAM macros inside. What it does at its ports is
defined in the Interface specification, and its structure in the Translation
unit plan.

The SoC connects it as follows:

- the root complex on the west edge (``rc_req``, ``rc_cpl``, ``rc_prq``,
  ``rc_inv``), synchronous to ``clk``;
- the mesh stop on the east edge, one AXI4 master with 52-bit addresses and
  256-bit data, synchronous to ``clk``;
- the APB3 register port, ``irq``, both clocks, both resets and the scan
  ports on the north edge;
- VDD and VSS on the M8 and M9 mesh over the whole block.

The views and the figures in these notes come from the final layout of run
r28. Its whole sign-off run ended with ``SIGNOFF OPEN``, every check
passing but the goal on large-page throughput, and the project's own
checks passed.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die (LEF ``SIZE``)
     - 97.74 x 390.96 um, 4:1, north up
   * - Core
     - 95.58 x 382.32 um, inset 1.08 um at the sides and 4.32 um at top
       and bottom
   * - Orientation
     - R0 only, since each edge faces its own neighbour
   * - Signal layers inside
     - M1 to M7, all blocked in the abstract
   * - Supply layers
     - M8 and M9, which carry nothing but the supply pins

Pins
----

Every signal pin sits on the die edge of its interface. The positions below
are those of run r28, measured from the south edge for the west and east
pins and from the west edge for the north pins. The flow places the pins of
each interface together, so the span can move between layouts, but the
edge and the layers cannot.

.. list-table:: Pins of run r28
   :header-rows: 1

   * - Ports
     - Bits
     - Edge
     - Layers (bits)
     - Span (um)
   * - ``rc_prq_*``
     - 105
     - west
     - M4 (48), M6 (57)
     - 105.4 to 189.4
   * - ``rc_req_*``
     - 115
     - west
     - M4 (115)
     - 189.5 to 201.4
   * - ``rc_cpl_*``
     - 81
     - west
     - M4 (37), M6 (44)
     - 201.5 to 207.1
   * - ``rc_inv_*``
     - 131
     - west
     - M4 (62), M6 (69)
     - 262.6 to 290.5
   * - ``axi_w*``
     - 290
     - east
     - M4 (268), M6 (22)
     - 115.5 to 191.4
   * - ``axi_r*``
     - 265
     - east
     - M4 (159), M6 (106)
     - 115.6 to 275.4
   * - ``axi_ar*``, ``axi_aw*``, ``axi_b*``
     - 129
     - east
     - M4 (91), M6 (38)
     - 137.5 to 246.5
   * - ``apb_*``, ``irq``
     - 82
     - north
     - M5 (82)
     - 41.9 to 96.9
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - 4
     - north
     - M5 (4)
     - 43.4 to 96.0
   * - ``scan_*``
     - 17
     - north
     - M5 (12), M7 (5)
     - 26.8 to 95.9

That is 432 pins on the west edge, 684 on the east edge and 103 on the north
edge, 1,219 in all, plus VDD and VSS. On the north edge five scan pins
use M7, which the Translation unit plan (section Floorplan) allows there.

Budgets
~~~~~~~

The block is built and signed against the budgets below. The constraints
drive each input with a ``BUFx2_ASAP7_75t_R`` and load each output with
4 fF. The external delays count from the mean clock arrival at the block's
registers, so a SoC path through a port has the external delay outside the
block and the rest of the period, less the uncertainty, inside it. The
minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left inside
     - Reason
   * - ``rc_*``
     - ``clk``
     - 500 ps
     - 641 ps
     - The specification's figure for the root complex
   * - ``axi_*``
     - ``clk``
     - 590 ps
     - 551 ps
     - The mesh router is farther away than the root complex
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 5 ns
     - 4.97 ns
     - The specification's figure, half the APB period
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, ``scan_en``
     - ``clk``
     - 500 ps (functional), 5 ns (scan)
     - 641 ps, 4.97 ns
     - The ports carry no function in the functional mode and take the
       root-complex figure there
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5 ns
     - 4.97 ns
     - Half the shift period
   * - ``rst_n``, ``presetn``
     - none
     - none
     - 1,176 ps to every endpoint, no hold check
     - Asynchronous (see Clocks and resets)

Every input is registered at the boundary and every output comes from a
flop, so each port path inside the block is one wire and a few buffers. The
exception is the raw ``rst_n``, which gates every valid and ready output of
the core domain after its flop.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional mode
     - Scan shift mode
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The clock pins of the timing views carry the insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. In the views of run r28 they span these
ranges, from the earliest register to the latest. The SRAMs have only
typical views, so their own clock arrivals at SS and FF are estimates.

.. list-table:: Insertion delay in the views of run r28 (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 283 to 393
     - 227 to 310
     - 194 to 267
   * - ``pclk``
     - 56 to 68
     - 42 to 52
     - 35 to 43

The skew stage added one buffer on this layout, on a leaf of ten
registers, and every other ``clk`` leaf is built by the clock tree stage.

The block is timed with 35 ps of setup and 8 ps of hold uncertainty. The
views carry none, so the SoC adds its own.

Both resets are asserted asynchronously and active low, and each enters a
two-flop synchronizer of its own domain, so their release needs no timing
against either clock. The raw ``rst_n`` also forces every valid and ready
output of the core domain low as soon as it falls. The views therefore have
a combinational arc from ``rst_n`` to those outputs, and a setup arc of each
reset into its synchronizer. The SoC must time both resets as asynchronous
inputs, as the block's own constraints do: bounded to one core period
(1,176 ps) and without a hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n`` alone
     - 40 ns (4 ``pclk`` periods)
     - ``rc_req_ready`` rises within 6 core cycles. APB accesses are served
       again after at most 3 ``pclk`` cycles plus 6 core cycles
   * - ``presetn`` alone
     - 40 ns
     - ``irq`` is low from the fourth ``pclk`` cycle of the reset
   * - both
     - 40 ns each
     - as above

The minimum length covers the ``pclk`` synchronizer with two periods to
spare, which is 34 core cycles. The core domain needs three. While a domain
is in reset its ports accept nothing and offer nothing. The Interface
specification (section Resets) gives the outcome of an APB access that meets
either reset.

Power
-----

The block's supply pins are its top two layers of mesh. Each net has 1.6 um
straps at a pitch of 21.6 um on both layers. Each VSS strap lies 3.2 um west
or south of its VDD strap, with a gap of 1.6 um between them.

.. list-table:: Supply pins
   :header-rows: 1

   * - Layer
     - Direction
     - VSS strap at
     - VDD strap at
     - Count per net
     - Extent
   * - M9
     - vertical
     - x = 2.98 + 21.6 k um
     - x = 6.18 + 21.6 k um
     - 5
     - y = 4.311 to 386.649 um
   * - M8
     - horizontal
     - y = 6.22 + 21.6 k um
     - y = 9.42 + 21.6 k um
     - 18
     - x = 1.08 to 96.66 um

The figures give each strap's lower or left edge. Below the mesh, M7 straps
at 21.6 um join it to M5 and M6 straps at 5.4 um, which feed the M1 and M2
rails. Each SRAM's M4 supply pins are tied from M5 straps across the macro.

ASAP7 has no routing layer above M9, so the SoC grid reaches the block on M9
and M8 themselves. Its M9 straps over the block must lie on the block's M9
pins, net for net, and its M8 straps on the M8 pins. This puts the block's
origin on the 21.6 um pitch of the SoC mesh in both directions. The
abstract leaves M8 and M9 unblocked so that the SoC mesh can overlap the
pins, and the SoC must put nothing else on those layers over the block.

Sign-off judged the static drop of run r28 at SS with the supply ideal on
the five M9 pin shapes of each net: 2.26% (14.2 mV) on VDD and 2.10%
(13.2 mV) on VSS, both worst at the PASID tag macro, against the limit of
2.5%, on the workload of the testbench. These figures are estimates,
because the SRAM power is the specification's fixed 3 mW or 2 mW per macro
rather than a model. The drop in the SoC grid up to these pins adds to the
block's own, so only 0.24% (1.5 mV) of the limit is left for the SoC.

Scan
----

The modes are functional and scan shift. In scan shift ``scan_en`` is held
at 1 and both clocks run at 10 ns from the tester. ``scan_en`` is also the
test enable of every clock gate, so each gate is open while the chains
shift. Every flop is a scan flop (``SDFH``), whose only output is QN. Each
stage therefore inverts, and a bit leaves a chain inverted when the chain
has an odd number of flops (chains 0 to 4 in r28).

.. list-table:: Scan chains of run r28
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 4
     - ``scan_in[0:4]``, ``scan_out[0:4]``
     - ``clk``
     - 1,707 each
   * - 5 and 6
     - ``scan_in[5:6]``, ``scan_out[5:6]``
     - ``clk``
     - 1,706 each
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 136

No chain mixes clocks or ends on a synchronizer's first stage. The chains
are stitched by location after the power grid, so their lengths and end
flops can change with each layout. The shift simulation of the project's
own checks passed through all eight chains of the final layout of r28. In
the functional mode sign-off holds ``scan_en`` at 0, and the functional
ports keep their budgets in the scan mode, since they stay connected while
the chains shift.

Views
-----

``make views`` builds every view into ``build/iommu/views`` from the final
database, its GDS and the committed constraints. ``make check-views`` then
compares them with the final database (see Checks of the views). On the
final database of run r28 the views, the check and the clock report on
the final database took 14 minutes at 4 threads, beside a sign-off run. Each timing model session took about 2
minutes, of which ``write_timing_model`` itself took under 30 seconds. The
rest goes to reading the database and the SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Left out
   * - Layout with fill, top cell ``iommu``
     - ``iommu.gds``
     - 
     - The SRAM layouts. The kit has none, so the eight macros are empty
       cells, which the SoC's DRC and LVS must treat as black boxes, as
       sign-off does
   * - Abstract
     - ``iommu.lef``
     - 
     - Every shape but the pins. M1 to M7 (and the Vt layers) are blocked
       from the block's west edge to its east edge and from y = 4.297 um to
       the top edge. The M8 and M9 straps appear as supply pins only. No
       antenna data, since the kit has no antenna rules
   * - Timing models, functional mode
     - ``iommu_ss.lib``, ``iommu_tt.lib``, ``iommu_ff.lib``
     - SS, TT, FF
     - OCV derates, clock uncertainty, the scan mode, power, and slew and
       capacitance limits on the ports
   * - Netlist
     - ``iommu.v``
     - 
     - Supply pins, taps and fill
   * - Netlist with supply pins
     - ``iommu_pg.v``
     - 
     - 
   * - Parasitics
     - ``iommu.spef``
     - SS, TT, FF
     - 
   * - Constraints
     - ``func.sdc``, ``scan.sdc``
     - 
     - 

Each timing model comes from OpenSTA's ``write_timing_model`` on the final
database with the extracted parasitics, in an OpenROAD session of its own
with only that corner's libraries loaded. The models are written in the
functional mode as sign-off times it, with ``scan_en`` held at 0. The clock
ports have no driving cell there, because ``write_timing_model`` would add
the driver's delay to every arc. The data inputs keep the
``BUFx2_ASAP7_75t_R`` of the budgets. Inputs get scalar setup and hold
arcs, outputs get clock-to-output tables against their load, and the clock
pins carry the insertion delay. The capacitance of a port is the load of its
net inside the block.

Every port is registered, so no port arc passes through an SRAM, and the
arcs do not rest on the typical-only SRAM views. The block's internal slack
at SS and FF does rest on them, and sign-off gives those views twice the
cell derate to cover it, so internal slack figures are estimates.

ASAP7 has one set of extraction rules (the platform's
``rcx_patterns.rules``), so one SPEF, extracted with OpenRCX, serves all
three corners, as it does in sign-off. Its hierarchy divider is ``|``, not
``/``, because the slots' gated clock nets have a slash in their flat names
(for example ``clknet_u_walker.slot[9].u_slot/u_clock_gate.u_icg_leaf5``).
A reader that splits those names at the slash misses about 1,000 clock
nets (STA-1650 in OpenSTA). In OpenSTA, ``sta::set_path_divider |`` before
``read_spef`` reads the file as written.

The two SDC files are the block's own constraints for each mode, as applied
at the boundary with the budgets above. They source sign-off's ``sdc.tcl``,
whose ``at_mean_arrival`` refers each port delay to the register nearest the
mean clock arrival once the tree is built. Before the tree, or without that
file, the same delays apply to the clock alone.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make check-views`` runs ``scripts/check_views.tcl`` on the final database:

- the abstract's macro name and size against the die;
- every port of the database against the abstract's pins, by name,
  direction, edge and layer, and the supply pins on M8 and M9;
- the obstructions on M1 to M7, and none on M8 or M9;
- the GDS top cell against the design name;
- at SS, TT and FF, the setup arcs of ``rc_req_valid``, ``rc_req_iova[40]``
  and ``apb_pwdata[5]`` and the clock-to-output arcs of ``axi_araddr[10]``
  and ``axi_wdata[200]``, both edges, against OpenSTA on the final database
  with the same definitions (no derate, no uncertainty, input delay 0, no
  outside load). Each must agree within 1%, or 0.5 ps where that is more.

On the views of run r28 every item passed (42 items), and every arc
agreed with OpenSTA to 0.01 ps. On the views of run r19 the check failed, as it
must, on a copy of the views without the ``rc_req_valid`` pin and on one
whose TT setup arc of ``rc_req_valid`` was made 5% larger. ``tests/cases/bad_inputs/run.sh`` makes
both faults (case ``views``).

``make views`` also runs the library check on the hand-off netlist. On the
netlist of run r28 it found 98,613 cells, none outside the reduced library,
and 3,902 SLVT cells (4.0%).

Reduced library
---------------

The yield team approved a reduced library, and the set-up script
``scripts/setup_library.tcl`` derives it from an installed ASAP7 platform
of OpenROAD-flow-scripts. Set ``FLOW_HOME`` to that installation's ``flow``
folder and run, from the project's root::

    tclsh scripts/setup_library.tcl build/lib

``make setup`` runs the same command. It needs Tcl 8.6, whose ``zlib``
reads the compressed Liberty files. The script reads the cell LEFs of the
three Vts (R, L and SL) and the NLDM Liberty files of the SS, TT and FF
corners, and removes in all three Vts every xp25 and xp33 drive variant and
every NAND4 and NOR4 cell, which is 35 masters a Vt. It writes:

- ``lef/``, the three cell LEFs without the removed masters;
- ``lib/``, the 45 Liberty files without their cell groups;
- ``removed.txt`` with the 105 removed masters and ``cells.txt`` with the
  531 that are kept.

The FF SIMPLE RVT file exists in two releases in the platform. The script
takes the 211120 release, as the platform's own file lists do, and leaves
the other out.

Synthesis, repair, the clock tree and hold fixing read cell LEFs and
Liberty only from this output, so they never see a removed cell. The flow
also bars ``DFFHQx4`` (it has no scan twin) and keeps the hold buffers
(``HB*``) for hold fixing, but those are flow settings, not part of the
library. The library check (``scripts/check_library.tcl``) reports removed
cells (limit 0) and the SLVT share (limit 25% of instances) on the
synthesis, placement, tree, global route, ECO and final netlists, and on the
hand-off netlist.

Open items
----------

- The LEF and Liberty views are not committed. At release they go under
  ``views/`` with ``[[rebuilt]]`` entries in the sign-off configuration,
  which hold them equal to the views that the release rebuilds.
- The drop limit of 2.5% has to be shared between the SoC grid and the
  block (see Power for the block's own share).
