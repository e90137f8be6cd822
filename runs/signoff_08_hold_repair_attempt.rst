signoff_08: the hold repair change from a clean checkout, failed on the scan order
==================================================================================

signoff_08 is the first attempt at release 1.2: commit 0a4b772, which
changes the flow and the constraints of release 1.1 only. It removes the
hold check from the holding registers to the SRAM write data in both modes,
with its formal proof (formal_01), drops the tree stage's hold repair,
orders the scan chains on the tree after the tree stage (scan_order_01),
and lets the ECO stage balance the tree in two rounds of its own before it
gives each endpoint in one pass the delay cells that its shortfall needs
(eco_trial_01, route_08). The commit was cloned into an empty folder with
an empty ``build/`` (a link to an empty folder on the cache disk), and one
command was run there, with an empty home folder:

.. code-block:: text

   env -i PATH=$PATH HOME=<empty> make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 14:07:59 UTC and ended at 17:00 UTC on 2026-12-26, 2 h 52 min
on 8 threads. The trial route_08 ran its last ECO
rounds beside it in its first hour, and the CI command ran beside it once.
Every figure rests on the kit's typical-only SRAM views with a 10 % derate,
so the timing figures are estimates. ``--record`` wrote ``runs/signoff.csv``
in that clone, and the file is not committed, since the run is not a
release.

Verdict
-------

The run ends SIGNOFF FAIL: 21 checks passed, gatesim, equiv, rtl, power and
ir failed, and drc and goals are open on their listed items. The netlist
differs from the synthesised netlist and from the RTL in the next state of
four registers:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 141 s
           fail registers: 4 of 6550 registers' next states differ from the synthesised netlist: u_scanner.fields_match[0]_reg, u_scanner.fields_match[1]_reg, u_scanner.fields_match[2]_reg, u_scanner.fields_match[3]_reg
   FAIL  gatesim      13 of 24 items passed, 496 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 44973.000 ns: result of key 0dac...867a accepted at edge 44950: seen hit 0 tag dac9 policy 1b523b46eb, expected hit 1 tag dac9 policy 0f43577767; path root 0
   ERROR power        0 of 1 items passed, 305 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL at 44973.000 ns: ...
   SIGNOFF FAIL lairg_spd (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir; open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The power and drop checks failed because the workload that gives their
activity fails on the final netlist, so the run has no power, clock power
or drop figure.

Cause and fix
-------------

The fan-in cone of ``u_scanner.fields_match[0]_reg/D`` in ``5_cts.odb``
and in ``6_final.odb`` differ in one register: in the final database it
reads ``u_scanner.destination_port_14[13]_reg/QN`` where the tree stage's
database reads ``u_scanner.u_fields.destination_port[7]_reg/QN``. The scan
order stage's output already differs, and no later stage changes it. The
stage took over each chain's ``scan_out`` path from the first pin behind
the chain's old last flop. Where a repair buffer on that flop's output also
drove logic, that pin was the repair buffer's input, so the stage moved the
buffer with its logic loads onto the chain's new last flop.

Commit fcb8cb3 takes over the path from its last cell that drives nothing
else, and the stage now compares the source of every functional input,
traced through buffers, before and after the order, and stops on any
change. On signoff_08's own ``5_cts.odb`` the old order with the new
comparison stops:

.. code-block:: text

   functional inputs compared: 52898, with a new source: 2
   Error: scan_order_buggy.tcl, 516 scan chains are not legal:
   _32336_/A was driven from u_scanner.u_fields.destination_port\[7\]_reg/QN, now from u_scanner.destination_port_14\[13\]_reg/QN
   _32941_/B2 was driven from u_scanner.u_fields.destination_port\[7\]_reg/QN, now from u_scanner.destination_port_14\[13\]_reg/QN

and the fixed stage passes, with the same chain counts (661 pairs across
leaves, 69 across taps) and the same fan-in cone as the tree stage's:

.. code-block:: text

   functional inputs compared: 52898, with a new source: 0
   SCAN ORDER PASS

The sign-off command's equivalence checks were then run alone
(``signoff run --only equiv,rtl``) in a clone of commit fcb8cb3, with the
scan order stage's database standing in for the final one and the same
synthesised netlist. The fixed stage's database passed both, and
signoff_08's own scan order database failed as its final one had:

.. code-block:: text

   fixed order:      PASS  equiv        6 of 6 items passed, 30 s
                     PASS  rtl          6 of 6 items passed, 42 s
   signoff_08 order: FAIL  equiv        fail registers: 4 of 6550 registers' next states differ from the synthesised netlist: u_scanner.fields_match[0]_reg, ... [3]_reg

No layout of the fixed stage was routed, and gate-level simulation and
power were not run on one. The fix keeps the moved buffer on
its own flop, which changes the routed layout a little, so the figures
below are those of signoff_08's faulty layout.

Figures of the attempt
----------------------

The hold cells come from ``scripts/hold_cells.tcl`` on the final database
with the sign-off's FF extraction, the clock skew from the clock tree
check, and the slacks from the sign-off, which equal the ECO stage's last
reports to within 0.01 ps at every corner.

.. table:: signoff_08 against release 1.1 (signoff_07)

   =====================================  ==========================  ==========================  ===================
   item                                   release 1.1                 signoff_08                  goal
   =====================================  ==========================  ==========================  ===================
   hold cells, register-launched          2,334                       266                         at most 2,157
   hold cells, port paths                 1,437                       1,248                       at most 1,294
   hold cells, all, and their area        3,771, 274.9 um2            1,514, 107.0 um2            lower area
   cell area, placed cells                4,597.7 um2, 29,900         4,445.8 um2, 27,843         lower
   workload power, clock network power    109.78 mW, 6.41 mW          not measured                no higher
   ``clk`` skew, every sink, SS, TT, FF   29.5, 26.5, 28.5 ps         28.0, 24.1, 29.0 ps         at most 30 ps at
                                                                                                  SS and FF
   hold slack, FF, TT, SS                 +5.51, +9.08, +14.84 ps     +5.52, +9.72, +16.38 ps     at least +5.02 ps
   setup slack at SS, func and shift      +6.90, +282.59 ps           +1.47, +286.07 ps           not negative
   DRC deck, M4.S.2 and M4.W.5            496, 260                    512, 260                    no new class
   =====================================  ==========================  ==========================  ===================

Every goal that the run measured is met on this layout, but the layout is
not the design: equivalence, gate-level simulation and the workload fail,
and power and drop were not measured. Release 1.1 stays the release.

.. table:: Hold cells of signoff_08 by endpoint class at FF and by stage

   =========================================  =====  =========  ============  ===========  ===========
   class                                      cells  endpoints  global route  ECO round 2  ECO round 3
   =========================================  =====  =========  ============  ===========  ===========
   register to register, scan input (SI)      36     35         21            15           0
   register to register, functional (D)       225    224        60            165          0
   register to SRAM write data                0      0          0             0            0
   register to SRAM address                   3      3          0             3            0
   register to SRAM write enable              2      2          0             2            0
   ``key_data`` to registers                  1,186  304        1,153         32           1
   other inputs to registers                  62     37         46            13           3
   total                                      1,514             1,280         230          4
   =========================================  =====  =========  ============  ===========  ===========

By type, the 1,280 of global route are BUFx2 RVT (93.3 um2), and the ECO
stage's 234 are 230 HB1xp67 LVT and 4 HB2xp67 LVT (13.7 um2). The ECO stage
also added 55 clock delay buffers in its two balance rounds, and the scan
order stage 172 buffers on scan hops over 10 um, which are not hold cells.
The sign-off's own ``hold_slack_shift_FF_ns`` reads +5.515 ps where the ECO
stage's shift report at FF gave +6.21 ps; the difference was not traced.

ECO rounds
----------

Every ECO report equals route_08's. The stage ended after round 3 with no
endpoint under its 5.5 ps floor at any corner in either mode.

.. code-block:: text

   round 0: 28 clock delay buffers, 0 hold cells, clk skew 30.3 ps at SS, 32.6 ps at FF
   round 1: 27 clock delay buffers, 0 hold cells, clk skew 28.1 ps at SS, 29.1 ps at FF
   round 2: 217 endpoints under the floor, 230 hold cells
   round 3: 2 endpoints under the floor, 4 hold cells
     SS func setup wns     1.47 ps, tns       0.00 ps, hold wns    16.38 ps, tns       0.00 ps
     TT func setup wns   151.20 ps, tns       0.00 ps, hold wns     9.72 ps, tns       0.00 ps
     FF func setup wns   197.29 ps, tns       0.00 ps, hold wns     5.52 ps, tns       0.00 ps
     SS shift setup wns   286.07 ps, tns       0.00 ps, hold wns    16.38 ps, tns       0.00 ps
     FF shift setup wns   633.43 ps, tns       0.00 ps, hold wns     6.21 ps, tns       0.00 ps
   ECO final from round 3
   endpoints under the hold floor after the last round: 0

Other figures
-------------

The stand-in driver's delay at the clock ports, which the hand-off views
leave out, measured on this layout by ``scripts/clock_port_driver.tcl``
(rising edge, falling in parentheses): ``clk`` 8.62 (7.62) ps at SS, 6.02
(5.31) at TT and 4.50 (4.27) at FF; ``ring_clk`` 18.96 (15.99), 12.03
(10.48) and 8.21 (7.60) ps. On release 1.1's layout the same script gave
8.61 (7.60) ps for ``clk`` and 19.00 (16.03) ps for ``ring_clk`` at SS.

The project's own checks in the same run passed: four-state simulation,
scan shift through all 16 chains, SRAM pin markers (all 772 on the
abstracts' pin edges), port timing of each view at SS, TT and FF (1,720 arcs
each), SLVT share (0.5 %), floorplan, clock taps, scan order (661 pairs
across leaves, 69 across taps) and the withdrawn shape (20 views). The
clock tree check measured ``clk`` over all 6,494 sinks from 315.7 to
343.7 ps at SS (28.0 ps), 236.1 to 260.2 ps at TT (24.1 ps) and 187.7 to
216.7 ps at FF (29.0 ps). ``make signoff`` ended with status 1 at 17:00 UTC,
since the sign-off command failed.

Not run or not met
------------------

- No layout with the fixed scan order was built or signed off. Its
  equivalence was checked only on the scan order stage's database, and
  gate-level simulation, power and drop were not run on it.
- Workload power, clock network power and static drop of the new flow were
  not measured.
- The clock figures by sink class (``scripts/clock_figures.tcl``) need the
  workload's activity and were not run.
