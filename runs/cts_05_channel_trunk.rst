cts_05: a clock trunk with a tap in every logic channel
=======================================================

Release 1.0's ``clk`` tree hung the 53 clock gates on a tree of their own
that split from the registers' tree at the port, so paths between gated
and free registers shared nothing but the port and carried the 5 % derate
over about 400 ps of clock path at SS (clock_01). ``flow/cts.tcl`` now
builds the tree that the specification's clocking section describes, and
the clock pin moved to the south edge under the rule B channel
(``flow/floorplan.tcl``), where the trunk rises. This record judges the new
tree at the tree stage and at global route beside release 1.0, both at 8
threads in the working build, commit 90aa4f4.

Structure
---------

The script found ten channels between the macro columns and put a tap in
the eight that hold a sink. The 5 um gaps between the rule column pairs
hold none.

.. code-block:: text

   tap 0 at (8.59, 85.19) um in the channel from 1.08 to 16.09 um, on clock_trunk_west_net, 0 free registers
   tap 1 at (53.59, 85.19) um in the channel from 32.81 to 74.36 um, on clock_trunk_west_net, 174 free registers
   tap 2 at (95.19, 85.19) um in the channel from 91.08 to 99.31 um, on clock_trunk_west_net, 33 free registers
   tap 3 at (126.97, 85.19) um in the channel from 116.03 to 137.92 um, on clock_trunk_west_net, 287 free registers
   tap 5 at (187.26, 85.19) um in the channel from 176.34 to 198.23 um, on clock_trunk_west_net, 277 free registers
   tap 7 at (247.61, 85.19) um in the channel from 236.66 to 258.55 um, on clock_trunk_east_net, 465 free registers
   tap 8 at (286.87, 85.19) um in the channel from 275.27 to 298.46 um, on clock_trunk_east_net, 1 free registers
   tap 9 at (329.22, 85.19) um in the channel from 318.79 to 339.66 um, on clock_trunk_east_net, 3 free registers
   clock gates: 53, clones added: 10

Seven gates have registers in more than one channel and were cloned:

.. table:: Cloned gates, registers by channel

   ============================  ==========================================
   gate                          registers by tap
   ============================  ==========================================
   scanner key gate              tap 3: 286, tap 2: 10, tap 7: 10, tap 1: 6
   level 6 slot gate             tap 3: 234, tap 2: 74, tap 1: 8
   level 5 slot gate             tap 1: 268, tap 2: 48
   level 1 slot gate             tap 0: 296, tap 1: 20
   key entry slot gate           tap 0: 296, tap 1: 20
   root node gate                tap 1: 26, tap 0: 18
   fields key gate               tap 7: 26, tap 3: 14
   ============================  ==========================================

The scanner's key gate (312 registers) became four gates, not one for
each rule column: in this placement its registers sit in the A channel
but for 26, and none in the B channel. ``scripts/check_clock_taps.tcl``
passed on the tree stage's database (6,494 ``clk`` sinks under 8 taps, 75
``ring_clk`` sinks, no tap, trunk buffer or gate on a macro). It failed
on release 1.0's database, which has no tap, and the floorplan check now
fails on release 1.0's clock pin (x = 97.21 um) and passes on the new one
(x = 187.26 um). The sign-off command's structure, equivalence, crossings
and gate-level simulation checks passed on the global route database with
the cloned gates, run alone with their own output folder.

Arrivals
--------

Arrivals below are at the tree stage with placement parasitics and the
clock wires at M5's resistance, derates off, in ps, after the balancing
step and before repair (``5_1_tree.odb``).

.. table:: ``clk`` sink arrivals by tap and kind, SS and FF

   =====  ==========  =====  ===============  ===============
   tap    kind        sinks  SS               FF
   =====  ==========  =====  ===============  ===============
   0      gated       610    346.0 to 366.2   219.5 to 231.8
   1      free        174    334.8 to 361.7   213.4 to 231.3
   1      gated       2011   348.1 to 372.7   217.9 to 236.4
   1      SRAM        6      346.1 to 357.9   211.1 to 216.6
   2      free, gated 165    356.4 to 366.3   219.5 to 225.4
   3      free        287    347.0 to 364.0   212.3 to 222.5
   3      gated       1362   346.3 to 364.4   207.6 to 219.1
   3      SRAM        4      348.5 to 363.7   204.8 to 215.6
   5      free        277    348.2 to 362.2   207.7 to 216.7
   5      gated       512    349.3 to 363.9   204.5 to 217.6
   5      SRAM        4      347.4 to 361.5   202.1 to 205.9
   7      free        465    346.2 to 364.0   214.1 to 228.6
   7      gated       440    342.2 to 367.0   210.2 to 223.7
   7      SRAM        4      351.3 to 360.1   206.2 to 220.4
   8      all         41     349.6 to 359.9   217.0 to 220.3
   9      all         132    353.7 to 364.9   219.0 to 227.5
   =====  ==========  =====  ===============  ===============

Over every sink that is 334.8 to 372.7 ps at SS (38 ps) and 202.1 to
236.4 ps at FF (34 ps), against release 1.0's 349.3 to 432.6 ps and 208.9
to 268.3 ps on its routed layout. Before balancing the sinks spread from
202 to 390 ps at SS with derates. The trunk itself is short: the root
buffer's output at 35 ps, the arm drivers' at 85 ps (west) and 110 ps (east,
behind a delay buffer), and the taps'
outputs from 166 to 257 ps, the near ones including their delay buffers.
Most of the insertion lies below the taps, 170 to 200 ps through the
channel's buffer or gate and the builder's tree. The balancing step added
360 ``BUFx2`` delay buffers (release 1.0: 193), since the SRAM feeds and
the small gated trees stand two stages below their tap against five or six
for the large ones.

Against release 1.0
-------------------

.. table:: Tree stage and global route, release 1.0 (signoff_04's build) and cts_05

   ===================================  ==================  ==================
   figure                               release 1.0         cts_05
   ===================================  ==================  ==================
   hold TNS at FF before repair         -37,109 ps          -18,706 ps
   hold buffers, tree stage             4,606               3,367
   hold buffers, global route           337                 2
   setup WNS at SS after tree repair    +11.5 ps            +8.5 ps
   setup WNS at SS, global route        -15.7 ps            -13.8 ps
   hold WNS at SS / FF, global route    +4.5 / +2.1 ps      +6.7 / +3.2 ps
   overflow, global route               0                   0
   cells, global route                  30,984              29,465
   cell area, global route              4,680.6 um2         4,564.0 um2
   clock nets with the trunk rule       416                 608
   ===================================  ==================  ==================

Global route met both conditions for detailed routing: no overflow, and
setup no worse than release 1.0's -15.7 ps.

Trials not taken
----------------

Three changes were tried on the same placed database at 4 threads in a
scratch folder and judged at the tree stage (arrivals with derates, as the
balancing step reads them).

.. table:: Tree stage trials

   =====  ===============================================  ===============  ===============  ======  =====
   trial  change                                           SS               FF               delays  hold
   =====  ===============================================  ===============  ===============  ======  =====
   taken  as above                                         348.7 to 382.8   211.0 to 244.1   360     3,367
   T1     clusters of 30 within 60 um below each tap,      202.0 to 390.2   139.5 to 256.2   (stopped)
          late branches upsized at SS too                  before balance   before balance
   T2     delay cells HB2 to HB4 for large gaps            350.0 to 391.7   209.7 to 245.8   155     3,565
   T3     T2, target at the latest sink, delay cells that  370.9 to 415.6   220.8 to 253.4   261     (stopped)
          overshot stepped down
   =====  ===============================================  ===============  ===============  ======  =====

The builder's cluster settings left the arrivals before balancing exactly
as they were, and upsizing late branches at SS chased itself upward (the
latest sink rose from 383 to 429 ps over eleven rounds), so T1 was
stopped. The hold buffers' delay cells cut the delay cells by more than
half, but under the load of a tap or a large gate they run 10 to 25 ps
slower than their light-load figure, overshoot, and widened the spread,
which cost 198 more hold buffers. T3 made that worse. None was taken.
