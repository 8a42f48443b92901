r23: wire RC of the ECO's estimates
===================================

The first ECO stage on r23 repaired setup to +0.004 ps, and its own
extraction of the rerouted block then read -109.0 ps. The repair had
worked on placement estimates for every net that it touched, with the
platform's signal wire RC, while the other nets kept their extracted
parasitics. A net that is resized or buffered thus moves from its routed
parasitics to an estimate, and on this strip the estimate is low.

Measurement
-----------

``scripts/calibrate_wire_rc.tcl`` loads a routed database with its SPEF,
reads setup and slew at SS in the functional mode, and then estimates every
net from placement at several scales of the platform's signal wire RC. We
ran it at 2 threads on the database of the first ECO stage (routed, 94,379
cells) with the SPEF of that stage's extraction:

.. code-block:: text

   calibrate_wire_rc: extracted  setup   -109.0 ps  TNS    -19.76 ns  slew pins 224
   calibrate_wire_rc: x1.0       setup    -32.9 ps  TNS     -0.12 ns  slew pins 3
   calibrate_wire_rc: x1.05      setup    -62.4 ps  TNS     -5.49 ns  slew pins 28
   calibrate_wire_rc: x1.1       setup   -101.1 ps  TNS    -22.14 ns  slew pins 125

The platform's RC understates the routed wires by about 10%. The long
nets of the strip (up to 380 um) are buffered, but their delay still grows
with the square of the scale, so 5% moves the worst path by 30 to 40 ps.
A scale of 1.10 matches both the worst slack (-101.1 against -109.0 ps)
and the total (-22.1 against -19.8 ns). It still finds about half the slew
pins, since local detours and via resistance add to short nets, which a
uniform scale does not model. An earlier probe with the same commands
read -151.2 ps at 1.15, -202.8 ps at 1.20 and -256.0 ps at 1.25.

Fix
---

The ECO stage now sets the signal wire RC to 1.10 times the platform's
before it estimates, and repairs with margins taken from what the first
reroute moved: slew 15% and capacitance 10% in ``repair_design``, setup
10 ps (own extraction read 7.6 ps better than sign-off) and hold 12 ps
(the first ECO's hold went from +5.0 ps at repair to -2.7 ps at sign-off).
The nets that the repair leaves alone keep their extracted parasitics, as
before.

What was not checked
--------------------

The scale was fitted on setup and slew at SS in the functional mode only.
Hold at FF was not compared, and the gated clock nets of the walk slots
(``clknet_u_walker.slot[...]...``) are not matched when the SPEF is read
back (OpenSTA warning STA-1650, 1,000 messages before its limit), so they
keep estimates in both the probe and the stage. Sign-off extracts them
itself.
