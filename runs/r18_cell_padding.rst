Cell padding against the centre band
====================================

The detailed route trial r17 stopped on paging-cache pins that had no way
out, and the global routes before it overflowed in the centre band, where
bins held up to 87% cell area after repair. Two changes went into this pair
of runs. Rows now end 6 um from every macro pin face (the horizontal tap
halo, 2 um before), which clears the strip in front of the 64x256 faces
where every M4 track carries a pin. Run r18 also kept one site of padding on
each side of every cell in global and detailed placement. Run r19 is the
same flow without padding. Both were judged by a global route of the
placement (0.05 reserve on the vertical layers, clock rules off, five extra
iterations) and by the placed stage.

A first try at r18 stopped in the placed stage::

    [WARNING DPL-0004] Placed in rows check failed (696).
    [ERROR DPL-0033] detailed placement checks failed.

The 696 cells were the row-end caps beside the four 64x256 macros, left
inside a hard blockage that the first version of the keep-out put in front
of the pin faces. Padding was not the cause (the check failed with it set to
zero). The keep-out became the tap halo instead, so the rows themselves end
short of the faces.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, padding 1 site
     - r19, no padding
   * - Threads
     - 8
     - 4
   * - Legalized HPWL (um)
     - 1,339,130
     - 1,121,496
   * - Global route overflow of the placement (tracks)
     - 1,321
     - 4,222
   * - Placed WNS, TNS at SS
     - -158.3 ps, -10.15 ns
     - 0, 0
   * - Cells placed, SLVT
     - 95,127, 3.1%
     - 92,026, 2.5%
   * - Walk slot cells between the paging-cache pairs
     - 73% (check needs 85%)
     - 91%

Padding cut the overflow of the placement to a third, but spread the walk
slots out of the centre and lengthened the arbiter paths between the slots
and the AXI master (``priority_mask`` into ``read_request``, -158 ps). It
also failed the floorplan check on slot containment, so r18 was stopped in
its tree stage and the flow keeps a padding of zero. The two runs used
different thread counts, so the comparison of their timing is not exact.

Run r19 was continued to the tree at 4 threads, and the stages from the
floorplan to the tree are now pinned at 4 threads so that make repeats it.
Its global route after the tree is in the table of runs.
