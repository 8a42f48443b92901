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
second run of its ECO stage, with fill, drawn from its GDS. The Vt swap
stage after it changes only implant layers, so the drawing stands. Cache
macros sit on the west edge, the paging-cache pairs at the north-east and south-east
corners, and the walk slots down the middle, where most of the wiring runs.
The routed picture of r23 before the ECO stage is runs/r23_routed.png, the
placed picture of r22 is runs/r22_placed.png, and the routed picture of the
first pass (r19) is runs/routed.png.

The design is **not signed off**. The whole `make signoff` ran from a clean
checkout (commit ff406a8) on the final layout of run r23 (RTL 9d99846)
and ended with `SIGNOFF OPEN`: 26 checks passed, slack and electrical are
open, and the own checks passed (runs/r23_vt_swap.rst, section Whole
sign-off run; figures in runs/signoff.csv). The walk slots select their
outputs along chains through the slot column, and the layout routes at the
platform's reserve. A skew stage puts 207 clock buffers on 146 late
capture leaves, an ECO stage repairs on placement estimates and routes the
whole block again with no detailed-route violation, and a Vt swap stage
then moves launch clock gates and the cells of the failing paths to SLVT
on the routed wires, timed exactly as sign-off times them. Setup at SS in
the functional mode misses by 22.3 ps on 9 endpoints (0.09 ns in all), from
-65.8 ps on 521 endpoints after the ECO and -117.3 ps before it, and 13
pins at SS and 7 at TT and FF are over the slew limit, on five nets. Every
other check of the run passes, DRC and LVS included. Both misses are listed
in signoff/pending with their figures and causes.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 (sign-off `bench` 16 of 16) on the RTL and bench of 8ece76d; the new tests `pasid_granularity` and `page_write_errors` fail on the RTL before fcee0f5 | `make test` in the CI rehearsal of 8ece76d |
| Testbench on the synthesized and final netlists | all pass | `gatesim` 24 of 24 | whole `make signoff` on r23 after the Vt swap stage |
| Mutants caught, all and control | 85% and 70% | 30 of 30 (100%) and 16 of 20 (80%) on the RTL of 8ece76d; control survivors 91, 97, 101 and 110 argued equivalent (see Open) | `make test` in the CI rehearsal of 8ece76d |
| Coverage of lines and branches | 90% | 99.3% and 98.1% on the RTL of 8ece76d | `make test` in the CI rehearsal of 8ece76d |
| Translation interval times walk slots, 4 KB and large pages | at most 64 each | 5.24 x 12 = 62.9; large pages 5.30 x 12 = 63.6, worst of eleven cases of 64 distinct pages (before 6aff3e6 the cases that share a start-table entry with the table pages took 5.74, 68.9); release 1.0: 5.10 x 12 = 61.2, large pages not measured over distinct pages | `make test` in the CI rehearsal of 8ece76d |
| Cells (estimate) | about 50,000 | 82,709 after synthesis, 90,636 placed, 93,278 after the tree, 93,554 at global route, 95,426 after the skew and ECO stages, at 12 slots, the allowed count nearest the estimate | run r23 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route, ECO, Vt swap, final, hand-off) | run r23 |
| SLVT share | at most 25% | 3.2% placed, 4.9% after the tree, 5.0% at global route, 5.2% after the ECO, 8.7% after the Vt swap stage | run r23 |
| Utilization at start | 53% | 52.21% of the frozen 95.58 x 382.32 um core, 4:1 | floorplan check, run r23 |
| Frozen outline and the other locked goals | die 38,200 to 38,225 um2, height over width 3.99 to 4.01 | 38,212 um2 and 4.00; `goals` 5 of 5 | whole `make signoff` on r23 after the Vt swap stage |
| Nets across the slot region, every 20 um | at most half the free vertical tracks | 49.9% at 160 um on the placed database (50.3% in r22, 82% in r20) | `make check-cuts`, run r23 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | -44.7 ps on one endpoint (r26, RTL of 6aff3e6); r25 (b1a2f43): no failing endpoint; release 1.0, r23: -194.2 ps, TNS -67.6 ns | runs r26 and r25 |
| Setup and hold after the tree, placement parasitics | -59 ps or better, 0 | r26: setup -3.9 ps (TNS 0.004 ns), hold +9.2 ps; r23: setup -201.0 ps (TNS -46.5 ns), hold +8.0 ps | runs r26 and r23 |
| Clock tree at SS | about 350 ps insertion, 60 ps skew, 90 ps slew | r26 after the tree: 335.7 to 390.2 ps (mean 365.6), 40.4 ps worst register skew (103.9 ps with OCV and CRPR), ports within 29.9 ps of the mean, 85.6 ps worst tree pin slew (`scripts/report_clock_tree.tcl`, as `make check-clock`; r25: mean 362.9 ps, 39.1 ps, 89.1 ps). Release 1.0, after the tree: 459 to 530 ps (mean 502), 52.9 ps worst register skew, 84.6 ps worst tree pin slew (`make check-clock`); final database after the Vt swap stage with its extracted parasitics: 457 to 563 ps (mean 511), 80.8 ps worst register skew with 15 of 21,398 register pairs over 60 ps, port registers within 53.4 ps of the mean, clock-gate enables +33.7 ps, 82.8 ps worst tree pin slew (`make check-clock-final`) | runs r26, r25 and r23 |
| Global route overflow | 0 at the platform's reserve | 3 tracks in 2 routing cells (r26); 0 (r25); 7 tracks in r23, 16,647 in r19 | runs r26, r25 and r23 |
| Setup and hold at global route parasitics, after repair | 0, with an aim of +30 ps of setup before the detailed route | r26 at 1.15 times the layer RC, last of three routes: setup +5.7 ps, hold +2.1 ps; r25: -11.0 ps (TNS 0.03 ns), hold +9.2 ps; r23 at the platform RC: -47.2 ps, hold +6.5 ps | runs r26, r25 and r23 |
| Slew after the global route repair, SS | 320 ps | r26: 22 pins over, worst 428.5 ps on two buffer nets of 11 loads; r25: 3 pins over, worst 378.3 ps; r23: 124 pins over, worst 389 ps | runs r26, r25 and r23 |
| Detailed route | no violation | route stage: 0 after ten iterations (2 h 8 min); second ECO run's reroute: 0 after nine (52,646, 12,896, 11,243, 647, 70, 27, 21, 21, 0; 1 h 47 min at 12 threads, 38.2 GB) | run r23 |
| Setup and hold on extracted parasitics, SS | 0 | routed: setup -114.9 ps (TNS -30.3 ns), hold +0.02 ps, 855 slew or capacitance pins; first ECO run: -109.0 ps (TNS -19.8 ns), hold -0.90 ps, 224 slew pins; second ECO run: -58.0 ps (TNS -8.57 ns), hold +7.31 ps, 22 slew pins, where sign-off read -65.8 ps (its SPEF read-back missed the slots' gated clock nets); Vt swap stage, read as sign-off reads: -22.3 ps (TNS -0.09 ns), hold +1.2 ps, 13 slew pins | run r23, route, ECO and Vt swap stage reports |
| Setup, all modes and corners | 0 | -22.3 ps at SS in the functional mode (9 of 24,767 endpoints, 0.09 ns in all; worst from slot 6 along the slot chain into the second-level cache's `new_way`); TT, the scan mode and port outputs pass (second ECO run -65.8 ps, 521 endpoints, 7.25 ns; first -116.6 ps; before the ECO -117.3 ps) | whole `make signoff` on r23 after the Vt swap stage |
| Hold, all modes and corners | 0 | passes at SS, TT and FF in both modes (worst +1.2 ps at FF; +3.4 ps before the Vt swap stage), pulse width passes (first ECO run: -2.7 ps at FF on one scan-shift endpoint) | whole `make signoff` on r23 after the Vt swap stage |
| Slew and capacitance | Liberty and SDC | 13 pins over 320 ps at SS on five nets (worst 380.3 ps, behind an `O2A1O1Ixp5` at its only drive), 7 at TT and 7 at FF (worst 348.2 ps, scan enables of the `u_entry_fill` clock gates on one wire-limited net); capacitance passes (second ECO run 22, 7 and 7; first 221, 10 and 10; before the ECO 855, 19 and 6) | whole `make signoff` on r23 after the Vt swap stage |
| Clock slew at registers, TT | 60 ps | passes | whole `make signoff` on r23 after the Vt swap stage |
| Port register clock skew | 5% of the period | passes at every corner | whole `make signoff` on r23 after the Vt swap stage |
| Static IR drop | at most 2.5% per rail | VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV), as before the Vt swap stage | whole `make signoff` on r23 after the Vt swap stage |
| DRC, LVS, routing | no error class beyond a stock block's | DRC, LVS and routing pass (DRC on 80 of 400 windows; 50,517 markers in 16 rules that stock blocks break too; first ECO run: all three failed, its database had lost the router's patch shapes) | whole `make signoff` on r23 after the Vt swap stage |
| Equivalence, final to synthesized netlist | proved | passed | whole `make signoff` on r23 after the Vt swap stage |
| Final netlist against the RTL | proved | passed, 7 of 7 items, in 1 h 39 min; not a full proof: 27 of 37,376 compare points rest on 64 random runs of 20,000 cycles (completion-queue skid data and second-level cache `new_way` bits) | whole `make signoff` on r23 after the Vt swap stage |

Every run is in runs/runs.csv, with a record for each run that decided
something. The whole sign-off run of r23 after the Vt swap stage is in
runs/r23_vt_swap.rst and its figures in runs/signoff.csv; the one after
the second ECO run is in runs/r23_eco_calibration.rst, and that of r19 in
runs/r19_signoff.rst.

## Release 1.0

Release 1.0 is the final layout of run r23, after its skew stage, the
second run of its ECO stage and the Vt swap stage, as built from commit
ff406a8 (RTL 9d99846). It replaces the layout that release 1.0 first named
(commit 20b77a6, before the Vt swap stage). Its figures are those of the
whole `make signoff` from a clean checkout of ff406a8 (runs/signoff.csv and
the table above). **It is not signed off.** Setup at SS in the functional
mode misses by 22.3 ps on 9 endpoints, and 13 pins miss the slew limit at
SS (7 at TT and FF). Both stand in signoff/pending with their figures,
causes and the attempts that missed them (see Open). `signoff run
--release` was not run, because it allows nothing open.

The release contains the RTL and its testbench, the constraints of the
functional and scan modes, the flow and the library set-up script, and the
hand-off views that `make views` builds from the final database: GDS with
fill, LEF abstract, Liberty at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. The views are built, not
committed, and `make check-views` passed on the views of this layout. doc/integration.rst
describes the views and how the block connects.

## Layout of the current RTL

The RTL changed after release 1.0 in two steps. First, at commits bfdce4b,
0d35450 and b1a2f43, for the setup misses of release 1.0: every slot
arbiter sits at mid-height of the slot column, the paging-cache, restart
lookup and write ports register their choice, and the lookup result bus
starts from a register (runs/r24_rtl_at_cause.rst). The rebuild of that RTL
(run r25, runs/r25_rebuild.rst) placed with no failing endpoint and routed
with no violation, but its ECO route was killed for memory twice, and its
build folder is gone. Second, at commits fcee0f5 and 6aff3e6, for two
defects at the ports and for large-page throughput: a PASID-based IOTLB
invalidate with G 2 or 3 now compares the PASID at the slots as well as the
DID, a page request with last 1 that an error response drops gets a page
group response as on overflow, and the second-level start table keeps
walks of final guest pages apart from walks of first-level table
addresses (doc/plan.rst, section Paging-cache start level).

The current RTL is being laid out as run r26 (runs/r26_rebuild.rst), from a
clean checkout and an empty build folder, with the wire RC scale, margins
and clock tree of the release 1.1 work (runs/r23_correlation.rst,
runs/r24_clock_tree.rst). Placed with ideal clocks it reads -44.7 ps on one
endpoint, within the 5% of the period. After the tree the mean insertion
delay is 365.6 ps, register skew 40.4 ps and setup -3.9 ps. At global
route setup reads +5.7 ps and hold +2.1 ps, with 3 tracks of overflow and
22 pins over the slew limit. The detailed route ended with no violation,
and on its own extraction no setup endpoint failed at SS. The ECO stage
repaired slew and hold (252 cells) and now routes the whole block again
from guides, with every unchanged net on the route stage's guide, because
routing the changed nets into the kept wires did not converge on r25. That
route ended with no violation, at -19.3 ps on one endpoint, hold +9.4 ps
and no slew or capacitance miss, and the Vt swap stage then read +14.3 ps
with 7 cells on SLVT (2.1% SLVT in all). These are the stages' own
readings at SS in the functional mode. The final stage, GDS and the whole
sign-off run have not run on r26, so this layout is not signed off and no
release has been made from it.

## RTL freeze

The RTL was frozen at commit 2b7a003 with a die of 97.74 x 390.96 um and a
core of 95.58 x 382.32 um. It was changed since at commit aeefa59, for the
slot output chains, whose reason is the congestion of the first pass
(records r19, r20 and r20_centre_band_probes), at commit 9d99846 for the
paging-cache start table (bench run `leaf_reads`), and at commit bfdce4b for
the setup misses of release 1.0 (runs/r24_rtl_at_cause.rst), where the
paging-cache and restart lookup ports gained a cycle of choice, and at
commit 0d35450 for the grant path that the first global route of the changed
RTL showed, and at commit b1a2f43 for the write chain that a later global
route showed (the AW and W port registers its choice). At commit fcee0f5
it was mended for two rules of the Interface specification that the ports
broke (sections Invalidation queue and Page request queue), and at commit
6aff3e6 the second-level start table was split for large-page throughput;
both have bench runs that fail without them. The outline stays frozen:
the RTL of 6aff3e6 fills it to 53.12% at the start (floorplan check on the
rebuild r26). An RTL change needs a reason from a report, a review
finding or a failing test, recorded with it. The floorplan check holds the
frozen outline, and the locked limits hold its area and aspect.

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
  global and detailed routing, useful skew, a post-route ECO, a Vt swap
  stage on the routed wires, fill and GDS.
- Walk slot outputs selected along chains through the slot column, so the
  middle of the strip routes at the platform's reserve (run r22), and the
  detailed route ends with no violation (run r23).
- Paging-cache start table: a walk whose non-leaf entries are all cached
  reads only its leaf entries, as the Interface specification (section
  Caches) asks; the bench run `leaf_reads` passes (RTL 9d99846).
- Own checks: floorplan and scan targets with the frozen outline, library,
  four-state reset simulation on RTL and netlists, scan shift through every
  chain. On the final layout of r23 after the Vt swap stage all pass
  (`make check-final`: library on seven netlists, four-state on the final
  netlist, shift through all eight chains in 352 s, floorplan 25 of 25).
  Each has been seen to fail on a bad input (runs/own_checks_bad_inputs.rst).

Open:

- Setup at SS in the functional mode misses by 22.3 ps on 9 endpoints
  (0.09 ns). The worst three run from slot 6, behind its clock gate,
  through all twelve slots' chain stages into the second-level cache's
  `new_way` (-22.3, -18.3 and -9.8 ps); two more pass through `_47765_`,
  an `O2A1O1Ixp5` at the only drive the library has, which drives a long
  wire at 378 ps of slew into `axi_wdata` (-16.0 and -11.1 ps). Five
  attempts have missed it: repair at global-route parasitics (-117.3 ps),
  ECO repair on placement estimates (-116.6 ps) and on estimates at 1.10
  times the platform's wire RC (-65.8 ps), the Vt swap stage on the
  routed wires (-22.3 ps), and the ECO repair again on extracted
  parasitics with a route of the whole block and a second Vt swap
  (-47.9 ps in the stage's own reading, runs/r23_fix_reroute.rst). A
  second round of clock trials reached -19.0 ps in a probe that is not in
  the flow (runs/r23_vt_swap.rst). What is left needs a larger driver or a
  buffer, that is, a routing change. The cause in the RTL, a slot's
  request crossing the strip to the arbiter and coming back along the
  chain in one cycle, was changed at commit bfdce4b for release 1.1 (see
  Toward release 1.1), whose layout (run r25) was in its detailed route
  at the end of this record.
- Slew: 13 pins over 320 ps at SS and 7 at TT and FF, on five nets. Four
  are driven by cells at their largest drive or already SLVT (`_47765_`,
  `_31340_`, `_49984_`), and the scan enable net `net8030` of the
  `u_entry_fill` and `u_pasid_cache` clock gate copies is limited by its
  wire (163 um, 91 um of it on M3; about 345 ps at every corner). The
  repair and full reroute of runs/r23_fix_reroute.rst brought all five
  under the limit, but the new route put 11 pins on other nets over it.
- Routing only the changed nets did not converge: on r25 it held about 60
  violations and was killed for memory in the router's stubborn tiles pass,
  twice (runs/r25_rebuild.rst). The ECO stage now routes the whole block
  again from guides, keeping the route stage's guide on every unchanged
  net. On r26 it routed clean and moved one path from +9.8 ps to -19.3 ps,
  which the Vt swap stage took back to +14.3 ps.
- Release 1.0 went out from this layout without sign-off (see Release 1.0).
- The clock tree's insertion delay is 511 ps on average at SS on the final
  database (502 ps after the tree), against the aim of about 350 ps, and 15
  register pairs are more than 60 ps apart.
- The hand-off views are built and checked from the final database of r23
  (`make views`, `make check-views`: every item passed); doc/integration.rst
  gives their figures.
- Control mutants: the draw on the RTL of b1a2f43 leaves survivors 91,
  97, 101 and 110 (16 of 20 caught, 80%), as the draw on bfdce4b did, and
  the draw on 0d35450 left 91, 101, 110 and 111. No test kills them, and each is argued equivalent from the
  RTL. This is an argument and not a proof. Each was rebuilt by hand in a
  scratch copy with a monitor (not kept) that hashes every port at every
  clock edge and flags any read of the mutated register while it differs:
  the port hashes of all twelve bench runs match the unmutated design's,
  and no differing value is ever read.
  - 91, slot 4 keeps `first_exec` through a stale mark. The flag is
    written at the first-level probe result and at each non-leaf
    first-level entry, and read only at a first-level entry check and a
    first-level fill. A restarted walk passes the probe wait again, which
    rewrites the flag or ends the walk. The bench never marks slot 4 stale
    in those cycles; a scratch sweep that did (a matching descriptor in
    every cycle of a cold first-level and nested walk) reached the branch
    25 times, and the differing value was never read.
  - 97, slot 3 loads `table_pointer` in every cycle of
    its probe wait. The slot requests nothing in those cycles, and every
    outcome of the wait writes the pointer before a read, write, fill or
    completion uses it.
  - 101, slot 9 keeps `table_writable` from its previous walk when a
    first-level or nested walk has read its PASID entry from memory. A
    nested walk sets the flag again from its first-level probe hit, or from
    the second-level walk of its first table, before any first-level entry
    is checked. A first-level-only walk only copies the flag into the
    first-level cache, where only a nested walk of the same DID and PASID
    can read it. It is equivalent only while the rule of the Interface
    specification (section Caches) on sharing a DID and PASID holds. A
    scratch case that broke the rule on an earlier draw ended with fault
    0x21 where the design gives 0x19.
  - 110, slot 7 clears `fill_after_translation` in the cycles of its
    first-level probe wait that carry no result, instead of in the result's
    cycle. A result reaches the slot two cycles after it enters the wait at
    the earliest (three in the south half), and the drain keeps the result
    of an abandoned probe out of any later wait. The flag is read only in
    the second-level walk that follows the wait.
  - 111 (draw on 0d35450), slot 11 loads `second_read` while the core reset is asserted. The
    reset leaves the slot idle, and every walk writes the flag at its
    second-level probe result before an entry check or a fill reads it.
  Earlier draws' survivors (103, 111 and 112 on 9d99846; 91, 98 and 104
  before the slot chains) were the same kinds of mutant, argued the same
  way.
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
| `make cts groute route skew eco swap final gds` | Clock tree, global and detailed routing, useful skew, post-route ECO, Vt swap on the routed wires, fill, GDS |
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
