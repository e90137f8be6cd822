route_02: balanced clock tree to a routed layout
================================================

``make THREADS=8 gds`` ran the stages after placement in the project's
build folder: scan stitching 40 s, clock tree with balancing and repair
5 min, global route with repair 4 min, then detailed route, the ECO stage
and the GDS. The SRAM timing rests on the typical-only fakeram views with a
10 % derate, so every timing figure here is an estimate.

The balancing step after the tree brought the sink arrivals at SS from 353
to 532 ps down to 406 to 498 ps with 98 delay buffers, and moved the clock
of one gated branch (``u_scanner.u_key_gate``) up a level:

.. code-block:: text

   round 0, clk: 6494 sinks from 352.7 to 532.1 ps, target 450.7 ps
   round 3, clk: 6494 sinks from 406.4 to 497.7 ps, target 450.7 ps
   clock balance: 98 delay buffers, 1 branches moved up a level

Hold repair after the tree then took 4,408 buffers, against 5,506 with the
stock tree (route_01). The rest of the spread sits inside branches that mix
early and late leaves, which the step does not split, and in the key gate's
own branch (312 flops over 47 ps). The skew goal of 30 ps is not met.

.. table:: Figures at SS (setup) and the worse corner (hold)

   ==================  =============  =============  =============
   item                after tree     after repair   global route
   ==================  =============  =============  =============
   setup WNS / TNS     -157.0 / -560  5.1 / 0        -4.0 / -5.8
   hold WNS            -51.8 (SS)     3.9 (FF)       1.2 (FF)
   FF setup WNS        112.0          251.8          195.6
   standard cells      25,900         30,335         30,660
   cell area           4,309.8 um2    4,638.0 um2    4,662.2 um2
   SLVT share          0.4 %          0.4 %          0.5 %
   overflow                                          0
   ==================  =============  =============  =============

Clock latency at global route, by ``report_clock_latency`` (early and late
arrivals with the 5 % derates): ``clk`` 363 to 527 ps at SS and 218 to
318 ps at FF, ``ring_clk`` 110 to 133 ps at SS and 59 to 72 ps at FF.

Global routing used 9.6 % of the tracks on M2 to M7 with no overflow.

Detailed routing
----------------

The first detailed route went from 11,839 markers after its first pass to
4 after its sixth, and then held them through five more passes:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_level4.u_bank.u_macro net:u_level6.bank_data\[0\]
       bbox = (74.3040, 85.1040) - (74.3280, 85.1520) on Layer M4

All four lie where the tree banks of a stack abut (y = 43 and 85 um, both
stacks). The lowest pin of the upper bank (``rd_out[0]``, 0.048 um above
its edge) faces the lower bank's M4 obstruction, and the technology's
spacing table asks 0.072 um next to wide metal, so no route to that pin can
be clean. The router would have spent its remaining 53 passes on them at
1.5 minutes each, so the run was stopped and the stage now ends after ten
passes. The cure is in the floorplan: a gap of at least one row between the
banks of a stack.

The second detailed route, with the ten-pass limit, repeated the first pass
for pass (11,839, 2,006, 1,507, then 8 and 4 markers). It was stopped
unfinished when the session ended, so this run has no extracted timing, ECO
stage, GDS or layout picture. The spaced floorplan was routed in route_03.
