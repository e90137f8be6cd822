route_01: scan chains and the stock clock tree
==============================================

The stages after detailed placement were first run one by one in a scratch
build folder, on the placement of place_03: scan stitching, the clock tree
with timing repair at SS and FF, global route with repair, and detailed
route on 8 threads.

Scan stitching made 16 chains by location: 15 chains of 431 or 432 ``clk``
flops, ordered up and down columns 3 um wide inside 15 slices of equal
length from west to east, and one chain of the 75 ``ring_clk`` flops. The
five synchronisers stay whole, in stage order and never at a chain's end.
``buffer_ports`` then added 377 input and 108 output buffers, so that every
port that switches has one. The long wires from the scan ports in the south
channel to the eastern slices cost 163 ps of setup at SS with the scan
enable free (``slow setup wns -162.93 ps``); repair after the tree removed
it.

The clock tree builder put the 53 clock gates on a tree of their own, as it
does with macros, and delayed the register tree by four buffers to match it:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 53 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1240 sinks.
   [INFO CTS-0036]  inserted 27 delay buffers

At SS the free registers were clocked at 420 to 483 ps, but the branches
behind the gates from 352 ps (``u_level6.u_slot_gate``) to 532 ps
(``u_scanner.u_key_gate``, 312 flops). The spread cost 5,506 hold buffers in
the repair after the tree (``Inserted 5506 hold buffers``), 9 % of the cell
area. The SRAM clock pins were taken off before the tree and each given a
leaf buffer of its own after it, fed from the net of the nearest leaf buffer
of the register tree, so they follow the flops' latency rather than the
gates'.

.. table:: Figures of the trial (SS setup, hold at the worse corner)

   ==================  =============  =============  =============
   item                after tree     after repair   global route
   ==================  =============  =============  =============
   setup WNS / TNS     -178.8 / -687  4.4 / 0        -9.8 / -18.3
   hold WNS            -119.5 (SS)    4.3 (FF)       -5.8 (FF)
   standard cells      25,802         31,335         31,753
   cell area           4,302.6 um2    4,710.9 um2    4,741.8 um2
   SLVT share          0.4 %          0.5 %          0.5 %
   overflow                                          0
   ==================  =============  =============  =============

Global routing had no overflow on any layer (9.7 % of the tracks used). The
incremental route after repair took 7 minutes of the stage's 9; a full
route takes 18 s here, so the stage now routes again in full.

Detailed routing was stopped in its second iteration (10,862 markers after
the first, 8,479 half-way through the second), to leave the cores to the
run with the balanced tree (route_02).

The fix that followed is a balancing step in flow/cts.tcl after the tree:
from the root down, a branch whose sinks all arrive more than 10 ps before
the target (the 85th percentile of the sink arrivals at SS) gets a BUFx2
delay buffer at its input, a gated branch that arrives more than 10 ps late
takes its clock from one level higher, and a mixed branch is split into its
children. A first version that also raised late leaf buffers in the free
tree loaded the upper nets and diverged (spread 180 ps, then 600 ps); it was
dropped.
