Detailed route trial on the overflowing global route
====================================================

This run took the global route probe of r16 (18,012 tracks of overflow, no
repair after the global route) into ``flow/droute.tcl`` at 12 threads, to
see how much of the centre band the detailed router could absorb. The first
try stopped at once on a deprecated option::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now takes its layers from ``set_routing_layers``. The second try
ran pin access in 7 minutes and then the first routing iteration, whose
workers reached 70% after 26 minutes with 149,355 violations and 31 GB of
memory. It then stopped::

    Failed to find a path between pin u_sl_cache.u_ram_high.u_macro/rd_out[101] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_sl_cache.high_read_data\[101\] in worker of routeBox ( 59850 55860 ) ( 63840 59850 ).
    Error: droute.tcl, 17 DRT-0255

The log holds 18 such errors, all on data pins of the paging-cache macros
(``rd_out`` and ``wd_in`` of both 64x256 pairs) in 4 um boxes just west of
their pin faces at x = 63.4 um. Each 64x256 macro brings about 530 pins on
one 46.8 um edge, and the routing cells in front of them are the same ones
that the logic beside the macros fills.

Nothing was written: no routed database, GDS or sign-off run. The next
routing run needs three things that this one lacked: the repair after the
global route, zero global overflow in the centre band, and room in front of
the paging-cache pin faces (a keep-out or a wider halo on the west side of
the four 64x256 macros) so that every pin has a way out.
