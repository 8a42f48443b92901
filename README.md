# iommu: scalable-mode IOMMU translation unit

`iommu` is one x86 scalable-mode IOMMU translation unit for one x16
root-complex stack of a server SoC, built flat in ASAP7 on a reduced library
at 850 MHz. It takes IOTLB misses from the root complex on a valid/ready
channel, resolves context and PASID entries through two caches, runs nested
first- and second-level walks in twelve walk slots with two paging-structure
caches, drains the invalidation queue and writes page requests to memory over
one AXI4 master. Registers are APB3. Eight SRAM macros hold the caches.

<img src="runs/placed.png" alt="placed layout" height="400">

The picture is a placed block (run r11): cache macros on the west edge,
paging-cache pairs at the north-east and south-east corners, walk slots in
orange between them.

The design is **not signed off**. It has been taken through placement and
the clock tree with scan flops and clock gates, and placed timing meets its
target on the head (run r13). Global routing does not converge yet: the
vertical layers overflow in a band across the strip between 160 and 220 um,
where the intake, the AXI logic and the mid-height register stages meet
(runs r14 and r16). There is no clean routed database, GDS or whole
sign-off run yet.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 | `make test` at 2b7a003 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 80% (28 of 30, 16 of 20) | `make test` at 2b7a003 |
| Coverage of lines and branches | 90% | 99.3% and 97.8% | `make test` at 2b7a003 |
| Translation interval times walk slots | at most 64 | 5.10 x 12 = 61.2 | bench `+test=workload` |
| Cells (estimate) | about 50,000 | 84,067 after synthesis, 91,616 placed, 95,808 after the tree, at 12 slots, the allowed count nearest the estimate | runs r13, r14 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree) | runs r13, r14 |
| SLVT share | at most 25% | 2.4% placed, 2.5% after the tree | runs r13, r14 |
| Utilization at start | 53% | 52.60% of a 95.58 x 382.32 um core, 4:1 | `make check-floorplan`, run r13 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | -11.9 ps, TNS -0.045 ns, 14 endpoints | run r13 |
| Setup and hold after the tree, placement parasitics | 0 | setup -143 ps on the `axi_awready` paths after hold legalization; hold +3.8 ps | run r14 |
| Global route overflow | 0 | 153,367 tracks with 0.25 reserve on every layer (82% vertical, r14); 18,012 tracks with 0.05 reserve on the vertical layers and no clock spacing rules, in the band from 160 to 220 um (r16) | runs r14, r16 |
| Detailed route | no violation | trial on the overflowing r16 route stopped in its first iteration: 149,355 violations at 70%, then DRT-0255 on 18 paging-cache macro data pins | run r17 |
| DRC, LVS, IR drop, sign-off timing | see signoff/iommu.limits.toml | not run yet | |

Every run is in runs/runs.csv, with a record for each run that decided
something.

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
  placement and placed repair within the timing target. `signoff run
  --early` on the placed database passes lock, sdc, constrained, exceptions
  and taps.
- Clock tree stage: SRAM clocks on register leaves, setup and two-corner hold
  repair (run r14).
- Own checks: floorplan and scan targets, library, four-state reset
  simulation on RTL and netlists, scan shift through every chain.

Open:

- Global routing: the vertical layers overflow in the centre band (18,012
  tracks in run r16). Neither a lower placement density nor
  routability-driven placement helped (run r15). The band is where the
  floorplan gathers the hub logic, so the next step is to spread it along
  the strip (the root-complex pin windows, the AXI pin span and the
  mid-height register stages), not more router effort. A detailed route
  trial on that global route stopped on macro pins that had no way out in
  front of the paging-cache pairs (run r17).
- Setup after the tree: hold buffers and their legalization cost 143 ps on
  the `axi_awready` paths.
- Detailed routing, fill, GDS, the whole `signoff run` in both modes, and
  RTL freeze. The stages (`make route final gds`) and `make signoff` are
  written but have not run to the end.
- The four-state check reads the RTL through Yosys, because Icarus cannot
  compile some of its constructs. The four-state and scan shift checks have
  run on the clock tree database of r14 (both pass, the shift through all
  eight chains in 375 s), not yet on a routed one.

## Using it

| Command | What it does |
|---|---|
| `make test` | `signoff run signoff/iommu.toml --only lock,design,bench,coverage,mutants,goals` |
| `make setup` | Derives the reduced library into `build/lib` |
| `make synth floorplan pdn scan place` | Flow through global placement |
| `make early` | `signoff run --early` on the placed database |
| `make placed` | Detailed placement and repair, timing at SS |
| `make cts groute route final gds` | Clock tree, global and detailed routing, fill, GDS |
| `make signoff` | Every stage to GDS, the whole `signoff run`, then the own checks on the final layout |
| `make check-floorplan check-library` | Floorplan, scan and library targets |
| `make check-xprop check-scan check-units` | Four-state reset check, scan shift, unit checks |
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
