r25: rebuild for release 1.1 from an empty build folder
=======================================================

Run r25 is the rebuild of the RTL with the registered write choice from a
clean checkout and an empty build folder, at the pinned thread counts of
the Makefile. It is the run that is to end in ``make signoff
SIGNOFF_FLAGS=--record``. It does not fit in one session, so it goes on
from the stage hashes, and each stage is listed here with the commit that
it ran from.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Ran
     - Result
   * - setup to placed
     - b1a2f43
     - session 1, 03:57 to 04:19 (synthesis 4 min)
     - 85,242 cells after synthesis, 92,778 placed; setup at SS with ideal
       clocks 0.0 ps, no failing endpoint; floorplan check 25 of 25 at
       53.02%; cut report worst 48.7%
   * - tree
     - b1a2f43, then fb8707a
     - session 1, 04:19 to 04:40, and again 04:46 to 05:04
     - the commit of the global route stage also changed ``flow/hold.tcl``,
       which the tree stage reads, so its hash changed and it ran again
       with the same result: setup +1.8 ps, hold +9.2 ps, 95,166 cells
   * - global route
     - fb8707a
     - session 1, 05:05 to 06:09
     - setup -11.0 ps (TNS 0.03 ns), hold +9.2 ps, no overflow, 97,073
       cells, SLVT 2.5%
   * - detailed route
     - fb8707a
     - session 1, from 06:11 at 12 threads
     - 55,823 violations after iteration 0 (36 min, peak 31.5 GB), 13,613
       after iteration 1 (37 min, peak 35.2 GB), 12,079 after iteration 2
       (27 min); iteration 3 was running at 08:03, when the session's
       runs ended, so no routed database was written

   * - detailed route
     - 0e08bd8 (``flow/droute.tcl`` as at fb8707a)
     - session 2, 08:29 to 10:36 at 12 threads, from ``8_groute.odb``
     - 0 violations after iteration 8 (55,823, 13,613, 12,079, 564, 63,
       14, 13, 13, 0), 2 h 01 min, peak 34.9 GB; the first three
       iterations gave the same counts as in session 1
   * - skew
     - d7b45d5
     - session 2, 10:52 to 10:56
     - on the route's own extraction: setup -18.5 ps (TNS 0.06 ns) before
       the skew buffers; 4 buffers on 6 capture leaves of slot 1
   * - ECO, first run
     - d7b45d5
     - session 2, 10:56 to 12:26 at 12 threads
     - detailed route at 59 violations after iteration 7, then killed for
       memory in the router's stubborn tiles pass; no database (see ECO)
   * - ECO, second run
     - bf8d996
     - session 2, 12:54 to 14:52, route at 8 threads
     - 61 violations after iteration 6, then killed for memory in the
       stubborn tiles pass again; no database (see ECO)

The Vt swap, final and sign-off stages have not run on r25. The next run
starts again at the ECO stage, from ``9_skew.odb``.

The skew stage first ran at 20e96e4 and read the route's SPEF with ``/`` as
the hierarchy divider. The slots' gated clock nets have a slash in their
names, so 1,001 of them were missed (STA-1650) and kept placement
estimates. It read -18.5 ps and TNS 0.09 ns then, and put 5 buffers on 7
leaves. The Vt swap stage already read its SPEF with ``|``; the skew and
ECO stages now do the same (d7b45d5), and the first ECO run was stopped
after its first minutes. Release 1.0's timing models and final clock
report had the same fault: their logs hold the same 1,001 warnings.

ECO
---

First run (d7b45d5). On the route's extraction with the four skew buffers
estimated from placement, the stage read before repair:

.. code-block:: text

   eco: before repair
   tns max -27.34
   wns max -18.52
   worst slack min 0.54
   wire5513/A                            320.00  390.12  -70.12 (VIOLATED)
   (13 pins over the slew limit)

The repair was small. ``repair_design`` with its 15% margin found 86 slew
pins and put 120 buffers on 70 nets and resized 18 cells. Setup repair
found 2 endpoints inside its 10 ps margin and removed one buffer and
swapped one cell's Vt. No hold buffer sat on a setup path. Hold repair put
108 buffers on 107 scan-shift endpoints under the 12 ps margin (worst
+0.54 ps). In all, 251 cells changed and 471 nets lost their wires. The
pin access check then took the wires of 4,974 kept nets as well, and the
global route of the unwired nets had no overflow.

.. list-table:: Detailed route of the first run, 12 threads
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 28,373
     - 2,261
     - 1,165
     - 123
     - 70
     - 60
     - 59
     - 59
   * - Minutes
     - 22.6
     - 22.3
     - 10.7
     - 6.7
     - 1.5
     - 1.1
     - 1.1
     - 1.1

The router then started its stubborn tiles pass, grew from 36.9 GB to
49.0 GB resident and was killed by the kernel for memory, so no database
was written. Of the 59 violations left after iteration 7, 22 involve the
six clock nets with a non-default rule (``pclk``, ``clknet_0_pclk`` and
the four trunk nets), mostly double spacing against VDD and VSS on
M1 and M2 at the inputs of their ``BUFx16f`` buffers. None of these nets
was changed by the repair or marked by the pin access check, so they kept
their wires, and the vias in question are the route stage's own: in
``9_route.odb`` the ``VIA12`` on ``clkbuf_0_clknet_trunk_1/A`` sits at
(49.279, 200.824) to (49.307, 200.846), next to the rail at the cell's top
edge, and the route stage ended with no violation. The ECO's router counts
them at double spacing and left them through iterations 1 to 7. The rest are shorts and spacing on M2 between nets of
the slots, several on nets of the new hold and slew buffers.

Second run (bf8d996): the six non-default-rule clock nets lose their
wires and are routed again with the changed nets, and the route runs at 8
threads. A run at d769660 that instead kept them out of the pin access
check was stopped at once, since they had not been marked by it. The
repair was the same as in the first run (251 cells, 471 nets), and 4,980
kept nets were routed again.

.. list-table:: Detailed route of the second run, 8 threads
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 28,261
     - 2,112
     - 1,057
     - 91
     - 63
     - 61
     - 61
   * - Minutes
     - 31.4
     - 30.9
     - 15.4
     - 9.3
     - 1.9
     - 1.6
     - 1.6

Only 2 of the 61 left after iteration 6 involve the non-default-rule nets,
so routing them again cleared those vias. The 61 are shorts (36),
end-of-line keep-outs (16) and spacing, on M2 (35), M3 (12), M4 (11) and
M5 (2), mostly between nets of the slots and of the new buffers; 15 of the net
pairs are the same as in the first run's last report. The router then
started its stubborn tiles pass at iteration 7. Its memory went from
34.3 GB at 20% of the pass to 43.1 GB at 30% and 49.0 GB resident when
the kernel killed it, as at 12 threads. The pass's memory does not follow the thread
count, so on this machine the stage must end before that pass or reach no
violation before it.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Whether the 61 violations sit on nets that the repair changed or on
  kept nets that the pin access check sent back to the router. The
  database was lost with the process, and only the per-iteration reports
  remain (kept outside the repository).
- Timing after the ECO route: no ECO database was written.

Tree
----

From ``scripts/report_clock_tree.tcl`` on ``7_cts.odb`` (placement
estimates, SS):

.. code-block:: text

   insertion    clk  11563 registers, min 334.8 mean 362.9 max 386.3 ps, spread 51.6 ps
   skew         worst 39.1 ps over 21540 register paths, 0 over 60 ps
   skew         with OCV and CRPR worst 105.8 ps, 7163 over 60 ps
   ports        clk  worst -25.9 ps at page_ready$_SDFF_PP0_/CLK, 0 of 1297 over 58.8 ps
   enables      worst setup slack 127.5 ps, 0 of 490 enables failing
   slew         worst 89.1 ps at u_walker.slot[11].u_slot/u_clock_gate.u_icg_leaf322/CLK, 0 of 13756 pins over 90 ps

Global route
------------

Repair and route alternated three times at 1.15 times the layer RC:

.. code-block:: text

   route 1 repair: 845 slew violations, 1251 buffers; setup +30.2 ps; 342 hold buffers
   groute: route 2: setup -14.5 ps, TNS -0.043 ns     hold 8.0 ps
   route 2 repair: 67 slew violations, 105 buffers; setup +30.4 ps; 76 hold buffers
   groute: route 3: setup -60.1 ps, TNS -0.729 ns     hold 8.9 ps
   route 3 repair: 37 slew violations, 61 buffers; setup +31.6 ps; 51 hold buffers
   groute: route 4: setup -11.0 ps, TNS -0.032 ns     hold 9.2 ps
   groute: 0 overflowing routing cells

Each route still took 40 to 90 ps from paths that the repair before it had
brought to +30 ps, so the alternation does not converge: the repaired
endpoints change, and the route moves them again. The last route's worst
path runs from the invalidation broadcast register ``invalidation[122]``
through a tree-stage hold buffer (``hold10772``, ``HB4xp67``, 149.6 ps)
into slot 1's PASID-entry check, -11.0 ps over seven endpoints of slot 1.
The removal of hold buffers on setup paths ran after each repair and found
none under 30 ps, so this one reached the margin only on the last route.
Three pins were over the 320 ps slew limit (worst 378.3 ps at
``wire5513/A``).

Against the aims of the global route (setup +30 ps, no pin within 15% of
the slew limit, no overflow) only the overflow is met. The global route
stage has now had four changes aimed at these figures (calibrated RC and
margins, two-entry probe queues, repair on the later routes, the
registered write choice), so the route was started, and the ECO stage is
to mend what is left on the routed wires.

What was not checked
--------------------

- The scan mode was not timed at global route.
- The detailed route did not finish in this session and must run again
  from ``8_groute.odb`` in the next.

Views and the SPEF divider
--------------------------

The views stage now writes its SPEF with ``|`` as the divider, and the
timing models, ``make check-views`` and ``make check-clock-final`` read it
so (b9e4afe). We ran ``flow/views.tcl``, ``flow/timing_model.tcl`` at SS,
TT and FF and ``scripts/check_views.tcl`` of that commit on release 1.0's
final database (r23), in a scratch folder. No STA-1650 was raised (1,001 in
each of release 1.0's model logs), ``check_views`` passed with 42 items,
and the models differ from release 1.0's in 17 (SS) and 18 (TT, FF) values:

.. code-block:: text

   ss 17 values changed, max 13.6572 ps
   tt 18 values changed, max 8.14076 ps
   ff 18 values changed, max 7.42879 ps

The changed values are the setup and hold arcs of ``scan_in`` pins whose
first flop sits behind a slot's clock gate, and the clock's tree path
(428.9 to 430.1 ps at SS). The port arcs of the functional mode come from
registers on ungated leaves and did not change.

Probe: a few nets routed again on the unchanged layout
------------------------------------------------------

To separate the ECO session's own effect from the repair's, a scratch
script (not in the flow) loaded ``9_skew.odb``, removed the wires of 29
nets named in the second run's last report (the others were new nets or
did not match), ran the ECO stage's global route, ``pin_access`` and
``detailed_route -no_pin_access`` at 8 threads, and stopped after
iteration 4:

.. code-block:: text

   Number of violations = 460     (iteration 0, 23.5 min)
   Number of violations = 54
   Number of violations = 46
   Number of violations = 35
   Number of violations = 32      (49 min in all)

None of the 32 left (24 spacing, 5 shorts, 3 end-of-line keep-outs)
involves one of the 29 nets. 20 of them sit at the kept vias of the
non-default-rule clock nets, against the rails or their neighbours, at the
same places as in the first ECO run, on a layout
that the route stage had left with no violation. So the router of a
session that routes into kept wires judges those vias differently from the
route stage, and rerouting those nets (as the second run does) is needed.
The probe also shows that an iteration over the whole block costs about
20 minutes at 8 threads however few nets are unrouted, so a clean-up round
of the ECO route costs about an hour.

