signoff_02: whole sign-off run after the slew and hold ECO
==========================================================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` at commit 2dc3346 judged
the layout of route_04 with the third ECO stage (commit 25e9e5f: slew
repair, 13 clock buffers upsized, 307 hold buffers), its GDS and hand-off
views, and wrote ``runs/signoff.csv``. Every SRAM figure rests on the
typical-only views, so timing, power and drop are estimates.

.. code-block:: text

   SIGNOFF FAIL lairg_spd (not signed off): 26 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=4709.4 wire_length_um=3.3593e+05 power_mw=110.47 period_ns=1 setup_slack_ns=0.000682 hold_slack_ns=8.7e-05 ...

.. table:: signoff_01 against signoff_02

   ============  =====================================  =====================================
   check         signoff_01                             signoff_02
   ============  =====================================  =====================================
   slack         hold -3.3 ps at FF (7 endpoints)       pass: setup +0.7 ps at SS, hold
                                                        +0.09 ps at FF and +2.2 ps at SS
   electrical    115 pins at 364 ps against 320 ps      pass
   clocks        clock pin slew 62.7 ps at TT           pass: worst clock slew 54.0 ps
   sdc           no budget for the scan ports           pass
   ir            VDD 5.14 %, VSS 5.39 %                 VDD passes, VSS 2.36 %
   drc           M4.S.2 476, M4.W.5 260                 M4.S.2 476, M4.W.5 260
   record        no row                                 written
   ============  =====================================  =====================================

The drop fell with the bump model alone, without any change to the layout.
A trial run of the power and drop checks with points along the strap over
each 16 um pad read VDD 1.81 % and VSS 2.90 %, the VSS worst at the west
edge, where the VSS grid of the stated assumption has its column at
x = 0 um that the first generator left out; with that column VSS reads
2.36 %, now worst at (133.8, 101.0) um, between the bump columns at 91 and
156 um.

The DRC markers are unchanged, since no routing near the SRAM pins changed
(see signoff_01 for their cause).

Worst setup path at SS, 0.7 ps, from the key entry into the root stage's
nibble selection:

.. code-block:: text

   Startpoint: slot[299]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: nibble1[0]_reg (rising edge-triggered flip-flop clocked by clk)
        1    1.7606    0.0376    0.0328    1.3642 v _24356_/Y (NAND3x1_ASAP7_75t_R)
                       0.0376    0.0004    1.3646 v nibble1[0]_reg/D (SDFHx1_ASAP7_75t_L)
                                           1.3653   data required time
                                           0.0007   slack (MET)

Worst hold path at FF, 0.09 ps, into an SRAM input, whose 50 ps hold time
in the typical view binds:

.. code-block:: text

   Startpoint: rule_hold[282]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_scanner.g_lane[2].u_rule_c.u_macro
        1   28.4696    0.0064    0.0139    0.2555 ^ clock_macro_buffer_15/Y (BUFx16f_ASAP7_75t_L)
                       0.0602    0.0263    0.2818 ^ u_scanner.g_lane[2].u_rule_c.u_macro/clk (fakeram_256x128)
                                 0.0500    0.3185   library hold time
                                           0.0001   slack (MET)

Other figures: 31,267 cells and 4,709.4 um2 placed, utilization 50.7 %,
335,927 um of wire and no router marker, 110.5 mW on the workload (91.8 mW
of it the SRAMs at 2 mW each plus their Liberty figures), clock arrival at
SS 408 ps on average with 56 ps of skew and 30 ps at the port registers,
coverage 100 % of lines and branches, mutants 96.7 % and 100 %.

The project's own checks in the same run: four-state simulation passed (220
samples), scan shift simulation passed through all 16 chains in 560
cycles, SLVT share 0.4 %, floorplan check passed with the utilization miss
(50.7 %), clock tree check passed with ``clk`` at 386 to 442 ps at SS
(56 ps) and 227 to 268 ps at FF (42 ps). The withdrawn-shape search failed
on an empty ``handoff/stamp`` left in the build folder by the previous
form of the hand-off target; with that file removed, the search passed over
all 17 views (GDS, synthesised netlist, LEF, three Liberty files, three
SPEF files, both netlists, the view SDC and both mode SDCs). A clean build
does not create that file.
