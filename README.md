# iommu: scalable-mode IOMMU translation unit

`iommu` is one x86 scalable-mode IOMMU translation unit for one x16
root-complex stack of a server SoC, built flat in ASAP7 on a reduced library
at 850 MHz. It takes IOTLB misses from the root complex on a valid/ready
channel, resolves context and PASID entries through two caches, runs nested
first- and second-level walks in twelve walk slots with two paging-structure
caches, drains the invalidation queue and writes page requests to memory over
one AXI4 master. Registers are APB3. Eight SRAM macros hold the caches.

<img src="runs/r28_routed.png" alt="routed layout" height="400">

The picture is the final layout of run r28 with fill, drawn from its GDS.
Cache macros sit on the west edge, the paging-cache pairs at the north-east
and south-east corners, and the walk slots down the middle, where most of
the wiring runs. Pictures of earlier runs are in runs/ under their run
names.

The design at this commit is **not signed off**. Its paging caches start
their probes from a start filter (commit b81b9aa, widths at 8f253a5) that
replaced the start table of commit 6aff3e6, because that table let a data
walk read second-level entries again that a walk of a first-level table
address had cached, against the read rule of the Interface specification
(section Caches). Its layout is run r28 (runs/r28_read_id_box.rst). The
whole `make signoff SIGNOFF_FLAGS=--record` on its final layout at commit
257ca1d ended with `SIGNOFF OPEN`: 27 checks passed, and only the goals
check failed, on the large-page target listed in signoff/pending. The own
checks of `make check-final` passed. Two of the plan's own acceptance
figures were missed before the detailed route (the cut report and global
route overflow, both in signoff/pending), and the detailed route still
ended with no violation.

## Targets and results

The testbench rows are those of `make test` in the CI rehearsal of
257ca1d. Every other figure is of run r28 and of the whole `make signoff
SIGNOFF_FLAGS=--record` on its final layout at 257ca1d (runs/signoff.csv),
unless a row names another run. Slack and IR figures rest on the
typical-only SRAM views and the specification's fixed SRAM power, so they
are estimates where a path or a rail meets a macro.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 runs (sign-off `bench` 16 of 16 items); `pasid_granularity` and `page_write_errors` fail on the RTL before fcee0f5, and `leaf_reads` on the RTL before b81b9aa | `make test` in the CI rehearsal of 257ca1d |
| Testbench on the synthesized and final netlists | all pass | `gatesim` 24 of 24 | whole sign-off |
| Mutants caught, all and control | 85% and 70% | 30 of 30 and 16 of 20 (80%) in both runs; control survivors 91, 97, 101 and 110 in the CI rehearsal, and 91, 101, 110 and 111 in the whole sign-off, whose draw set 97 aside (see Open) | CI rehearsal of 257ca1d, whole sign-off |
| Coverage of lines and branches | 90% | 99.3% of lines and 98.1% of branches | CI rehearsal of 257ca1d |
| Translation interval times walk slots, 4 KB and large pages | at most 64 each | 4 KB pages 5.24 x 12 = 62.9, met; large pages 6.07 x 12 = 72.8, **not met** (signoff/pending), worst of 37 measured streams of `large_pages`: four domains with one domain hash, 4 KB pages over 16 blocks of 2 MB and a 1 GB page at the same addresses | CI rehearsal of 257ca1d, whole sign-off |
| Cells (estimate) | about 50,000 | 85,739 after synthesis, 93,802 placed, 96,236 after the tree, 98,384 at global route, 98,613 after the ECO and Vt swap stages, at 12 slots, the allowed count nearest the estimate | r28 library checks |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route, ECO, Vt swap, final, hand-off) | r28, `make check-final` |
| SLVT share | at most 25% | 0% after synthesis, 2.4% placed and after the tree, 3.9% at global route, 4.0% from the ECO stage on (3,902 of 98,613 final) | r28 |
| Utilization at start | 53% | 53.54% of the frozen 95.58 x 382.32 um core, 4:1 | floorplan check, CI rehearsal of 257ca1d and final database of r28 |
| Frozen outline and the other locked goals | die 38,200 to 38,225 um2, height over width 3.99 to 4.01 | 38,212 um2 and 4.00; `goals` 5 of 6, the sixth being the large-page target | whole sign-off |
| Nets across the slot region, every 20 um | at most half the free vertical tracks | 55.1% at the cut at 160 um on the placed database, **not met** (signoff/pending); 52.8% at 140 um and 50.0% at 180 um | `make check-cuts`, r28 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | no failing endpoint | r28 |
| Setup and hold after the tree, placement parasitics | -59 ps or better, 0 | setup -0.7 ps, hold +9.2 ps | r28 |
| Clock tree at SS | about 350 ps insertion, 60 ps skew, 90 ps slew | after the tree: 335.9 to 390.8 ps (mean 366.9), 41.3 ps register skew, 85.6 ps tree pin slew; final layout with its extracted parasitics: 327.2 to 391.8 ps (mean 359.8), 43.9 ps worst register skew (107.0 ps with OCV and CRPR), port registers within 32.6 ps of the mean, 94.8 ps worst of 14,144 tree pins (7 over 90 ps) | r28, `make check-clock` and `make check-clock-final` |
| Global route overflow | 0 at the platform's reserve | 23 routing cells, **not met** (signoff/pending); the detailed route cleared them | r28 |
| Setup and hold at global route parasitics, after repair | 0, with an aim of +30 ps of setup before the detailed route | -26.6 ps (TNS 0.07 ns), hold +5.7 ps | r28 |
| Detailed route | no violation | route stage: 0 after iteration 7 (2 h 13 min at 12 threads); ECO stage's route of the whole block from guides: 0 after iteration 8 (1 h 55 min) | r28 |
| Setup and hold on extracted parasitics, SS, func | 0 | after the route: -2.6 ps; after the ECO repair and route: setup met, hold +10.3 ps; Vt swap stage: +17.7 ps, no cell swapped | r28 stage reports |
| Setup, all modes and corners | 0 | +17.7 ps at SS, +183.0 ps at TT, +253.9 ps at FF in the functional mode; scan mode +976.3 ps at SS | whole sign-off |
| Hold, all modes and corners | 0 | +26.0 ps at SS, +18.5 ps at TT, +10.9 ps at FF in both modes; pulse width passes | whole sign-off |
| Slew and capacitance | Liberty and SDC | no pin over the limit at any corner or mode; worst slew 289.3 ps at SS (limit 320 ps), 266.4 ps at TT and 264.7 ps at FF; worst capacitance 15.5 fF (limit 23.0 fF) | whole sign-off |
| Clock slew at registers, TT | 60 ps | 59.9 ps worst of 12,083 register clock pins (`u_axi_master.b_id[3]`) | whole sign-off |
| Port register clock skew | 5% of the period (58.8 ps) | 32.6 ps at SS, 24.6 ps at TT, 22.3 ps at FF | whole sign-off |
| Static IR drop | at most 2.5% per rail | VDD 2.26% (14.2 mV), VSS 2.10% (13.2 mV), both at the PASID tag macro; power 56.4 mW on the workload | whole sign-off |
| DRC, LVS, routing | no error class beyond a stock block's | DRC passes (3 of 3 items), LVS 7 of 7 items, routing 0 violations, 0 opens and 0 shorts | whole sign-off |
| Equivalence, final to synthesized netlist | proved | passed | whole sign-off |
| Final netlist against the RTL | proved | passed, 7 of 7 items, with no register listing; not a full proof: 27 of 39,155 compare points (completion-queue skid data, second-level cache `new_way` and others) rest on 20,000 random cycles | whole sign-off |

Every run is in runs/runs.csv, with a record for each run that decided
something.

## Hand-off

`make views` builds the hand-off views from the final database: GDS with
fill, LEF abstract, Liberty at SS, TT and FF, the netlist with and without
supply pins, SPEF and the SDC of each mode. The views are built, not
committed. On r28 `make check-views` passed all 42 items.
doc/integration.rst describes the views and how the block connects.

Release 1.0 (commit ff406a8) was the final layout of run r23, before the
RTL changes below. It was not signed off: setup at SS missed by 22.3 ps on
9 endpoints and 13 pins missed the slew limit (runs/r23_vt_swap.rst). No
release has been made from r26 or r28.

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
broke (sections Invalidation queue and Page request queue), and at commits
b81b9aa and 8f253a5 the paging-cache start table was replaced by the start
filter for the read rule of section Caches; both have bench runs that fail
without them. The outline stays frozen: the RTL of 8f253a5 needs 53.51% of
the core at the start by the floorplan stage's estimate (run r27). An RTL change needs a reason from a report, a review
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
  global and detailed routing, useful skew, a post-route ECO that routes
  the whole block again from guides, a Vt swap stage on the routed wires,
  fill and GDS.
- Walk slot arbiters at mid-height of the slot column with registered
  choices, so the slot chains meet timing after the route (runs r26 and
  r28).
- Own checks: floorplan and scan targets with the frozen outline, library,
  four-state reset simulation on RTL and netlists, scan shift through every
  chain. On the final layout of r28 all pass (`make check-final`: library
  on seven netlists, four-state on the synthesized and final netlists,
  shift through all eight chains in 360 s, floorplan 25 of 25 on the final
  database). Each has been seen to fail on a bad input
  (runs/own_checks_bad_inputs.rst).

Open:

- Layout r28 (runs/r28_read_id_box.rst) misses two of the plan's
  acceptance figures, listed in signoff/pending: the cut at 160 um through
  the slot region is crossed by 55.1% of its free vertical tracks (limit
  50%, r26 48.7%), with the added nets spread over many groups rather than
  one bus, and the global route had 23 routing cells of overflow. Both
  routes ended with no violation. The worst clock slew at a register pin
  at TT is 59.9 ps against sign-off's 60 ps, and 7 tree pins read over
  the plan's 90 ps at SS, the worst (94.8 ps) at the clock pin of the
  AXI master's `b_id[3]` register.
- r28 was built in one build folder over three sessions from the stage
  hashes (synthesis to power grid as run r27, the rest from the scan
  stage on). Commits after 7b41857 change the bench, docs, run records
  and signoff/pending, and no file that the layout stages read. A single
  clean `make signoff` rebuild has not been run.
- The large-page target is missed: 6.07 x 12 = 72.8 against 64 in
  `large_pages` (row in signoff/pending). 4 KB pages of a domain in 16 or
  more 2 MB blocks, or of another domain with the same domain hash, set
  every bit of that hash's start-filter row, so large-page probes start at
  level 2 and climb (plan, section Paging-cache start level). Cases 1 and
  2 of the run use one placement each; the one-domain case has six drawn
  placements, with the IOVA equal to the guest address, and a fixed
  16-cycle memory.
- Bench weaknesses found while writing the start filter tests: the warm
  walks' set count (`count_fill`) keys each read by the first entry of its
  32-byte beat, so it can merge or miss entries in the other lanes; the
  new large_pages cases also count every warm walk from the model's walk.
  The reverse direction (a table-address walk through entries that a data
  walk cached) is not built, because such a walk happens only on a
  first-level miss, where the rule does not apply.
- On r26 the ECO stage's route of the whole block moved one path from +9.8 ps to
  -19.3 ps, which the Vt swap stage took back to +14.3 ps. That move was
  not traced to a net. A scratch session with only the SS views loaded
  read the same path at +8.9 ps; that difference was not looked into either.
- Bench weaknesses found while writing the tests of commits f0c36fe and
  a70ebde, not yet mended:
  - `make_request()` zeroes the PASID of a translation request without
    one, so the rule that `rc_req_pasid` is then ignored is checked only
    by two directed cases.
  - The core-reset test's random page requests all carry a PASID.
  - A page group response for a request without a PASID dropped on
    overflow is checked on one request; no random stream reaches overflow.
  - The PASID-based invalidations with G 2 or 3 that must restart a walk
    are checked for a restart (more than eight reads), not an exact count.
  - The bench runs take 47 to 58 s in all, over the 40 s above which
    sign-off notes that gatesim and mutants slow down.
- Control mutants: the draw leaves four survivors, 91, 97, 101 and 110, in
  the sign-off run and in the CI rehearsal (16 of 20 caught, 80%). The
  sign-off run at 30ee7e2, on the bench before its last change, left 91,
  101, 110 and 111. No test kills them, and each is argued
  equivalent from the RTL. This is an argument and not a proof. Each was
  rebuilt by hand in a scratch copy with a monitor (not kept) that hashes
  every port at every clock edge and flags any read of the mutated
  register while it differs: the port hashes of all twelve bench runs
  match the unmutated design's, and no differing value is ever read.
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
  - 111 (the sign-off run at 30ee7e2, before the last bench change), slot
    11 loads `second_read` while the core reset is asserted. The reset
    leaves the slot idle, and every walk writes the flag at its
    second-level probe result before an entry check or a fill reads it.
- The four-state check reads the RTL through Yosys, because Icarus cannot
  compile some of its constructs.
- `scripts/correlate_parasitics.tcl` (06a589b) and
  `scripts/calibrate_wire_rc.tcl` (7d31258) are analysis scripts outside
  the build and CI. They ran on the routed database of r23 at those
  commits (runs/r23_correlation.rst, runs/r23_eco_calibration.rst).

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
- doc/integration.rst: hand-off views, pins, budgets, power and scan for the SoC
- doc/design_review.rst: review findings and what covers each
- runs/: run table (runs.csv) and run records
