r23: start table and read-cycle lookup
======================================

The layout run of RTL 9d99846, whose paging caches keep a start table by
DID and PASID mix and 1 GB region and read it in the probe's read cycle
(doc/plan.rst, section Paging-cache start level). Flow files are those of
r22, and the placement, tree and global route repeat at the same thread
counts (4, 4, 8). Synthesis to global route took 1 h 29 min (synthesis
4 min, placed stage 13 min, tree 36 min, global route 27 min).

Why the run
-----------

Run r22 ended the tree at -118.9 ps. Its worst paths ran from a slot's
probe request through the paging-cache arbiter, back along the slot chain
and then through the start-level lookup and key masking into the queued
key (about 240 ps after the chain). The new RTL keeps the raw key in the
queue and does the lookup in the read cycle. The bench's `leaf_reads` run,
which failed on the r22 RTL, passes on this one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (RTL aeefa59)
     - r23 (RTL 9d99846)
   * - Cells after synthesis, placed, tree, global route
     - 82,005, 89,942, 92,816, 93,218
     - 82,709, 90,636, 93,278, 93,554
   * - Utilization at start (floorplan check)
     - 52.10%
     - 52.21%
   * - Worst cut on the placed database
     - 50.3% (160 um)
     - 49.9% (160 um)
   * - Placed setup WNS and TNS, ideal clocks
     - -164.6 ps, -47.9 ns
     - -194.2 ps, -67.6 ns
   * - Setup after the tree, placement parasitics
     - -118.9 ps, -9.15 ns
     - -201.0 ps, -46.5 ns
   * - Hold after the tree
     - +6.4 ps
     - +8.0 ps
   * - Global route overflow (first route, second route)
     - 2 and 5 tracks
     - 6 and 7 tracks
   * - Setup and hold at global route parasitics, after repair
     - -34.9 ps (TNS -6.0 ns), +5.9 ps
     - -47.2 ps (TNS -0.47 ns), +6.5 ps
   * - Slew over 320 ps after the global route repair
     - about 45 pins, worst 361 ps
     - 124 pins, worst 389 ps
   * - SLVT share at global route
     - 5.9%
     - 5.0%

The floorplan check passes all 25 items on the r23 placement, the slot order
included (median heights from 283 um for slot 0 down to 109 um for slot 11).
The clock report on the tree database: insertion delay 459 to 530 ps (mean
502 ps), worst register skew 52.9 ps (122.8 ps with OCV and CRPR), port
registers at most 43.0 ps from the mean (none of 1,263 over 58.8 ps).

What the figures say
--------------------

The probe key path left the top of the list, but the tree's figure got
worse, for two reasons that the reports show:

- The worst path after the tree runs in the PASID cache, from
  ``pending_sid[1]`` to ``victim`` (-201 ps). Hold repair put a 171 ps hold
  buffer (``hold8853``, HB4xp67) at the start of that flop's fanout, which
  also feeds the setup path. At placement the same path was at -194 ps with
  ideal clocks, so it was already long in this placement.
- The probe path is still at -171 ps at placement: the choice from the
  arbiter at the north end travels to slot 11 at the south end (about 300 ps
  of wire buffers) before the chain runs back north. The start lookup was
  only the last part of it.

Global route repair brings both groups down, and the run ends the global
route at -47.2 ps with a TNS about thirteen times lower than r22's. The worst path
there is a write request through the AXI write arbiter and the chain into
an ``axi_wdata`` port register, which is clocked 96 ps before the launching
slot flop, since output port registers sit on the early side of the port
window.

Detailed route
--------------

The detailed route ran on the global route database at 12 threads with
nothing else beside it, with the settings of flow/droute.tcl (ten
iterations, seed 1). It ended with no violation after 2 h 8 min (pin access
6.5 min, routing 1 h 59 min, peak memory 34.9 GB).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 53,534 (18,900 M2 end-of-line keep-outs, 5,333 M2 shorts)
     - 28
   * - 1
     - 12,843
     - 33
   * - 2
     - 11,237
     - 27
   * - 3
     - 581
     - 15
   * - 4
     - 67
     - 3
   * - 5 to 9
     - 36, 29, 26, 26, 0
     - 13 together

The route has 1,115,085 um of wire and 1,290,517 vias. The first three
iterations follow r22's (51,619 and 12,223 after iterations 0 and 1 at 8
threads), so the r22 route would likely have converged the same way; it was
stopped in its third iteration to free the machine for this one.

Post-route ECO
--------------

The ECO stage (flow/eco.tcl at commit of this record) stopped in its first
repair. Its figures on the extracted parasitics of the routed database, at
SS with ``scan_en`` held low for setup and free for hold::

    eco: before repair
    tns max -30276.84
    wns max -114.93
    worst slack min 0.02

and 855 pins over the slew or capacitance limits (worst 491.7 ps at
``u_context_cache.entry_write_data[30]``). Setup lost about 68 ps from the
global route's figure (-47.2 ps), so the global route's parasitics are
optimistic here, while hold held.

``repair_design`` then stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_walker.slot[6].u_slot/first_fill_fields[112]$_DFFE_PP_/QN' and net
    'u_walker.slot[6].u_slot/_0263_' at grid (40185, 178695): found route to 3
    pins, expected 4

The stage routes globally in its own session so that the resizer can
estimate the nets it changes, and this global route, made over a design
that already has its detailed wires, left a net with a pin unreached. Two
trials on the r19 routed database led to this form of the stage, both
with the repair cut short:

- Without a global route in the session, ``repair_timing`` crashed in
  ``makeBufferedNetGroute`` (a segmentation fault) on its first buffer,
  even after ``estimate_parasitics -placement``: the guides stored in the
  database make the resizer take its estimates from global routes.
- With the global route, sizing (894 cells), buffering (2) and hold
  buffers (35) went through, and 4,621 nets were marked for rerouting, but
  none of them still had a wire to remove, and the detailed router's track
  assignment then worked through 577,691 vertical and 440,728 horizontal
  guide segments, about what a full route has. The trial was stopped in
  its first iteration, so whether the kept nets' wires survived is not
  known.

A third form clears the stored guides before the repair, so that the
resizer estimates the nets it changes from placement, and routes globally
only after the changed nets have lost their wires. It ran on a copy of the
r23 routed database in a separate folder at 6 threads, beside the sign-off
probe below:

- ``repair_design`` inserted 252 buffers in 173 nets over the slew limit
  and resized 51 cells.
- Setup repair (placement estimates for the changed nets) went from
  -114.9 ps to -20.3 ps, with 6 endpoints and 49 ps of TNS left: 25
  buffers, 590 cells resized (313 of them Vt swaps), 39 pin swaps, 4
  buffers removed.
- Hold repair found 13 endpoints and added 12 hold buffers (+5.4 ps).
- Legalization moved cells by 208.9 um in all (7.2 um at most).
- 2,450 nets were marked, 2,161 wires removed. The detailed router's track
  assignment then worked through 18,752 vertical and 14,687 horizontal
  guide segments, against 577,691 and 440,728 in the full-route trial, so
  it routed only the changed nets.

The trial was killed by the kernel's out-of-memory handler in the first
iteration of that route (17.5 GB resident, with the sign-off probe and a
CI rehearsal beside it), so its result is not known. flow/eco.tcl now has
this form. It has not run to its end.

The stage then ran through make on r23 at 12 threads with the machine to
itself. It repeated the trial's figures exactly up to the detailed route
(252, 25 and 12 buffers, 2,450 nets marked, 93,143 routed nets kept, the
same track assignment). Its first routing iteration reported 10% done,
with no violation, 8 minutes in. That is slower than the full route's
first iteration (28 minutes for all of it), so the incremental route seems
to visit every routing box. That run ended with the session that started
it, and the stage ran again from the start with the machine to itself. It
repeated the same figures up to the detailed route, whose first iteration
then reported::

    Completing 10% with 0 violations.      elapsed time = 00:01:57
    Completing 20% with 0 violations.      elapsed time = 00:05:54, memory = 36819.20 (MB)
    Completing 30% with 2164012 violations. elapsed time = 00:07:56, memory = 42434.45 (MB)

The full route of the same layout had 12,078 violations at the same point
of its first iteration, with 21 GB. With 47 GB on the machine the route
would have been killed for memory before its iteration ended, and the
count shows that the kept wires were not kept as a clean frame for the
changed nets: with new guides for every net from the session's own global
route, the router treats the old wires as conflicts. The run was stopped
there. Its log is kept in the build folder as ``9_eco_form3_run2.log``.

The fourth form of the stage (see below) routes every signal net again
from the repaired placement, as the route stages do.

Useful skew and the fourth form of the ECO stage
------------------------------------------------

Reading the failing endpoints of the routed layout by capture leaf
(SS, extracted parasitics, ``scan_en`` low) showed the cause of most of
the setup miss: 263 clock leaves capture a failing register-to-register
path, and on the worst of them the capture clock arrives 80 to 120 ps
before the launch clock (``clk_skew`` 78 to 100 ps after CRPR), while the
paths that the same registers launch keep 60 to 280 ps. The worst were
the paging caches' ``new_way`` leaves (worst -114.9 ps, launch side
+261.1 ps, hold +57.0 ps at SS and +17.1 ps at FF), then slot registers
loaded from the context result, and the first-level cache's
``queued_key``.

The skew stage (flow/skew.tcl, make target ``skew``, 12 threads) judged
every one of the 263 leaves on that timing and then inserted
``BUFx4f_ASAP7_75t_R`` buffers:

- 146 leaves buffered, 61 with two buffers and 85 with one, 207 buffers;
- 73 leaves left alone because they clock a port register;
- 44 left alone because the paths that they launch have no room
  (for example the slot 10 and slot 11 leaves, whose registers also
  launch failing paths).

Three tries with the buffers inserted and timing queried in one session
failed: OpenSTA crashed in ``Tag::cmp`` on the first timing query after an
insertion, lost every clock after ``sta::network_changed`` (setup and
hold read 0 everywhere, so that repair found nothing to do; that run was
stopped before it routed), and failed to find nets by names with escaped
brackets. The stage now only inserts and writes ``9_skew.odb``, and the
ECO stage reads it in a new session and estimates the 353 nets of the
buffers (which lose their wires) from placement.

On the ECO stage's first report, with the buffers in and before any
repair, setup at SS went from -114.9 ps (TNS -30.28 ns) to -100.5 ps (TNS
-13.42 ns), where the worst endpoints are now port-register paths, and
hold to -20.5 ps. The repair that followed (first run of this form, which
stopped later in legalization, see below):

- ``repair_design``: 252 buffers in 173 nets over the slew limit, 51
  cells resized (as in form three);
- setup: 466 endpoints, ended at +0.004 ps with none failing on the
  stage's estimates (16 buffers, 309 cells resized, 169 of them Vt swaps,
  35 pin swaps, 2 buffers removed);
- hold: 356 endpoints, 352 hold buffers, -20.5 ps (TNS -820.5 ps) to
  +5.0 ps in one round.

Legalization then stopped on ``DPL-0033``: the 207 skew buffers stood
where ``insert_buffer`` had put them, off the site grid, and the stage had
locked them as untouched cells. The stage now legalizes them with the new
cells, and ran again from its start.

The second run of this form (make target ``eco`` at 12 threads, alone on
the machine) legalized 1,171 added, resized or moved cells, removed all
95,160 signal wires, routed globally with 5 overflowing routing cells
(7 in r23's global route stage) and routed in detail to no violation
after eight iterations (53,572, 12,515, 11,370, 666, 49, 3, 3, 0), in about
2 hours. On its own extraction of the routed result, at SS::

    tns max -19761.43
    wns max -109.00
    worst slack min -0.90

with 224 pins over the 320 ps slew limit (worst 512.6 ps at
``_48185_/A1``), against 855 before the ECO. TNS fell to two thirds,
but the worst path hardly moved: the worst endpoints are port registers,
which useful skew leaves alone, and every figure that the repair reached
on placement estimates for the nets it changed (+0.004 ps setup, +5.0 ps
hold, no slew pin over) was lost once the whole block was routed again.
The library check on the ECO netlist passed (removed cells 0, SLVT 4,819,
5.1%). A second round of repair on the routed parasitics is the next
step; it has not run.

Whole sign-off run after the skew and ECO stages
------------------------------------------------

``make signoff OUT=build/r23 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of 9dbe256 whose build folder held r23's stage databases, so that
no stage reran (their input hashes matched), at ``-j 8``. Final and GDS had
been made from the ECO database just before (2.5 minutes). The run's
verdicts, with the pending rows of 9dbe256:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench (16), placement, equiv,
       crossings, coverage, gatesim (24), parasitics, corners, grid,
       power, mutants, exceptions, clocks, constrained, sdc, macros, ir
     - pass
   * - slack
     - open: setup -116.6 ps at SS in the functional mode, 780 of 24,767
       endpoints, 21.92 ns in all, worst from
       ``u_walker.slot[0].u_slot/completion_request`` to ``rc_cpl_did[0]``;
       hold -2.7 ps at FF in both modes on one endpoint, from
       ``u_walker.invalidation_far[14]`` to the scan input of
       ``u_walker.slot[6].u_slot/second_level[2]``
   * - electrical
     - open: slew, 221 pins at SS (worst 512.6 ps at ``_48185_/A1``), 10
       at TT, 10 at FF in both modes; capacitance passes
   * - lvs
     - fail: ``gds/wires``, 7 wires, vias or pins of the database missing
       from the GDS, all on M2 (80.934 121.383, 33.054 182.475, 37.056
       183.015, 56.994 185.643, 56.994 232.785 um and 2 more)
   * - drc
     - fail: the same 7 shapes, and six rule classes that stock blocks do
       not break, on 80 of the die's 400 windows: V1.M2.EN.2 24,353
       markers, M3.S.6 3,829, M2.S.6 1,228, V1.S.3 172, M2.S.2 12, M4.S.2 4
   * - clocks
     - pass, port skew and clock slew included
   * - ir
     - pass: VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV)
   * - routing
     - fail: corner spacing on M2 to M7 (2,851, 11,491, 5,673, 393, 10 and
       2), end-of-line rules on M2 to M4, metal spacing on M2 (2), with
       the note "no wire has a patch: extract_parasitics drops them, so
       write the database and the DEF before it"

The ``rtl`` check (final netlist against the RTL) was still running 1 h
38 min into the run, after every other check had ended, so the run's
verdict line, its recorded figures (runs/signoff.csv) and the project's own
checks that ``make signoff`` runs after it were not available when this
record was committed. Its verdict is already SIGNOFF FAIL from lvs, drc and
routing.

Cause of the three new failures: the ECO stage wrote its database after
its report's ``extract_parasitics``, which drops the detailed router's
patch shapes from the wires. The route stage writes before any
extraction, and its DEF carries 185,349 ``RECT`` patch shapes; the ECO's
DEF has none. The missing patches account for the V1 enclosure and corner
spacing markers, and for the 7 wire ends that LVS misses (for example net
``_02252_``, whose M2 wire ends 3 nm past its last via with no extension,
where the patch belonged). flow/eco.tcl now writes its database before
extraction. The stage has not run again: it takes about 2 h 30 min with
its full reroute, which did not fit in the session after this run.

Sign-off probe without the ECO
------------------------------

To see where the routed layout stands at sign-off, the final stage (fill)
and the GDS were run on a copy of the routed database in a separate folder,
without the ECO stage, and the sign-off command ran on them with
``--only layout,decks,timing,equiv,rtl,structure`` at 12 threads. This is a
probe, not the flow. Its verdicts (the ``rtl`` check was still running
when this record was written):

.. list-table::
   :header-rows: 1

   * - Check
     - r19 sign-off
     - r23 probe
   * - structure, placement, grid, equiv, macros, corners, parasitics
     - pass
     - pass
   * - power, ir
     - pass
     - pass
   * - routing
     - 87,380 shorts and spacing violations
     - pass
   * - drc
     - 19 rule classes beyond a stock block's
     - pass (50,470 markers in 16 rules that stock blocks break too, on
       80 of 400 windows)
   * - lvs
     - 1,589 shorts
     - pass
   * - clocks
     - port skew 122 ps, clock slew 545.7 ps at TT
     - pass
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - slack
     - setup -618 ps SS, -178 ps TT, outputs -123 ps, hold -66 to -89 ps
     - setup -117.3 ps at SS in the functional mode (1,055 of 24,767
       endpoints, 30.07 ns in all); setup at TT, outputs, hold at every
       corner and pulse width pass
   * - electrical
     - 9,765 slew pins at SS, 70 capacitance pins
     - slew 855 pins at SS (worst 491.7 ps), 19 at TT, 6 at FF;
       capacitance passes

The worst setup path runs from ``u_walker.slot[6].u_slot/second_fill_request``
through the second-level fill arbiter and the slot chain into
``u_sl_cache.new_way[55]``. Both remaining classes are what the ECO stage
is for.
