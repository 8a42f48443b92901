Whole sign-off run on the first routed layout
=============================================

We ran ``signoff run signoff/iommu.toml --record -j 8`` on the final database,
netlist and GDS of run r19: two detailed route iterations on a global route
that overflowed by 16,647 tracks, then fill and GDS. Both modes were run at
every corner. The run took 71 minutes and ended::

    SIGNOFF FAIL iommu (not signed off): 21 passed; failed: rtl, routing, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Note that r19 was synthesized before the change that keeps ``read_kind`` in
its binary code, so its netlist is not that of the head flow. Its figures
went into runs/signoff.csv.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure or cause
   * - lock, design, bench, gatesim, coverage, mutants, goals
     - pass
     - 16 bench items, 24 netlist runs, 61.2 slot cycles per translation
   * - size, equiv, structure, crossings
     - pass
     - 84,233 synthesized cells; final netlist proved equal to synthesis
   * - placement, macros, grid, power, ir, parasitics, corners
     - pass
     - 56.7 mW; static IR drop within 2.5% on both rails
   * - sdc, constrained, exceptions
     - pass
     - 10 exceptions, 598 endpoints under them
   * - rtl
     - fail
     - 24 outputs and 4,143 register next states differ, from the recoded
       ``read_kind`` register
   * - routing
     - fail
     - 87,380 shorts and 38 rules broken, in the overflowing band
   * - drc
     - fail
     - 19 rule classes beyond a stock block's (3,852 M4.S.2, 2,733 M5.S.2)
   * - lvs
     - fail
     - 1,589 shorts, VDD to VSS among them
   * - slack
     - fail
     - setup -618 ps at SS, hold -89 ps at FF (func); hold -323 ps at SS
       (scan)
   * - clocks
     - fail
     - port registers up to 122 ps from the mean arrival; 41 clock pins
       over 60 ps at TT
   * - electrical
     - fail
     - 9,765 pins over the 320 ps slew limit at SS, 70 over capacitance

Some lines from the report::

    fail setup/func/SS: -0.61824 ns (at least 0), u_walker.invalidation_far[131]$_DFF_P_/QN
        to u_walker.slot[10].u_slot/context_entry[31]$_DFFE_PP_/D; 7325 of 24313 endpoints miss
    fail hold/scan/SS: -0.3232 ns (at least 0), bridge_request$_SDFFE_PN0P_/QN
        to u_register_file.u_request_sync.stage_1$_DFF_P_/D; 362 of 24311 endpoints miss
    fail slew/func/SS: 9765 pins over; worst u_walker.slot[7].u_slot/_3393_/A 0.9166 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.12212 ns (at most 0.0588), axi_awid[3]$_DFFE_PP_/CLK at 0.6827,
        mean 0.5605; 409 of 1264 port registers over

Diagnosis
---------

- The routing, DRC and LVS failures, the pulse width miss and the clock
  slew at TT all lie in the overflowing band or on nets shorted there.
  They wait for a global route without overflow.
- Slew, capacitance and most of the setup miss come from the missing
  repair after routing. The global route stage of the next pass repairs on
  its own parasitics and routes again.
- The ``rtl`` failure is the recoding that the synthesis change already
  removes (passed on a trial synthesis).
- The scan mode's worst hold paths run from the ``pclk`` domain into the
  ``clk`` synchronizers. The scan constraints timed these crossings as if
  the tester clocks were in phase. They now drop hold between the two clocks
  as the functional constraints do, with the reason written beside it.
  ``signoff run --only slack,exceptions,sdc,constrained`` on the same
  layout then gave the scan mode the functional hold figures (-66 ps at
  SS, -89 ps at FF, the same endpoints), where the crossing had read
  -323 ps.
- The tree does not place port registers near the mean arrival. The AXI
  registers on the east edge arrive late (0.68 ns against a mean of
  0.56 ns at SS).

Own checks
----------

``make check-final`` ran on the same final layout (make was told to take
the existing GDS as current, since the flow has changed since r19): the
library check passed on the synthesis, placed, tree, global route and final
netlists, the four-state check passed on the RTL and the final netlist,
the scan shift passed through all eight chains (348 s), and the floorplan
check passed.

The routed picture in runs/routed.png was drawn from this GDS by
``flow/routed_image.py``, the script of ``make images``. It had drawn only
an empty top cell until the view selected the design cell.
