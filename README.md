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

The design is **not signed off**. The first pass has been taken through
the clock tree, global routing and one iteration of detailed routing (run
r19), with scan flops and clock gates. Global routing still overflows in a
band across the strip between 160 and 220 um, where the intake, the AXI
logic and the mid-height register stages meet, so the detailed route is far
from clean. The whole `signoff run` has not been run on the routed layout.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Testbench, twelve runs on the RTL | all pass | 12 of 12 | `make test` at 2b7a003 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 80% (28 of 30, 16 of 20) | `make test` at 2b7a003 |
| Coverage of lines and branches | 90% | 99.3% and 97.8% | `make test` at 2b7a003 |
| Translation interval times walk slots | at most 64 | 5.10 x 12 = 61.2 | bench `+test=workload` |
| Cells (estimate) | about 50,000 | 84,233 after synthesis, 92,026 placed, 96,535 after the tree, at 12 slots, the allowed count nearest the estimate | run r19 |
| Removed cells in any netlist | 0 | 0 (synthesis, placed, tree, global route) | run r19 |
| SLVT share | at most 25% | 2.5% placed, 2.6% after the tree | run r19 |
| Utilization at start | 53% | 52.57% of a 95.58 x 382.32 um core, 4:1 | `make check-floorplan`, run r19 |
| Placed setup WNS at SS, func, ideal clocks | -59 ps or better | 0 ps, TNS 0 (92,026 cells, 4 threads) | run r19 |
| Setup and hold after the tree, placement parasitics | 0 | setup -160.8 ps (TNS -32.5 ns) on the PASID tag compare and `axi_awready` paths after hold legalization; hold +4.9 ps | run r19 |
| Global route overflow | 0 | 16,647 tracks, vertical layers in the band from 160 to 220 um | run r19 |
| Detailed route | no violation | 302,519 violations after the first iteration (55 min at 12 threads), 294,043 after the second | run r19 |
| DRC, LVS, IR drop, sign-off timing | see signoff/iommu.limits.toml | not run on the routed layout | |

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

- Global routing: the vertical layers overflow in the centre band (16,647
  tracks in run r19). Neither a lower placement density, routability-driven
  placement (run r15) nor cell padding (run r18, which spread the slots and
  cost 158 ps) cleared it. The band is where the floorplan gathers the hub
  logic, so the next step is to spread it along the strip (the root-complex
  pin windows, the AXI pin span and the mid-height register stages).
- Detailed routing: one iteration, 302,519 violations (run r19). Further
  iterations wait for a global route without overflow.
- Run r19 moved the SRAMs onto the M4 track grid in a stage after global
  routing, which laid the power grid again. The floorplan now places them
  there, and the stage is gone, but that floorplan has only been run
  through global placement (floorplan check 22 of 22, early sign-off run as
  before).
- Setup after the tree: hold buffers and their legalization cost up to
  161 ps. Repair after global routing stalled and is left out for now.
- The whole `signoff run` in both modes on the routed layout, its pending
  rows, and RTL freeze. On the tree database of r14, sign-off's `rtl` check
  failed because synthesis recoded the walk slot's unreset `read_kind`
  register to one-hot. Keeping its encoding (`fsm_encoding` none) passed the
  check on a trial synthesis. The synthesis script now does so, and the
  flow on the head has been run through global placement only.
- The four-state check reads the RTL through Yosys, because Icarus cannot
  compile some of its constructs. The four-state and scan shift checks have
  run on the clock tree database of r14 (both pass, the shift through all
  eight chains in 375 s), not yet on a routed one. Each own check has been
  seen to fail on a bad input (runs/own_checks_bad_inputs.rst).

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
