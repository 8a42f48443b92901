Placed timing met on the head
=============================

Run r12 left three failing endpoints, all at a slot's ``produced`` flop.
The flop took its next value from a decode of the next state, so every grant
of the shared arbiters reached it in the same cycle, although no grant can
move a slot into or out of the completed states. The flag is now decoded from
the state register, which gives the same value in every cycle. Yosys proved
the old and new ``walk_slot`` equivalent (``equiv_make``, ``equiv_simple``,
``equiv_induct``: 1175 equivalence cells, all proven), and ``make test``
passed with the same six survivors as before.

The placed stage also buffers every switching port. The first try stopped in
legalization::

    [INFO RSZ-0027] Inserted 540 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 653 BUFx2_ASAP7_75t_L output buffers.
    [INFO DPL-0034] Detailed placement failed on the following 8 instances:
    [ERROR DPL-0036] Detailed placement failed.

The eight were the buffers of north pins above the first-level cache pair,
which stand up to 34 um from the nearest free row, beyond the legalizer's
default reach. The first legalization after repair now allows 60 um across
and 30 um along the rows. The stage then ran through ``make placed`` at 8
threads in 15.5 minutes::

    failing endpoints 14
    u_sl_cache -> u_walker.slot                                   2     -11.9       -14.6
    u_walker.slot -> u_walker.slot                                1      -6.9        -6.9
    u_walker.slot -> top:axi_wstrb                                1      -6.3        -6.3
    u_sl_cache -> u_sl_cache                                      1      -4.6        -4.6
    u_walker.slot -> u_sl_cache                                   9      -2.0       -12.8
    SLVT cells          2154 (2.4%, limit 25%)

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - clk WNS
     - -81.3 ps
     - -11.9 ps
   * - TNS
     - -0.121 ns
     - -0.045 ns
   * - Failing endpoints
     - 3
     - 14
   * - Standard cells
     - 89,944
     - 91,616

The worst path now runs from a second-level cache fill state flop in the
south-east to a slot, through ten BUFx3 repeaters that repair_design put on
the long wire (300 ps). The target of -59 ps is met with 47 ps to spare.
