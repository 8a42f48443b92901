r23: wire RC of the ECO's estimates
===================================

The first ECO stage on r23 repaired setup to +0.004 ps, and its own
extraction of the rerouted block then read -109.0 ps. The repair had
worked on placement estimates for every net that it touched, with the
platform's signal wire RC, while the other nets kept their extracted
parasitics. A net that is resized or buffered thus moves from its routed
parasitics to an estimate, and on this strip the estimate is low.

Measurement
-----------

``scripts/calibrate_wire_rc.tcl`` loads a routed database with its SPEF,
reads setup and slew at SS in the functional mode, and then estimates every
net from placement at several scales of the platform's signal wire RC. We
ran it at 2 threads on the database of the first ECO stage (routed, 94,379
cells) with the SPEF of that stage's extraction:

.. code-block:: text

   calibrate_wire_rc: extracted  setup   -109.0 ps  TNS    -19.76 ns  slew pins 224
   calibrate_wire_rc: x1.0       setup    -32.9 ps  TNS     -0.12 ns  slew pins 3
   calibrate_wire_rc: x1.05      setup    -62.4 ps  TNS     -5.49 ns  slew pins 28
   calibrate_wire_rc: x1.1       setup   -101.1 ps  TNS    -22.14 ns  slew pins 125

The platform's RC understates the routed wires by about 10%. The long
nets of the strip (up to 380 um) are buffered, but their delay still grows
with the square of the scale, so 5% moves the worst path by 30 to 40 ps.
A scale of 1.10 matches both the worst slack (-101.1 against -109.0 ps)
and the total (-22.1 against -19.8 ns). It still finds about half the slew
pins, since local detours and via resistance add to short nets, which a
uniform scale does not model. An earlier probe with the same commands
read -151.2 ps at 1.15, -202.8 ps at 1.20 and -256.0 ps at 1.25.

Fix
---

The ECO stage now sets the signal wire RC to 1.10 times the platform's
before it estimates, and repairs with margins taken from what the first
reroute moved: slew 15% and capacitance 10% in ``repair_design``, setup
10 ps (own extraction read 7.6 ps better than sign-off) and hold 12 ps
(the first ECO's hold went from +5.0 ps at repair to -2.7 ps at sign-off).
The nets that the repair leaves alone keep their extracted parasitics, as
before.

What was not checked
--------------------

The scale was fitted on setup and slew at SS in the functional mode only.
Hold at FF was not compared, and the gated clock nets of the walk slots
(``clknet_u_walker.slot[...]...``) are not matched when the SPEF is read
back (OpenSTA warning STA-1650, 1,000 messages before its limit), so they
keep estimates in both the probe and the stage. Sign-off extracts them
itself.

Second ECO run
--------------

The stage ran again on the same skew database (207 clock buffers on 146
leaves) at 12 threads, with the scale, the margins and the write order
fixed above. Its repair reached -2.0 ps on the scaled estimates, not its
10 ps margin (RSZ-0062), and the routed result lost 56 ps of that, where
the first run lost 109 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First ECO run
     - Second ECO run
   * - Setup before repair, extracted and estimated nets
     - -100.5 ps (TNS -13.4 ns)
     - -100.5 ps (TNS -13.2 ns)
   * - Design repair
     - 252 buffers on 173 nets, 51 resized
     - 763 buffers on 457 nets, 240 resized
   * - Setup repair
     - 309 resized, 16 buffers, +0.004 ps
     - 613 resized (284 up, 329 Vt), 23 buffers, -2.0 ps
   * - Hold repair
     - 352 buffers, +5.0 ps
     - 425 buffers, +12.0 ps
   * - Cells added, resized or moved
     - 1,171
     - 2,642
   * - Global route overflow, detailed route iterations to 0
     - 5 cells, 8 (1 h 51 min)
     - 9 cells, 9 (1 h 47 min, 38.2 GB)
   * - Wire and vias
     - 1,117,582 um
     - 1,117,647 um, 1,305,381 vias
   * - Patch shapes in the final DEF
     - 0
     - 186,708
   * - Setup at SS, own extraction
     - -109.0 ps (TNS -19.76 ns)
     - -58.0 ps (TNS -8.57 ns)
   * - Hold, own extraction (SS and FF, both modes)
     - -0.90 ps
     - +7.31 ps
   * - Slew pins over 320 ps at SS, own extraction
     - 224 (worst 512.6 ps)
     - 22 (worst 417.1 ps)
   * - Cells and SLVT share (ECO netlist)
     - 94,379, 5.1%
     - 95,426, 5.2%

The detailed route counted 52,646, 12,896, 11,243, 647, 70, 27, 21, 21 and
0 violations. The worst own slew pins are an output buffer's input
(``output2172/A``, 417 ps), two nets that the repair left long, and the
scan enables of the ``u_entry_fill`` clock gates. Setup still misses at
port registers, where the slot chains end and useful skew cannot help.

Whole sign-off run
------------------

``make signoff OUT=build/r23 THREADS=10 SIGNOFF_FLAGS=--record`` ran from a
clean clone of commit 20b77a6 on this layout. The lines of the two checks
that missed:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 1673 s
           fail slew/func/SS: 22 pins over; worst output2172/A 0.4171 ns (at most 0.32)
           fail slew/func/TT: 7 pins over; worst u_entry_fill.u_held_gate.u_icg_leaf443/SE 0.3476 ns
           fail slew/func/FF: 7 pins over; worst u_entry_fill.u_held_gate.u_icg_leaf443/SE 0.351 ns
   OPEN  slack        35 of 36 items passed, 1685 s
           fail setup/func/SS: -0.065815 ns (at least 0), u_walker.slot[0].u_slot/read_request$_SDFF_PP0_/QN
           to u_axi_master.u_ar_buffer.skid_data[52]$_DFFE_PP_/D; 521 of 24767 endpoints miss, by 7.245 ns in all

The scan mode repeats the three slew items. DRC (on 80 of 400 windows),
LVS, routing, hold at every corner in both modes (worst +3.4 ps), clocks,
IR drop (VDD 2.26%, VSS 2.10%), the goals and every other check passed.
The final netlist against the RTL took 1 h 43 min and passed, with 27 of
37,376 compare points resting on 20,000 random cycles rather than a proof.
The run ended with:

.. code-block:: text

   SIGNOFF OPEN iommu (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own checks that follow it under ``make signoff`` passed
(``check-final: PASS``, shift simulation 400 s). The run wrote its figures
to runs/signoff.csv.

The 521 failing endpoints fall into two main families (from the run's SS
timing table, grouped by register name):

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
   * - A slot's read, write, probe or fill request across the strip and along
       the slot chain into the AXI registers, the AXI master's ID tables and
       skid buffers, and the paging caches' ``queued_key`` and ``new_way``
     - 268
     - -65.8 ps
   * - ``context_result_valid`` into the walk slots' entry registers, a
       broadcast from one register to all twelve slots
     - 240
     - -43.6 ps
   * - Others, mostly the context cache's ``compare_set`` into the PASID
       cache's entry SRAM and the PASID cache's ``pending_sid``
     - 13
     - -37.4 ps

Both are wire along the strip. The first needs the requests to leave the
slot column earlier or to be registered on their way (the review's DR-15
applies to any stage on the read path), and the second a copy of the
result-valid register for each group of slots.

Probe of a third round
----------------------

A scratch session loaded the final database of the second run with the
views' SPEF (which read setup -58.0 ps and hold +7.3 ps, as the stage's own
extraction did) and ran the stage's repair commands on it in memory, with
no legalization or routing. Design repair put 157 buffers on 94 nets and
left 7 slew pins, the scan enables of the ``u_entry_fill`` and
``u_pasid_cache`` clock gates among them, which it did not touch; why was
not read. Setup repair resized 344 cells and added 23 buffers and reached
+0.9 ps on its estimates, again short of the 10 ps margin. Both the first
and the second run lost part of such a gain when the block was routed
again (109 ps and 56 ps), so a third round would have to be routed and
signed off before it counts. It has not been run through routing.
