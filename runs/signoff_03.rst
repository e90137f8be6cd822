signoff_03: whole sign-off of the closure layout
================================================

``make THREADS=8 signoff`` at commit 5b02afe in the working build judged the
layout of route_05 (the smallest outline, the grid under the bump columns,
two ECO rounds, each a session of its own), its GDS and hand-off views, and
ran the project's own checks. Every stage had been built from committed
files and redone when its inputs' content changed. The run was not made with
``--record``, so ``runs/signoff.csv`` still holds signoff_02's figures, and
it was not made from a clean checkout: the release run from one did not fit
into the session and has not been made. Every SRAM figure rests on the
typical-only views, so timing, power and drop are estimates.

.. code-block:: text

   SIGNOFF OPEN lairg_spd (not signed off): 27 passed; open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... die_area_um2=58052 core_area_um2=56953 cell_area_um2=4731.9 wire_length_um=3.3589e+05 power_mw=110.26 period_ns=1 setup_slack_ns=0.00282 hold_slack_ns=0.004596 ...

.. table:: signoff_02 against signoff_03

   ================  ========================================  ===========================================
   check             signoff_02                                signoff_03
   ================  ========================================  ===========================================
   drc               fail: M4.S.2 476, M4.W.5 260              open: M4.S.2 476, M4.W.5 260, listed as a
                                                               fault of the check (drc_01), marker check
                                                               passed on all 736
   ir                fail: VDD passes, VSS 2.36 %              pass: VDD 0.77 % (5.38 mV at 97.7, 100.7
                                                               um), VSS 0.80 % (5.63 mV at 117.3, 96.7 um)
   goals             no die area goal                          open: die area 58,052 um2 against 52,574
   slack             setup +0.68 ps SS, hold +0.09 ps FF       setup +2.82 ps SS, hold +5.43 SS, +5.02 FF,
                                                               +4.60 TT
   clocks            pass, port skew 30 ps                     pass, port registers within 50 ps
   lvs, routing      pass                                      pass
   die               344 x 172 um                              340.74 x 170.37 um
   cells, area       31,267, 4,709.4 um2                       31,662, 4,731.9 um2
   power             110.5 mW                                  110.3 mW
   ================  ========================================  ===========================================

The ECO stage's report of its last round and the sign-off's timing agree
to the hundredth of a picosecond at SS and in hold at FF. Setup at FF, which
binds nowhere, reads 2.8 ps higher in the ECO stage, which loads both
corners in one session, than in the sign-off's session of that corner
alone:

.. table:: ECO stage against sign-off (ps)

   ====================  =========  =========  =========  =========
   figure                setup SS   hold SS    setup FF   hold FF
   ====================  =========  =========  =========  =========
   ECO round 1 report    +2.82      +5.43      +252.14    +5.02
   sign-off, flat SPEF   +2.82      +5.43      +249.35    +5.02
   ====================  =========  =========  =========  =========

The sign-off row is the port timing comparison's session on the sign-off's
own SPEF at each corner (worst slack max and min), and the sign-off's own
figures are +2.82 ps setup and +4.60 ps hold, the latter at TT, which the
ECO stage does not load.

The project's own checks in the same run all passed: four-state simulation
(220 samples), scan shift through all 16 chains in 560 cycles, SRAM pin
markers (736 on the abstracts' own pins), port timing of the SS, TT and FF
views (1,720 arcs each, largest difference 0.00 ps), SLVT 0.4 %, floorplan
(utilization 51.8 %, a listed miss), clock tree (``clk`` 349 to 433 ps at
SS and 209 to 268 ps at FF, ``ring_clk`` 97.5 to 101.1 ps and 54.4 to
58.2 ps) and the withdrawn-shape search over 18 views.

The mutant check passed with one survivor, an inverted bit 55 of the node
holding register at the write data of the level 1 bank. Bits 62:28 of a
node are ignored by the format and each level keeps only bit 63 and bits
27:0 of what it reads (``node_keep`` in the package), so the inverted bit
is stored and never read, and no test at the ports can see it (as
function_01 found). The sign-off's set-aside analysis did not decide it, so
it counts as a survivor within the bars.

The clock skew over all ``clk`` sinks grew from 56 to 83 ps at SS, since
the port registers' delay chains and the ECO's hold buffers moved sinks,
while every port register stays within 50 ps of their mean.
