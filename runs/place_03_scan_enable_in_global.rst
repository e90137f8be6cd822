place_03: scan enable free during global placement
==================================================

In place_02 the scan enable was held at 0 by the functional SDC during
global placement, so the placer's own repair passes skipped its loads (6,550 scan flops and 53 clock gates),
and repair_design after placement then strung 556 buffers along it, 24 deep.
Global placement now unsets that case analysis after check_setup, as the
detailed placement step already did, so the net is buffered while cells
still move. check_setup itself still runs with scan_en at 0, as sign-off
reads the functional mode.

Only global placement and the steps after it were redone, since the stamps
of synthesis, floorplan and power grid were unchanged. ``make ci-flow`` took
2 min 36 s and ``make place`` 2 min 19 s.

.. table:: Before and after

   ==========================  ============  ============
   item                        place_02      place_03
   ==========================  ============  ============
   buffers after placement     556           5
   placed standard cells       24,264        23,790
   cell area                   4,117.7 um2   3,995.6 um2
   utilization                 49.7 %        49.5 %
   setup WNS / TNS             -3.99 ps      -2.19 ps
   hold WNS (ideal clocks)     -7.15 ps      -7.15 ps
   static drop VDD, VSS        1.22, 1.40 %  1.22, 1.39 %
   ==========================  ============  ============

The worst path is again the root stage, now from slot[296]_reg to
nibble1[1]_reg, with the same cone within 21 ps. One slew miss is left after
detailed placement (``place6969/A 320.00 320.16 -0.16 (VIOLATED)``), which
the repair after clock tree synthesis must clear. ``Timing-driven: worst
slack -5e-09`` is still printed by the placer.
