route_04: routed layout with the cts_03 tree, and the ECO stage
===============================================================

``make THREADS=8 gds`` at commit 0938337 rebuilt the stages from scan
stitching with the tree of cts_03 and the fill of every threshold voltage.
The tree stage gave the same figures as trial E of cts_03 (sinks 471 to
504 ps at placement estimate, 344 delay buffers, 4,477 hold buffers, SS
setup +16.2 ps). Global routing had no overflow (9.5 % of the M2 to M7
tracks), and detailed routing reached no marker in 37 minutes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12295.
   [INFO DRT-0199]   Number of violations = 2021.
   [INFO DRT-0199]   Number of violations = 1456.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Timing from the routed extraction (``6_2_route.spef`` read for both
corners) missed hold by 16 ps, on scan shift paths from the register tree
into gated branches and on key paths in the rule scanner:

.. code-block:: text

   slow  setup wns     1.49 ps, tns       0.00 ps, hold wns   -16.18 ps, tns     -37.45 ps
   fast  setup wns   266.64 ps, tns       0.00 ps, hold wns   -12.23 ps, tns    -282.96 ps

The worst, ``token_index[6]_reg`` to ``slot[938]_reg/SI``, has its capture
clock 84 ps after its launch clock at SS with the 5 % derates, the launch on
the register tree and the capture behind the level 2 slot gate. The
routed clock arrivals spread from 386 to 442 ps at SS (56 ps) and from 227
to 270 ps at FF (43 ps), by the project's clock tree check without
derates, against 471 to 504 ps estimated at placement; the estimate with
M5's resistance on every clock wire was high and uneven.

The routing stage's own report, made from an in-session extraction, gave
setup +179 ps and hold -59 ps at SS; the same figures came from the
hand-off session at SS, while reading the written SPEF back gives the
figures above, which signoff_01 confirmed (+0.8 ps setup). The routing
stage's report is therefore not used, and the reason for the difference
was not found.

ECO stage
---------

The first ECO stage ran ``repair_timing -hold`` on the routed database. It
made a shift path 13 ps worse in its first ten moves, undid its work and
kept 3 buffers:

.. code-block:: text

          0 |       0 |       0 |            0 |    +0.0% | -16.184 | -282.957 | slot[938]_reg/SI
         10 |       0 |       6 |            0 |    +0.0% | -29.457 | -214.503 | slot[2187]_reg/SI
      final |       0 |       3 |            0 |    +0.1% | -29.457 | -67.849 | slot[2187]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The resizer re-estimates every net it touches from placement, which drops
the routed parasitics. The stage was stopped and now puts an RVT buffer at
each endpoint under its floor (5 ps, and 12 ps on paths from input ports
since signoff_01), where setup leaves 40 ps, for at most four rounds, and
locks every unchanged cell during legalization so that only new and resized
cells move. That took 317 buffers in two rounds, 292 nets were routed
again (27 markers after the second pass, none after the fourth), and the
final extraction read:

.. code-block:: text

   slow  setup wns     1.49 ps, tns       0.00 ps, hold wns     8.27 ps, tns       0.00 ps
   fast  setup wns   266.64 ps, tns       0.00 ps, hold wns     5.01 ps, tns       0.00 ps
   standard cells 31269, area 4707.2 um2, SLVT 0.4 %

signoff_01 judged this layout. Its failures led to the third form of the
stage (commit 25e9e5f), which also runs ``repair_design`` on the routed
nets (5 slew misses, 8 buffers and 1 resized cell) and upsizes the driver
of every clock pin over 55 ps at SS (13 buffers). It then took 307 hold
buffers, routed 313 nets again (28 markers after the second pass, none
after the third), and read SS setup +1.49 ps, SS hold +5.05 ps and FF hold
+5.01 ps with 31,267 cells and 4,709.4 um2. signoff_02 judges that layout.

.. table:: Figures at SS (setup) and FF (hold), route_04

   ======================  ==============  ===============  ===============  ===============
   item                    global route    routed           ECO, 317         ECO with slew
                                                            buffers          repair
   ======================  ==============  ===============  ===============  ===============
   setup WNS               -3.0 ps         +1.5 ps          +1.5 ps          +1.5 ps
   hold WNS, SS / FF       +3.7 / +1.6     -16.2 / -12.2    +8.3 / +5.0      +5.1 / +5.0
   standard cells          30,952          30,952           31,269           31,267
   cell area               4,684.1 um2     4,684.1 um2      4,707.2 um2      4,709.4 um2
   router markers                          0                0                0
   ======================  ==============  ===============  ===============  ===============

The layout picture ``runs/lairg_spd_route.png`` is the last ECO stage's
``6_final.png``, reduced to 700 pixels with ImageMagick's
``convert -resize 700x -colors 64``.
