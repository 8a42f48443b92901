# iommu: scalable-mode IOMMU translation unit

`iommu` is one x86 scalable-mode IOMMU translation unit for one x16
root-complex stack of a server SoC, built flat in ASAP7 on a reduced library
at 850 MHz. It takes IOTLB misses from the root complex on a valid/ready
channel, resolves context and PASID entries through two caches, runs nested
first- and second-level walks in twelve walk slots with two paging-structure
caches, drains the invalidation queue and writes page requests to memory over
one AXI4 master. Registers are APB3. Eight SRAM macros hold the caches.

<img src="runs/r23_routed.png" alt="routed layout" height="400">

The picture is the routed database of run r23 with fill, drawn from its
GDS: cache macros on the west edge, the paging-cache pairs at the
north-east and south-east corners, and the walk slots down the middle,
where most of the wiring runs. The placed picture of r22 is
runs/r22_placed.png, and the routed picture of the first pass (r19) is
runs/routed.png.

The design is **not signed off**. The first pass went from synthesis to a
routed GDS and through the whole `signoff run` in both modes (run r19,
`SIGNOFF FAIL`: 21 checks passed, 7 failed), but the middle of the strip
could not be routed. The walk slots now select their output buses along
chains through the slot column, the paging caches keep a start table that
keeps walks to their leaf reads, and run r23 (RTL 9d99846) routes with no
detailed-route violation after ten iterations (2 h 8 min at 12 threads).
Setup on its extracted parasitics is -114.9 ps, and the post-route ECO stage
that should repair it has not yet run to its end (runs/r23_start_table.rst).
The whole sign-off has not run on r23. A sign-off probe on its routed layout
without the ECO stage passes routing, DRC, LVS, hold, clocks, IR drop and
equivalence, and misses setup at SS (-117.3 ps) and slew (855 pins at SS);
the sign-off rows below come from that probe, or from r19 where they say so.
Every miss is listed in signoff/pending with its figure.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 (sign-off `bench` 16 of 16) | `signoff run --only bench` on the bench of fd75eca |
| Testbench on the synthesized and final netlists | all pass | `gatesim` 24 of 24 | run r19 sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30 (100%) and 17 of 20 (85%); survivors 103, 111 and 112 argued equivalent (see Open) | `signoff run --only mutants` on the bench of fd75eca (same draw) |
| Coverage of lines and branches | 90% | 99.3% and 98.0% | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Translation interval times walk slots | at most 64 | 5.10 x 12 = 61.2 (large pages 5.15) | `signoff run --only lock,design,bench,coverage,mutants` on 9d99846 |
| Cells (estimate) | about 50,000 | 82,709 after synthesis, 90,636 placed, 93,278 after the tree, 93,554 at global route, at 12 slots, the allowed count nearest the estimate | run r23 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route) | run r23 |
| SLVT share | at most 25% | 3.2% placed, 4.9% after the tree, 5.0% at global route | run r23 |
| Utilization at start | 53% | 52.21% of the frozen 95.58 x 382.32 um core, 4:1 | floorplan check, run r23 |
| Nets across the slot region, every 20 um | at most half the free vertical tracks | 49.9% at 160 um on the placed database (50.3% in r22, 82% in r20) | `make check-cuts`, run r23 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | -194.2 ps, TNS -67.6 ns (r22 -164.6 ps) | run r23 |
| Setup and hold after the tree, placement parasitics | -59 ps or better, 0 | setup -201.0 ps (TNS -46.5 ns), hold +8.0 ps (r22 -118.9 ps) | run r23 |
| Clock tree at SS | about 350 ps insertion, 60 ps skew, 90 ps slew | 459 to 530 ps (mean 502), 52.9 ps worst register skew, 84.6 ps worst tree pin slew | `make check-clock`, run r23 |
| Global route overflow | 0 at the platform's reserve | 7 tracks (5 in r22, 16,647 in r19) | run r23 |
| Setup and hold at global route parasitics, after repair | 0 | setup -47.2 ps (TNS -0.47 ns), hold +6.5 ps (r22 -34.9 ps, TNS -6.0 ns) | run r23 |
| Slew after the global route repair, SS | 320 ps | 124 pins over, worst 389 ps | run r23 |
| Detailed route | no violation | 0 after ten iterations (53,534, 12,843, 11,237, 581, 67, 36, 29, 26, 26, 0), 2 h 8 min at 12 threads | run r23 |
| Setup and hold on extracted parasitics of the routed database, SS | 0 | setup -114.9 ps (TNS -30.3 ns), hold +0.02 ps; 855 pins over the slew or capacitance limits (worst 491.7 ps); the ECO stage stopped before repairing | run r23, ECO stage log |
| Setup, all modes and corners | 0 | -117.3 ps at SS in the functional mode (1,055 of 24,767 endpoints); TT and port outputs pass (r19: -618 ps at SS, -178 ps at TT) | sign-off probe on r23's routed layout without the ECO stage (`--only layout,decks,timing,equiv,rtl,structure`) |
| Hold, all modes and corners | 0 | passes at SS, TT and FF in both modes, pulse width too (r19: -89 ps at FF) | same probe |
| Slew and capacitance | Liberty and SDC | 855 pins over 320 ps at SS (worst 491.7 ps), 19 at TT, 6 at FF; capacitance passes (r19: 9,765 and 70) | same probe |
| Clock slew at registers, TT | 60 ps | passes (r19: 41 of 11,463 pins over on shorted clock nets) | same probe |
| Port register clock skew | 5% of the period | passes at every corner (r19: 122 ps from the mean, 409 of 1,264 over 58.8 ps); 43.0 ps at most on the r23 tree at placement estimates | same probe; run r23 |
| Static IR drop | at most 2.5% per rail | passed | same probe |
| DRC, LVS | no error class beyond a stock block's | both pass (r19: 19 DRC rule classes over, 1,589 shorts) | same probe |
| Equivalence, final to synthesized netlist | proved | passed | same probe |
| Final netlist against the RTL | proved | failed, from the recoded `read_kind` register of r19's synthesis (fixed since) | run r19 sign-off `rtl` |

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

- Setup on the routed r23 database is -114.9 ps (TNS -30.3 ns) at SS with
  855 slew or capacitance pins over. The post-route ECO stage
  (flow/eco.tcl) has not run to its end: its first form stopped in
  `repair_design` (RSZ-0074, a global route over the detailed wires left a
  pin unreached). Its present form clears the stored guides so that the
  resizer estimates from placement; on a trial on a copy of r23 it repaired
  setup to -20.3 ps before rerouting and started an incremental route of
  the 2,450 changed nets, which the out-of-memory handler stopped
  (runs/r23_start_table.rst, section Post-route ECO).
- The worst paths after the tree in r23 are the PASID cache's fill compare
  (behind a 171 ps hold buffer) and the probe request's round trip from the
  arbiter at the north end to slot 11 and back along the chain; the start
  lookup that r23 moved was the smaller part. The cut at 160 um is 49.9% of
  the free vertical tracks, just under half, and the global route has 7
  tracks of overflow, which the detailed route absorbed.
- The whole sign-off has not run on the chained design. The sign-off rows
  above come from a probe on r23's routed layout without the ECO stage, or
  from r19 where they say so.
- The clock tree's insertion delay is 502 ps on average at SS, against the
  aim of about 350 ps.
- The hand-off views (`make views`, `make check-views`) were built and
  checked only on the r19 database (runs/views_r19.rst).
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
| `make cts groute route eco final gds` | Clock tree, global and detailed routing, post-route ECO, fill, GDS |
| `make signoff` | Every stage to GDS, the whole `signoff run`, then the own checks on the final layout |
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
