# iommu: scalable-mode IOMMU translation unit

`iommu` is one x86 scalable-mode IOMMU translation unit for one x16
root-complex stack of a server SoC, built flat in ASAP7 on a reduced library
at 850 MHz. It takes IOTLB misses from the root complex on a valid/ready
channel, resolves context and PASID entries through two caches, runs nested
first- and second-level walks in twelve walk slots with two paging-structure
caches, drains the invalidation queue and writes page requests to memory over
one AXI4 master. Registers are APB3. Eight SRAM macros hold the caches.

<img src="runs/r23_eco_routed.png" alt="routed layout" height="400">

The picture is the final database of run r23 after its skew and ECO
stages, with fill, drawn from its GDS: cache macros on the west edge, the
paging-cache pairs at the north-east and south-east corners, and the walk
slots down the middle, where most of the wiring runs. The routed picture
of r23 before the ECO stage is runs/r23_routed.png, the placed picture of
r22 is runs/r22_placed.png, and the routed picture of the first pass (r19)
is runs/routed.png.

The design is **not signed off**. The whole `make signoff` ran from a clean
checkout on the final layout of run r23 (RTL 9d99846, flow 9dbe256) and
ended with `SIGNOFF FAIL` (runs/r23_start_table.rst, section Whole sign-off
run). The walk slots select their outputs along chains through the slot
column, and the layout routes at the platform's reserve. A skew stage puts
207 clock buffers on 146 late capture leaves and an ECO stage repairs and
routes the whole block again, with no detailed-route violation after eight
iterations. Against the routed layout before those stages, setup at SS
went from -117.3 to -116.6 ps with TNS from 30.07 to 21.92 ns, and slew
pins at SS from 855 to 221; hold at FF misses by 2.7 ps on one endpoint.
The bench, gate-level simulation, coverage, mutants, equivalence, clocks,
IR drop, power and the SDC checks pass. The ECO stage wrote its database
after extraction, which drops the detailed router's patch shapes, so
DRC, LVS and the routing check fail where the layout before it passed;
the stage is fixed and has not run again. Every miss is listed in
signoff/pending with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 (sign-off `bench` 16 of 16) | `signoff run --only bench` on the bench of fd75eca |
| Testbench on the synthesized and final netlists | all pass | `gatesim` 24 of 24 | whole `make signoff` on r23 after the skew and ECO stages |
| Mutants caught, all and control | 85% and 70% | 30 of 30 (100%) and 17 of 20 (85%); survivors 103, 111 and 112 argued equivalent (see Open) | `signoff run --only mutants` on the bench of fd75eca (same draw) |
| Coverage of lines and branches | 90% | 99.3% and 98.0% | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Translation interval times walk slots | at most 64 | 5.10 x 12 = 61.2 (large pages 5.15) | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Cells (estimate) | about 50,000 | 82,709 after synthesis, 90,636 placed, 93,278 after the tree, 93,554 at global route, 94,379 after the skew and ECO stages, at 12 slots, the allowed count nearest the estimate | run r23 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route, ECO, final, hand-off) | run r23 |
| SLVT share | at most 25% | 3.2% placed, 4.9% after the tree, 5.0% at global route, 5.1% after the ECO | run r23 |
| Utilization at start | 53% | 52.21% of the frozen 95.58 x 382.32 um core, 4:1 | floorplan check, run r23 |
| Nets across the slot region, every 20 um | at most half the free vertical tracks | 49.9% at 160 um on the placed database (50.3% in r22, 82% in r20) | `make check-cuts`, run r23 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | -194.2 ps, TNS -67.6 ns (r22 -164.6 ps) | run r23 |
| Setup and hold after the tree, placement parasitics | -59 ps or better, 0 | setup -201.0 ps (TNS -46.5 ns), hold +8.0 ps (r22 -118.9 ps) | run r23 |
| Clock tree at SS | about 350 ps insertion, 60 ps skew, 90 ps slew | 459 to 530 ps (mean 502), 52.9 ps worst register skew, 84.6 ps worst tree pin slew | `make check-clock`, run r23 |
| Global route overflow | 0 at the platform's reserve | 7 tracks (5 in r22, 16,647 in r19) | run r23 |
| Setup and hold at global route parasitics, after repair | 0 | setup -47.2 ps (TNS -0.47 ns), hold +6.5 ps (r22 -34.9 ps, TNS -6.0 ns) | run r23 |
| Slew after the global route repair, SS | 320 ps | 124 pins over, worst 389 ps | run r23 |
| Detailed route | no violation | route stage: 0 after ten iterations (2 h 8 min); ECO stage's reroute: 0 after eight (53,572, 12,515, 11,370, 666, 49, 3, 3, 0; 1 h 51 min at 12 threads, 37.8 GB) | run r23 |
| Setup and hold on extracted parasitics, SS | 0 | routed: setup -114.9 ps (TNS -30.3 ns), hold +0.02 ps, 855 slew or capacitance pins; after the skew and ECO stages: setup -109.0 ps (TNS -19.8 ns), hold -0.90 ps, 224 slew pins | run r23, route and ECO stage reports |
| Setup, all modes and corners | 0 | -116.6 ps at SS in the functional mode (780 of 24,767 endpoints, 21.92 ns in all; worst from a slot's completion request into a port register); TT and port outputs pass (before the ECO -117.3 ps, 1,055 endpoints, 30.07 ns) | whole `make signoff` on r23 after the skew and ECO stages |
| Hold, all modes and corners | 0 | -2.7 ps at FF in both modes, one scan-shift endpoint (`u_walker.slot[6].u_slot/second_level[2]` SI); SS, TT and pulse width pass (before the ECO all passed) | whole `make signoff` on r23 after the skew and ECO stages |
| Slew and capacitance | Liberty and SDC | 221 pins over 320 ps at SS (worst 512.6 ps), 10 at TT, 10 at FF; capacitance passes (before the ECO 855, 19 and 6) | whole `make signoff` on r23 after the skew and ECO stages |
| Clock slew at registers, TT | 60 ps | passes | whole `make signoff` on r23 after the skew and ECO stages |
| Port register clock skew | 5% of the period | passes at every corner | whole `make signoff` on r23 after the skew and ECO stages |
| Static IR drop | at most 2.5% per rail | VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV) | whole `make signoff` on r23 after the skew and ECO stages |
| DRC, LVS, routing | no error class beyond a stock block's | all three fail after the ECO stage, whose database lost the router's patch shapes: DRC in six rule classes (V1.M2.EN.2 24,353, M3.S.6 3,829, M2.S.6 1,228, V1.S.3 172, M2.S.2 12, M4.S.2 4 markers on 80 of 400 windows), LVS `gds/wires` with 7 M2 wire ends missing from the GDS, routing with corner spacing on M2 to M7; all passed on r23's routed layout before the ECO stage | whole `make signoff` on r23 after the skew and ECO stages |
| Equivalence, final to synthesized netlist | proved | passed | whole `make signoff` on r23 after the skew and ECO stages |
| Final netlist against the RTL | proved | still running when this table was committed (r19: failed, from the recoded `read_kind` register of r19's synthesis, fixed since) | whole `make signoff` on r23 after the skew and ECO stages |

Every run is in runs/runs.csv, with a record for each run that decided
something. The whole sign-off run of r19 is in runs/r19_signoff.rst and its
figures in runs/signoff.csv.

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
  chain. On the routed r19 layout all pass (`make check-final`: library on
  five netlists, four-state on the final netlist, shift through all eight
  chains in 348 s, floorplan). Each has been seen to fail on a bad input
  (runs/own_checks_bad_inputs.rst).

Open:

- Setup at SS misses by 116.6 ps (780 endpoints). Useful skew took TNS
  down by a third, but it leaves port registers in the port window, and
  the worst paths now end at them (a slot's completion and write requests
  into the `rc_cpl` and `axi_wdata` registers). The ECO's repair reached
  +0.004 ps on placement estimates for the nets it changed, and lost it
  when the whole block was routed again. A second repair round on the
  routed parasitics has not run.
- Slew: 221 pins over the limit at SS; hold: one scan-shift endpoint at FF
  by 2.7 ps. Both come from repair on estimates before the reroute.
- DRC, LVS and the routing check: the ECO's layout lost the detailed
  router's patch shapes, because the stage wrote its database after
  `extract_parasitics`, which drops them (sign-off's routing check says so
  in a note). Sign-off then found six DRC rule classes beyond a stock
  block's, 7 M2 wire ends missing from the GDS and corner-spacing
  violations on M2 to M7. The routed layout before the ECO passed all
  three. flow/eco.tcl now writes the database before extraction; the
  stage has not run again since (about 2 h 30 min).
- Incremental rerouting of only the changed nets did not work (2.16
  million violations in its first iteration), so the ECO routes the whole
  block again, about two hours.
- The whole sign-off does not pass, so release 1.0 is not marked.
- The clock tree's insertion delay is 502 ps on average at SS, against the
  aim of about 350 ps.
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
| `make check-cuts check-clock` | Nets across the slot region, and the clock tree report |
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
