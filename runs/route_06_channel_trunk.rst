route_06: the channel trunk routed, and the ECO stage's branch balance
======================================================================

cts_05's tree was routed in the working build at 8 threads (commit 90aa4f4
for the tree, f721c90 for the ECO stage), with the same detailed routing as
release 1.0. The question was whether the tree keeps its balance once its
wires are routed, which release 1.0's did not (C1).

Detailed route
--------------

The router ended with no marker and no unrouted net after its usual passes
(12,354 markers after the first, 2,112, 1,691, then 6 and 0). Timing from
the routed extraction, written and read back as the sign-off reads it:

.. code-block:: text

   slow  setup wns     6.33 ps, tns       0.00 ps, hold wns    -4.53 ps, tns      -7.22 ps
   fast  setup wns   260.44 ps, tns       0.00 ps, hold wns    -6.13 ps, tns     -17.84 ps
   standard cells 29465, area 4564.0 um2, SLVT 0.4 %

Release 1.0 read setup +2.83 ps, and hold -10.46 ps with -38.7 ps TNS at SS
and -10.96 ps with -343.1 ps TNS at FF, at the same point.

The clock lost its balance, as C1 foresaw. The project's clock tree check
on the routed extraction read:

.. code-block:: text

   clk      ss  sinks  6494  latency min  296.7  mean  327.3  max  344.5 ps  skew   47.8 ps
   clk      tt  sinks  6494  latency min  225.5  mean  246.3  max  260.3 ps  skew   34.7 ps
   clk      ff  sinks  6494  latency min  180.1  mean  199.8  max  214.0 ps  skew   34.0 ps

Every branch came out 20 to 40 ps earlier than the tree stage's estimate,
but not by the same amount: the free trees of the tree channel and the C
channel, whose builder trees span the channel's height, gained most (from
334.8 to 296.7 ps and from 346.2 to 304.5 ps at their earliest sinks), and
the gated branches of the gap and the A channel least (about 21 ps). The tree stage estimates every
clock wire with M5's resistance, while the router put them on M4 to M7.

ECO stage
---------

The ECO stage now balances whole branches on the routed extraction instead
of giving early port registers delay chains. Its first step, as before,
upsized 20 clock buffers whose pins were over 55 ps of slew at SS, which
moved some branches earlier still (285.8 ps). The window then ended at the
latest sink, 344.5 ps at SS and 214.0 ps at FF, 28 ps wide. Going down from
the root, 22 branches whose sinks were all early took one ``BUFx2`` each at
their input, as many as kept their latest sink in the window at both
corners, for example:

.. code-block:: text

   eco: 1 delay buffers ahead of clock_delay_137, 145 sinks from slow 308.6 to 315.6, fast 186.1 to 193.6 ps
   eco: 1 delay buffers ahead of clock_delay_219, 41 sinks from slow 285.8 to 320.2, fast 173.9 to 191.0 ps
   eco: 1 delay buffers ahead of clkbuf_leaf_33_clock_free_7_net, 11 sinks from slow 304.5 to 305.7, fast 190.6 to 191.9 ps
   eco: clk skew after, predicted, slow 308.8 to 344.5 ps (35.7 ps), fast 185.9 to 214.0 ps (28.1 ps)

A branch whose own sinks spread over more than 28 ps, such as the 41 sinks
from 285.8 to 320.2 ps above, can't be lifted whole, and the step never
splits a leaf, so no register gets a stage of its own. The balance also
returns once a branch has taken delay and does not look at its children, so
such a branch keeps its early sinks. route_07 reads the routed sinks one by
one: the skew that remains is set by SRAM clock pins below two such
branches, not by registers.

Round 0 added 178 hold buffers and rerouted 218 nets, which left 29,670
cells of 4,581.0 um2 (release 1.0's final layout: 31,662 cells, 4,731.9
um2). Its reports, one
corner a session as the sign-off reads them, gave:

.. code-block:: text

   SS func setup wns     5.88 ps, tns       0.00 ps, hold wns    10.56 ps, tns       0.00 ps
   TT func setup wns   204.98 ps, tns       0.00 ps, hold wns     5.82 ps, tns       0.00 ps
   FF func setup wns   262.11 ps, tns       0.00 ps, hold wns    -0.52 ps, tns      -0.52 ps

   SS clk      sinks  6494  min  305.1  median  329.5  max  344.5 ps  skew  39.4 ps
   TT clk      sinks  6494  min  229.3  median  246.6  max  260.4 ps  skew  31.1 ps
   FF clk      sinks  6494  min  183.7  median  200.5  max  214.2 ps  skew  30.5 ps
   SS port registers 376, mean 332.4 ps, farthest 15.6 ps off (slot[149]_reg/CLK at 316.8 ps)

``runs/route_06_layout.png`` is round 0's routed database, drawn by
``scripts/layout_picture.tcl`` at 800 pixels without the supply grid.

Round 1 took the 92 endpoints that any of the three reports left under the
5 ps floor and added 102 hold buffers. Its detailed route stopped in its
third pass on a net that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scanner.destination_count\[27\]_reg/SE does not have access point
   Error: eco.tcl, 413 DRT-1231

The sign-off command's notes on closing describe the same stop after an
ECO and its cure, to route that net again. The stage now catches the
error, takes the net's wires off and routes again, at most three times.
Round 1 was then run again by hand on round 0's database, since a new
``make`` of the stage would have repeated round 0 (about 35 minutes) for a
change that only touches the router's failure. It stopped at the same pin
in the same pass, and the stage took the wires off the scan enable net that
feeds it (``net7284``) and routed again. That second route started over
from the whole layout (12,306 markers after its first pass, as many as the
first detailed route), so the retry costs a full detailed route, about an
hour, and it was stopped in its second pass.

A second look found no new cell near that pin. Round 1's placement, written
out before its detailed route by a copy of the stage, puts none of its 102
hold buffers within 3 um of the flop, in its own row or the two rows on
either side. In the router's source, this error is raised when none of a
pin's access points lies inside the routing tile that has ripped up the
pin's net, and the tiles shift between passes, so it depends on where
violations are left after a pass, not on the cells beside the pin. The
second route in the same session starting from thousands of markers points
to the router's copy of the design surviving the failed call.

The stage now runs a round that stops at DRT-1231 again in a new session, up
to three times. The failed session writes the pin's net to
``6_3_eco_<round>.reroute``, and the next one takes that net's wires off
with the round's own nets, so it is routed from the start. The hold floor
also moved from 5 ps to 5.5 ps: round 0's FF report (above) left one
endpoint at 5.00 to 5.02 ps, under release 1.0's 5.02 ps, which the next
release must not fall below. Both changes reach round 0, so the working
build ran the ECO stage again from the routed database (route_07).

Not run
-------

Round 1 did not end, so there is no final ECO database, no GDS, no
hand-off views and no sign-off run of this layout. Its hold buffers were counted by name only (3,369 from
the tree stage and global route, 178 from ECO round 0, 102 from round 1,
against release 1.0's 5,608), not by endpoint class, and its clock power
was not measured, since both need the sign-off run's parasitics and
activity. The next step is the ECO stage's second round to its end, then one
``make signoff`` of the whole flow from a clean checkout.
