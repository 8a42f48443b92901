# iommu: scalable-mode IOMMU translation unit

`iommu` is one x86 scalable-mode IOMMU translation unit for one x16
root-complex stack of a server SoC, built flat in ASAP7 on a reduced library
at 850 MHz. It takes IOTLB misses from the root complex on a valid/ready
channel, resolves context and PASID entries through two caches, runs nested
first- and second-level walks in twelve walk slots with two paging-structure
caches, drains the invalidation queue and writes page requests to memory over
one AXI4 master. Registers are APB3. Eight SRAM macros hold the caches.

<img src="runs/r23_eco_routed.png" alt="routed layout" height="400">

The picture is the final database of run r23 after its skew stage and the
second run of its ECO stage, with fill, drawn from its GDS: cache macros on
the west edge, the paging-cache pairs at the north-east and south-east
corners, and the walk slots down the middle, where most of the wiring runs.
The routed picture of r23 before the ECO stage is runs/r23_routed.png, the
placed picture of r22 is runs/r22_placed.png, and the routed picture of the
first pass (r19) is runs/routed.png.

The design is **not signed off**. The whole `make signoff` ran from a clean
checkout (commit 20b77a6) on the final layout of run r23 (RTL 9d99846)
and ended with `SIGNOFF OPEN`: 26 checks passed, slack and electrical are
open, and the own checks passed (runs/r23_eco_calibration.rst, section
Whole sign-off run; figures in runs/signoff.csv). The walk slots select
their outputs along chains through the slot column, and the layout routes
at the platform's reserve. A skew stage puts 207 clock buffers on 146 late capture leaves,
and an ECO stage repairs on placement estimates at 1.10 times the
platform's wire RC (fitted on the routed layout) and routes the whole block
again, with no detailed-route violation after nine iterations. Setup at SS
in the functional mode misses by 65.8 ps on 521 endpoints (7.25 ns in all),
from -117.3 ps and 30.07 ns on the routed layout before those stages, and
22 pins at SS and 7 at TT and FF are over the slew limit. Every other check
of the run passes, DRC and LVS included. Both misses are listed in
signoff/pending with their figures and causes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 (sign-off `bench` 16 of 16) | `signoff run --only bench` on the bench of fd75eca |
| Testbench on the synthesized and final netlists | all pass | `gatesim` 24 of 24 | whole `make signoff` on r23 after the second ECO run |
| Mutants caught, all and control | 85% and 70% | 30 of 30 (100%) and 17 of 20 (85%); survivors 103, 111 and 112 argued equivalent (see Open) | `signoff run --only mutants` on the bench of fd75eca (same draw) |
| Coverage of lines and branches | 90% | 99.3% and 98.0% | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Translation interval times walk slots | at most 64 | 5.10 x 12 = 61.2 (large pages 5.15) | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Cells (estimate) | about 50,000 | 82,709 after synthesis, 90,636 placed, 93,278 after the tree, 93,554 at global route, 95,426 after the skew and ECO stages, at 12 slots, the allowed count nearest the estimate | run r23 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route, ECO, final, hand-off) | run r23 |
| SLVT share | at most 25% | 3.2% placed, 4.9% after the tree, 5.0% at global route, 5.2% after the ECO | run r23 |
| Utilization at start | 53% | 52.21% of the frozen 95.58 x 382.32 um core, 4:1 | floorplan check, run r23 |
| Frozen outline and the other locked goals | die 38,200 to 38,225 um2, height over width 3.99 to 4.01 | 38,212 um2 and 4.00; `goals` 5 of 5 | whole `make signoff` on r23 after the second ECO run |
| Nets across the slot region, every 20 um | at most half the free vertical tracks | 49.9% at 160 um on the placed database (50.3% in r22, 82% in r20) | `make check-cuts`, run r23 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | -194.2 ps, TNS -67.6 ns (r22 -164.6 ps) | run r23 |
| Setup and hold after the tree, placement parasitics | -59 ps or better, 0 | setup -201.0 ps (TNS -46.5 ns), hold +8.0 ps (r22 -118.9 ps) | run r23 |
| Clock tree at SS | about 350 ps insertion, 60 ps skew, 90 ps slew | after the tree: 459 to 530 ps (mean 502), 52.9 ps worst register skew, 84.6 ps worst tree pin slew (`make check-clock`); final database with its extracted parasitics: 457 to 563 ps (mean 511), 80.8 ps worst register skew with 13 of 21,413 register pairs over 60 ps, port registers within 53.6 ps of the mean, clock-gate enables +33.7 ps, 82.8 ps worst tree pin slew (`make check-clock-final`) | run r23 |
| Global route overflow | 0 at the platform's reserve | 7 tracks (5 in r22, 16,647 in r19) | run r23 |
| Setup and hold at global route parasitics, after repair | 0 | setup -47.2 ps (TNS -0.47 ns), hold +6.5 ps (r22 -34.9 ps, TNS -6.0 ns) | run r23 |
| Slew after the global route repair, SS | 320 ps | 124 pins over, worst 389 ps | run r23 |
| Detailed route | no violation | route stage: 0 after ten iterations (2 h 8 min); second ECO run's reroute: 0 after nine (52,646, 12,896, 11,243, 647, 70, 27, 21, 21, 0; 1 h 47 min at 12 threads, 38.2 GB) | run r23 |
| Setup and hold on extracted parasitics, SS | 0 | routed: setup -114.9 ps (TNS -30.3 ns), hold +0.02 ps, 855 slew or capacitance pins; first ECO run: -109.0 ps (TNS -19.8 ns), hold -0.90 ps, 224 slew pins; second ECO run: -58.0 ps (TNS -8.57 ns), hold +7.31 ps, 22 slew pins | run r23, route and ECO stage reports |
| Setup, all modes and corners | 0 | -65.8 ps at SS in the functional mode (521 of 24,767 endpoints, 7.25 ns in all; worst from a slot's read request along the slot chain into the AXI read-address skid buffer); TT, the scan mode and port outputs pass (first ECO run -116.6 ps, 780 endpoints, 21.92 ns; before the ECO -117.3 ps) | whole `make signoff` on r23 after the second ECO run |
| Hold, all modes and corners | 0 | passes at SS, TT and FF in both modes (worst +3.4 ps), pulse width passes (first ECO run: -2.7 ps at FF on one scan-shift endpoint) | whole `make signoff` on r23 after the second ECO run |
| Slew and capacitance | Liberty and SDC | 22 pins over 320 ps at SS (worst 417.1 ps, an output buffer's input), 7 at TT and 7 at FF (worst 351 ps, scan enables of the `u_entry_fill` clock gates); capacitance passes (first ECO run 221, 10 and 10; before the ECO 855, 19 and 6) | whole `make signoff` on r23 after the second ECO run |
| Clock slew at registers, TT | 60 ps | passes | whole `make signoff` on r23 after the second ECO run |
| Port register clock skew | 5% of the period | passes at every corner | whole `make signoff` on r23 after the second ECO run |
| Static IR drop | at most 2.5% per rail | VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV) | whole `make signoff` on r23 after the second ECO run |
| DRC, LVS, routing | no error class beyond a stock block's | DRC and LVS pass (DRC on 80 of 400 windows; 50,517 markers in 16 rules that stock blocks break too); routing passes (first ECO run: all three failed, its database had lost the router's patch shapes) | whole `make signoff` on r23 after the second ECO run |
| Equivalence, final to synthesized netlist | proved | passed | whole `make signoff` on r23 after the second ECO run |
| Final netlist against the RTL | proved | passed, 7 of 7 items, in 1 h 43 min; not a full proof: 27 of 37,376 compare points rest on 20,000 random cycles (completion-queue skid data and second-level cache `new_way` bits) | whole `make signoff` on r23 after the second ECO run |

Every run is in runs/runs.csv, with a record for each run that decided
something. The whole sign-off run of r23 after the second ECO run is in
runs/r23_eco_calibration.rst and its figures in runs/signoff.csv; that of
r19 is in runs/r19_signoff.rst.

## Release 1.0

Release 1.0 is the final layout of run r23, after its skew stage and the
second run of its ECO stage, as built from commit 20b77a6 (RTL 9d99846).
Its figures are those of the whole `make signoff` from a clean checkout of
that commit (runs/signoff.csv and the table above). **It is not signed
off.** Setup at SS in the functional mode misses by 65.8 ps, and 22 pins
miss the slew limit at SS (7 at TT and FF). Three different repairs have
missed each, and both stand in signoff/pending with their figures and
causes (see Open). `signoff run --release` was not run, because it allows
nothing open.

The release contains the RTL and its testbench, the constraints of the
functional and scan modes, the flow and the library set-up script, and the
hand-off views that `make views` builds from the final database: GDS with
fill, LEF abstract, Liberty at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. The views are built, not
committed, and `make check-views` passed on them. doc/integration.rst
describes the views and how the block connects.

## RTL freeze

The RTL was frozen at commit 2b7a003 with a die of 97.74 x 390.96 um and a
core of 95.58 x 382.32 um. It was changed once since, at commit aeefa59,
for the slot output chains, whose reason is the congestion of the first
pass (records r19, r20 and r20_centre_band_probes). The function and every
cycle count are unchanged, and the outline stays frozen: the chained RTL
fills it to 52.10% at the start. An RTL change needs a reason from a
report, a review finding or a failing test, recorded with it. The floorplan
check holds the frozen outline, and the locked limits hold its area and
aspect.

## Status

Closed so far:

- Specification (doc/interface.rst) and plan (doc/plan.rst), protocol models
  (doc/models.rst, `make model`), design review table
  (doc/design_review.rst).
- Full RTL at 12 walk slots, and a self-checking testbench with a reference
  model, written from the specification. Every review finding that a bench
  run can cover is named at its run.
- Reduced library, library check, constraints for the func and scan modes,
  floorplan, power grid, scan insertion by odb script (eight chains),
  placement with the walk slots in index order, a designed clock tree,
  global and detailed routing, fill and GDS.
- Walk slot outputs selected along chains through the slot column, so the
  middle of the strip routes at the platform's reserve (run r22), and the
  detailed route ends with no violation (run r23).
- Paging-cache start table: a walk whose non-leaf entries are all cached
  reads only its leaf entries, as the Interface specification (section
  Caches) asks; the bench run `leaf_reads` passes (RTL 9d99846).
- Own checks: floorplan and scan targets with the frozen outline, library,
  four-state reset simulation on RTL and netlists, scan shift through every
  chain. On the final layout of r23 after the second ECO run all pass
  (`make check-final`: library on six netlists, four-state on the final
  netlist, shift through all eight chains in 340 s, floorplan 25 of 25).
  Each has been seen to fail on a bad input (runs/own_checks_bad_inputs.rst).

Open:

- Setup at SS in the functional mode misses by 65.8 ps (521 endpoints,
  7.25 ns). 268 endpoints take a slot's request across the strip and along
  the slot chain into the AXI registers, the AXI master's ID tables and
  skid buffers, and the paging caches' `queued_key` and `new_way`. 240
  take `context_result_valid` from one register into all twelve slots. The
  skew stage leaves every clock leaf that clocks a port register alone, to
  keep port registers in the port window. Three repairs have missed it: at
  global-route parasitics in the route stages (-117.3 ps), on placement
  estimates in the first ECO run (-116.6 ps), and on estimates at 1.10
  times the platform's wire RC with a 10 ps margin in the second (-65.8
  ps). That repair reached -2.0 ps on its estimates and not its margin.
  The next step is at the cause: a register stage in the request chains
  (a read that has left its slot must never be dropped there), and a copy
  of the result-valid register for each group of slots.
- Slew: 22 pins over 320 ps at SS (worst 417.1 ps at an output buffer's
  input) and 7 at TT and FF, the scan enables of the `u_entry_fill` clock
  gates (worst 351 ps). A uniform wire RC scale finds about half the slew
  pins that extraction finds (runs/r23_eco_calibration.rst).
- Incremental rerouting of only the changed nets did not work (2.16
  million violations in its first iteration), so the ECO routes the whole
  block again, about two hours.
- Release 1.0 went out from this layout without sign-off (see Release 1.0).
- The clock tree's insertion delay is 511 ps on average at SS on the final
  database (502 ps after the tree), against the aim of about 350 ps, and 13
  register pairs are more than 60 ps apart.
- The hand-off views are built and checked from the final database of r23
  (`make views`, `make check-views`: every item passed); doc/integration.rst
  gives their figures.
- Survivor 31 of the draw on 9d99846 (a slot that leaves its second-level
  probe wait without draining the probe result, in slot 8) is caught by the
  invalidate run, whose climbing-probe case now runs in every slot.
  Survivors 103, 111 and 112 are argued equivalent from the RTL. This is an
  argument and not a proof. With each of them on, the port trace of every
  run matches the unmutated design's cycle for cycle.
  - 103, slot 9 keeps `table_writable` from its previous walk when a
    first-level or nested walk has read its PASID entry from memory. A
    nested walk sets the flag again from its first-level probe hit, or from
    the second-level walk of its first table, before any first-level entry
    is checked. A first-level-only walk only copies the flag into the
    first-level cache, where only a nested walk of the same DID and PASID
    can read it. It is equivalent only while the rule of the Interface
    specification (section Caches) on sharing a DID and PASID holds. A
    scratch case that breaks the rule ends with fault 0x21 where the design
    gives 0x19.
  - 111, slot 7 clears `fill_after_translation` in the cycles of its
    first-level probe wait that carry no result, instead of in the result's
    cycle. A result reaches the slot two cycles after it enters the wait at
    the earliest (three in the south half), and the drain keeps the result
    of an abandoned probe out of any later wait. The flag is read only in
    the second-level walk that follows the wait, and a walk restarted
    during the wait passes the wait again first.
  - 112, slot 11 loads `second_read` while the core reset is asserted. The
    reset leaves the slot idle, and every walk writes the flag at its
    second-level probe result before an entry check or a fill reads it.
  Survivors 91, 98 and 104 of the draw before the slot chains were argued
  equivalent from the RTL and watched with a scratch monitor.
- The four-state check reads the RTL through Yosys, because Icarus cannot
  compile some of its constructs.

## Using it

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/iommu.toml --only lock,design,bench,coverage,mutants` |
| `make setup` | Derives the reduced library into `build/lib` |
| `make synth floorplan pdn scan place` | Flow through global placement |
| `make early` | `signoff run --early` on the placed database |
| `make placed` | Detailed placement and repair, timing at SS |
| `make cts groute route skew eco final gds` | Clock tree, global and detailed routing, useful skew, post-route ECO, fill, GDS |
| `make signoff` | Every stage to GDS, the whole `signoff run`, then the own checks on the final layout (`SIGNOFF_FLAGS=--record` records its figures) |
| `make check-floorplan check-library` | Floorplan, scan and library targets |
| `make check-xprop check-scan check-units` | Four-state reset check, scan shift, unit checks |
| `make check-cuts check-clock check-clock-final` | Nets across the slot region, and the clock tree report on the tree database and on the final database |
| `make views check-views` | Hand-off views from the final database, and their check |
| `make model` | Protocol models in rumur (outside CI, about 5 minutes) |

`.ci/run` runs the test, the unit checks, the flow through global placement,
the early sign-off run and the floorplan and library checks.

Tools needed: the `signoff` command, which is the project's sign-off;
OpenROAD and OpenSTA; Yosys with read_slang; Verilator; Icarus Verilog;
rumur (Debian package, for `make model`); and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` is a scratch folder, and
every result is rebuilt from the committed files.

## Documents

- doc/plan.rst: clocks, units, budgets and floorplan
- doc/interface.rst: ports, memory formats, registers and ordering
- doc/models.rst: protocol models of the invalidation ordering
- doc/design_review.rst: review findings and what covers each
- runs/: run table (runs.csv) and run records
