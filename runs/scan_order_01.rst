scan_order_01: the scan chains ordered on release 1.1's clock tree
==================================================================

The scan stage stitches the 15 ``clk`` chains after placement, before the
tree exists, as a serpentine through columns. Consecutive flops of a chain
then often hang on different leaf buffers and different taps, and the tree
stage and the ECO stage buffer those scan inputs for hold. The new stage
``flow/scan_order.tcl`` runs after the tree stage, reads ``5_cts.odb`` and
writes ``5_2_scan_order.odb``. It orders the ``clk`` chains on the tree and
rewrites the chain report ``reports/scan_chains.txt`` in place, in the same
format. ``scripts/check_scan_order.tcl`` traces every chain back from its
``scan_out`` port in any database, and counts the consecutive pairs whose
flops sit under different leaves, branches and taps. A tap is the clock gate
above a flop, or the trunk tap for a flop that no gate drives. The check fails
when a count exceeds its bound.

Order
-----

The stage finds each scan flop's leaf (the driver of its clock pin), branch
(the leaf's driver), tap and trunk tap by query. It builds one order over
every ``clk`` scan flop. The trunk taps are taken from west to east. Within
a trunk tap the order takes the nearest tap, branch, leaf and flop next
each time, from the core's south-west corner. This order is cut into 15
chains of 431 or 432 flops. The synchroniser groups are found as in the scan
stage (five groups, 6,541 units for 6,550 flops). Each group stays whole and
in stage order, and a group that would cross a cut opens the next chain.
Chain 15 on ``ring_clk`` keeps its order and its connections. Every chain
keeps its ``scan_in`` and ``scan_out`` paths, including their port buffers
and hold cells, and these are joined to the chain's new first and last flop.
The SI connections and the report follow the scan stage exactly. QN drives
the next SI, and the stored value alternates with the position.

Cells that drove only one scan input between two flops were sized for the
old order, so the stage removes them: 940 cells, 937 of them hold buffers.
A hop of more than 10 um gets a buffer beside the flop that drives it. This
applies between two flops (157 ``BUFx2``) and from the last flop to the
``scan_out`` path (15 ``BUFx4``). A first trial without these buffers left
setup at SS at -50.0 ps, because the bare QN of an x1 flop then drove the long hop
as well as its logic. One path was ``slot[298]_reg`` driving its next
flop about 50 um away, and another was the end of chain 13.

The bound comes from the tree. One order that enters every leaf once, cut
into C chains, holds at most L + C - 1 runs of one leaf. A chain of r runs
has r - 1 changes, so the C chains have at most L - 1 changes between them.
Each synchroniser flop may stand apart from its leaf, which costs two more.
The bound is therefore L - 1 + 2S for leaves and T - 1 + 2S for taps. With
658 leaves, 70 taps and 7 synchroniser flops on ``clk``, the bounds are 671
and 83.

Results
-------

The check was run on release 1.1's databases (release_1_1c_build) and on
the new stage's output. The new stage read a copy of release 1.1's
``5_cts.odb`` in a clone of commit 7aad198, with the Makefile's
environment, and ran in 44 s on 2 threads:

.. code-block:: text

   openroad -no_splash -threads 2 -exit flow/scan_order.tcl
   cells removed from the scan paths between flops: 940, 937 of them hold buffers
   scan chains: 16, lengths 432 431 432 432 431 432 432 431 432 432 431 432 432 431 432 75
   buffers on scan hops of more than 10 um: 172
   pairs across leaves: 661, bound 671
   pairs across taps: 69, bound 83
   SCAN ORDER PASS

On release 1.1's tree database and final database the check fails:

.. code-block:: text

   CHECK_DB=.../release_1_1c_build/lairg_spd/6_final.odb openroad -no_splash -exit scripts/check_scan_order.tcl
   clk chains: 6475 flops, 6460 pairs, under 658 leaves and 70 taps, 7 synchroniser flops
   pairs across leaves: 3892, bound 671
   pairs across branches: 2742
   pairs across taps: 1530, bound 83
   hold cells on clk scan inputs: 0 on pairs under one leaf, 49 on pairs across leaves within a tap, 1147 on pairs across taps, 27 on the port paths
   SCAN ORDER FAIL: 3892 pairs across leaves, over the bound of 671
   SCAN ORDER FAIL: 1530 pairs across taps, over the bound of 83

Hold cells are counted by name (``hold*`` from repair, ``eco_hold_*`` from
the ECO stage) on the path from a flop's QN back through buffers to the
next SI. In the final database, 1,196 of them sit on the pairs across
leaves, and 1,147 of those are on the 1,530 pairs across taps. None sits on
a pair under one leaf. The tree database gives the same pair counts with 0,
30 and 1,024 hold cells, and 18 on the port paths.

.. table:: ``clk`` chains on release 1.1's tree, before and after the order

   ====================================  ===========  ===========  ==================
   figure                                5_cts.odb    6_final.odb  5_2_scan_order.odb
   ====================================  ===========  ===========  ==================
   pairs across leaves (bound 671)       3,892        3,892        661
   pairs across branches                 2,742        2,742        261
   pairs across taps (bound 83)          1,530        1,530        69
   hold cells on pairs across leaves     1,054        1,196        0
   of them on pairs across taps          1,024        1,147        0
   hold cells on the port paths          18           27           18
   standard cells                        29,449                    28,681
   cell area (um2)                       4,560.5                   4,504.7
   ====================================  ===========  ===========  ==================

The timing figures below come from placement estimates, with the
``func`` constraints and ``scan_en`` left free, as at the tree stage:

.. table:: Timing before global route (ps)

   ==================================  =========  ==================
   figure                              5_cts.odb  5_2_scan_order.odb
   ==================================  =========  ==================
   setup WNS at SS                     8.51       7.03
   hold WNS at SS                      7.34       0.84
   hold WNS at FF                      2.46       -12.58
   FF endpoints under 3 ps, SI pins    2          23
   FF endpoints under 3 ps, others     10         17
   FF endpoints under 0 ps             0          18
   ==================================  =========  ==================

Of the 18 endpoints under zero at FF, 11 are scan inputs, each on a pair
across branches, and 7 are SRAM write-data pins. The holding registers
that drive those pins lost the long scan hops from their QN nets, and with
less load they became faster. For example, the QN of ``rule_hold[97]_reg``
fell from 10.6 fF to 3.1 fF, and ``wd_in[97]`` went to -12.58 ps. Global
route mends hold with a 3 ps margin, so 40 endpoints are left for it, where
the tree database left it 12.

The scan shift simulation and the floorplan check pass on the new database
and chain report. The tap check also passes, with 6,494 ``clk`` sinks
under 8 trunk taps:

.. code-block:: text

   scripts/scan_shift.sh build/lairg_spd/5_2_scan_order.odb build/lairg_spd/reports/scan_chains.txt build/checks/scan_shift
   chain 14  length  432  inverted 0   128 bits  ok
   chain 15  length   75  inverted 1   485 bits  ok
   SCAN PASS: 16 chains shifted in 560 cycles
   CHECK_DB=build/lairg_spd/5_2_scan_order.odb openroad -no_splash -exit scripts/check_floorplan.tcl
   floorplan check: passed

The ports stay on the south edge. The chains' first and last flops now fall
wherever a cut lands, up to 142 um north of the edge, where the serpentine
kept them within 63 um. Their port paths are therefore longer.

Not run
-------

Global route, detailed route, the ECO stage and the sign-off were not run
on the new order. The routed hold cell count, the skew and the setup at SS
of a layout with this order come from the full flow later. Shift-mode timing
and the crossing check were not run. The synchroniser groups keep their
stage order and their neighbours within the group, as in the scan stage. The
equivalence checks hold ``scan_en`` at 0 and leave ``scan_in`` and
``scan_out`` uncompared. The order only rewires SI pins and the buffers that
feed nothing else, so it should not affect them.

Fault found later
-----------------

This record's checks did not compare the logic's connections before and
after the order, and the stage had a fault that none of them saw. It took
over each chain's ``scan_out`` path from the first pin behind the old last
flop, which is a repair buffer's input where that buffer also drives logic,
and so moved the buffer and its logic loads onto the new last flop. In
signoff_08 this rewired two inputs of the ``fields_match`` cone and failed
equivalence. The stage now takes the path over from its last cell that
drives nothing else, and compares the source of every functional input
before and after the order (signoff_08 gives the runs).
