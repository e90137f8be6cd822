route_05: the smallest outline, the bump grid and the ECO rounds
================================================================

``make THREADS=8`` rebuilt every stage from the floorplan with the smallest
outline (outline_01), the supply grid under the bump columns and the
routing stage's parasitics read back from SPEF (parasitics_01). Placement
and the clock tree gave SS setup +17.2 ps and +11.5 ps, global routing had
no overflow (387,818 um, 9.9 % of the tracks) and -15.7 ps of setup at SS
on the root stage's nibble paths, and detailed routing reached no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12226.
   [INFO DRT-0199]   Number of violations = 2106.
   [INFO DRT-0199]   Number of violations = 0.
   slow  setup wns     2.83 ps, tns       0.00 ps, hold wns   -10.46 ps, tns     -38.70 ps
   fast  setup wns   273.55 ps, tns       0.00 ps, hold wns   -10.96 ps, tns    -343.14 ps

The sign-off's power and drop checks, run with ``--only power,ir`` on this
routed database, read 110.1 mW and a drop of 5.37 mV (0.77 %) on VDD and
5.46 mV (0.78 %) on VSS, both worst beside the tree banks and the first
rule pair (98 to 117 um, 97 to 101 um), against 2.36 % on VSS in
signoff_02. A first trial of the same check on an unrouted database stopped
("extraction found no routed net"), and one on signoff_02's layout with the
new grid added lost half of its M9 straps to the routed signals and matched
none of the feed points; neither gave a figure.

First ECO layout and its sign-off
---------------------------------

The ECO stage of commit 3757fd6 mended hold with 474 buffers, after which
the routed database read -7.99 ps at FF on
``u_scanner.g_lane[0].u_rule_a.u_macro/addr_in[1]``, an endpoint that had
been over its 5 ps floor before the buffers went in and their wires were
routed. A second routed round in the same session (commit abd43f3) added
17 buffers and read setup +2.66 ps at SS, hold +5.43 ps at SS and +5.02 ps
at FF. The sign-off run on that layout then failed four classes:

.. code-block:: text

   FAIL  lvs      gds/wires: 16 wires, vias or pins of the database are missing from the GDS
   FAIL  clocks   port_skew/func/SS/clk: 0.052625 ns (at most 0.05), result_data[18]_reg/CLK at 0.3364, mean 0.3891
   FAIL  routing  rules/Min_Area/M2: 19277 ... note: no wire has a patch: extract_parasitics drops them
   FAIL  drc      rule/V1.M2.EN.2: 15264, rule/M3.S.6: 1367, rule/M2.S.6: 367, rule/V1.S.3: 4

The routing and DRC markers and the missing GDS shapes had one cause. The
second round ran in the session that had extracted the first round's
parasitics, and extraction drops the router's patches from the database in
memory and chains 3 nm end stubs onto their wires, which the DEF reader then
joins without the wire's extension. The ECO stage now runs each round as a
session of its own, which writes its database and DEF before it extracts,
and make starts a further round while any endpoint is under its floor, at
most three in all.

The port skew came from the policy stage's gated clock branch, whose four
leaves reached the result registers 27 to 49 ps before the mean of the 376
port registers at SS after routing. The first round now gives the port
registers of each such leaf a delay chain of their own, a BUFx4 and, for
each further 25 ps, a BUFx2, which the hold repair that follows takes into
account. The RTL and the earlier stages did not change.

Final ECO rounds
----------------

With both changes (commit 5b02afe) the first round gave the port
registers of four leaves of the policy stage's branch 1 or 2 delay stages
(9 to 17 registers each, 364 to 386 ps against their mean of 413 ps at SS
before the ECO) and 612 hold buffers. Its routed database read hold
-8.39 ps at FF on the delayed result registers' scan inputs, and 54
endpoints under the floor, so make ran a second round, which added 53
buffers:

.. code-block:: text

   6_3_eco_0: slow setup 2.87, hold 5.41; fast setup 250.93, hold -8.39
   6_3_eco_1: slow setup 2.82, hold 5.43; fast setup 252.14, hold 5.02; 31,662 cells, 4,731.9 um2

The second round left no endpoint under its floor, and its database is
``6_final.odb``. signoff_03 judged it.
