signoff_01: first whole sign-off run on a routed GDS
====================================================

``make THREADS=8 signoff`` at commit 6b1882d rebuilt the layout of route_04
with its first ECO stage (317 hold buffers), the GDS and the hand-off views,
and ran ``signoff run signoff/lairg_spd.toml`` in full (both modes, SS, TT
and FF) followed by the project's own checks. The verdict:

.. code-block:: text

   SIGNOFF FAIL lairg_spd (not signed off): 22 passed; failed: ir, drc, slack, clocks, electrical, sdc, record; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=4707.2 wire_length_um=3.3594e+05 power_mw=110.41 period_ns=1 setup_slack_ns=0.000767 hold_slack_ns=-0.003292 ...

Lock, design, bench, coverage, mutants, gate-level simulation, size,
equivalence, RTL match, structure, crossings, placement, macros, grid,
routing, power, parasitics, corners, constrained and exceptions passed.
Every SRAM figure rests on the typical-only views, so timing and power are
estimates.

.. table:: Failures and what followed

   ============  =====================================================  =========================================================
   check         figure                                                 cause and action
   ============  =====================================================  =========================================================
   slack         hold -3.3 ps at FF, 5 endpoints in func, 2 in shift    paths from ``scan_in`` and ``key_data``, whose budgets
                                                                        the command sets from its own clock arrivals; the ECO
                                                                        stage now keeps 12 ps on paths from input ports
   electrical    115 pins at 364 ps against 320 ps at SS, both modes    one routed buffer with 113 loads (``net5139``); the ECO
                                                                        stage now runs ``repair_design`` on the routed nets
   clocks        clock pin slew 62.7 ps against 60 ps at TT, 8 pins     SRAM clock pins at the end of long wires and one leaf of
                                                                        ``u_scanner.u_fields``; the ECO stage upsizes the
                                                                        driving buffer of every clock pin over 55 ps at SS
   sdc           no port budget for ``scan_in`` and ``scan_out``        the targets give none; the interface now states them
                                                                        and the configuration lists them
   ir            VDD 5.14 %, VSS 5.39 % against 2 %                     one feed point for each bump; now points along the
                                                                        strap over each bump's 16 um pad (see signoff_02)
   drc           M4.S.2 476 and M4.W.5 260 markers in 126 of 630        at the SRAM pin edges, where the router reaches the
                 windows                                                kit's 24 nm square M4 pins; not mended
   record        no row in ``runs/signoff.csv``                         recorded with ``--record`` on the next run
   ============  =====================================================  =========================================================

The DRC markers lie on the pin edges of every SRAM column (x = 32.7, 74,
117, 139, 178, 199, 238, 260 and 302 um). The kit's SRAM abstracts have
0.024 x 0.024 um M4 pins at a 0.048 um pitch, narrower than the deck's
44 nm M4 width and closer than its 40 nm spacing, and the router's vias
onto them leave those pieces bare. The deck found 53,243 further markers in
16 rules that stock blocks also break, which the command does not judge.

The project's own checks in the same run: the four-state simulation passed
(220 samples), the scan shift simulation passed through all 16 chains in 560
cycles, the SLVT share was 0.4 % (133 of 31,269 cells), and the floorplan
check stopped on a wire method that the database does not have (it now
leaves routed layers to the sign-off routing check, and no longer counts
fill in its utilization).
