place_02: first placement of the full RTL
=========================================

The full flow (``make place``) ran from a clean build folder on 8 threads:
synthesis 41 s, floorplan 13 s, power grid 1 min 42 s, scan replacement and
global placement 2 min 36 s, floorplan check 7 s, then repair, detailed
placement, reports, static drop and the picture in 2 min 53 s. ``make
ci-flow`` took 5 min 15 s in all. Clocks are ideal, no hold repair has been
made, and the SRAM timing rests on the typical-only fakeram views with a 10%
derate, so every timing figure here is an estimate.

.. table:: Figures at SS, 0.63 V, 100 C, functional mode

   ==============================  ============================
   item                            value
   ==============================  ============================
   synthesis                       22,252 cells, 27,351 um2 with macros
   placed standard cells           24,264, 4,117.7 um2
   macros                          19, 24,454.2 um2
   utilization (cells, taps,       49.7 % (53 % target, a listed
   macros over the core)           miss: the netlist is smaller)
   setup WNS / TNS                 -3.99 ps / -3.99 ps
   hold WNS (ideal clocks)         -7.15 ps
   SLVT cells                      0 %
   static drop, 2 mW per macro     VDD 1.22 %, VSS 1.40 %
   ==============================  ============================

Global placement took all 6,550 flops to their SDFH twins and left their SI
pins for stitching (``check_setup: 6550 unstitched SI pins``). Its checks
passed: the SDC read without a warning, check_setup found no other
unconstrained endpoint, and ``macros: 19 legal``.

The only failing endpoint is in the root stage. The key entry's slot
register feeds the instance decode, the root-table read and the cut nibble
select within one cycle:

.. code-block:: text

   Startpoint: slot[299]_reg (rising edge-triggered flip-flop clocked by clk)
   Endpoint: nibble0[2]_reg (rising edge-triggered flip-flop clocked by clk)
   ...
                                945.53   data arrival time
                                941.54   data required time
                                 -3.99   slack (VIOLATED)

The next paths (nibble1 from slot[296], 13.6 to 22.1 ps of slack) share
that cone. The SRAM read paths into the level logic keep 90 ps or more.

repair_design found the scan enable with all 6,550 scan flops and 53 clock
gates on one net and built a buffer chain for it (``Inserted 556 buffers in
7 nets``). That chain runs 24 buffers deep from the port to the farthest
flop, which is harmless at the 10 ns shift clock but can be rebuilt as a
balanced tree.

Static drop was computed by ``analyze_power_grid`` with bumps 50 um apart on
each rail and 2 mW on every macro on top of the logic's power from default
activity (9.6 mW at SS). Both rails stay under the 2 % limit with the M8 and
M9 mesh at a 21.6 um pitch.

Not checked here: clock tree, hold, routing, the shift mode's timing, and
scan chain order. Timing-driven global placement reported ``Timing-driven:
worst slack -5e-09`` in both of its iterations, far from the -8.6 ps that
the same session measured afterwards; the cause was not traced.

The layout picture is runs/lairg_spd_place.png.
