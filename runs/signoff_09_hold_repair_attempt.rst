signoff_09: the hold repair change with the fixed scan order, failed on setup at SS
===================================================================================

signoff_09 is the second attempt at release 1.2: commit 9804dc1, the flow
of signoff_08 with the scan order fix of fcb8cb3. It was cloned into an
empty folder with an empty ``build/`` (a link to an empty folder on the
cache disk), and one command was run there, with an empty home folder:

.. code-block:: text

   env -i PATH=$PATH HOME=<empty> TMPDIR=/tmp TERM=xterm make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 00:12:17 UTC and ended at 03:29 UTC on 2026-12-27, 3 h 17 min
on 8 threads. The formal script and two CI runs ran beside it, so its ECO
rounds took about 25 minutes each instead of 16. Every timing, power and
drop figure rests on the kit's typical-only SRAM views with a 10 % derate,
so those figures are estimates. ``--record`` wrote ``runs/signoff.csv`` in
that clone, and the file is not committed, since the run is not a release.

Verdict
-------

The run ends SIGNOFF FAIL: 25 checks passed, slack failed, and drc and goals
are open on their listed items. Equivalence, the RTL check, gate-level
simulation, power and drop, which failed in signoff_08, pass, so the scan
order fix holds on a routed layout. Two endpoints miss setup at SS in
functional mode:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 479 s
           fail setup/func/SS: -0.006542 ns (at least 0), slot[299]_reg/QN to nibble0[1]_reg/D; 2 of 15207 endpoints miss, by 0.006926 ns in all
   SIGNOFF FAIL lairg_spd (not signed off): 25 passed; failed: slack; open: drc, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run passed: four-state simulation,
scan shift through all 16 chains in 560 cycles, SRAM pin markers (all 772
on the abstracts' pin edges), port timing of each view at SS, TT and FF
(1,720 arcs each, largest difference 0.00 ps), SLVT share (0.5 %),
floorplan, clock taps, scan order (661 pairs across leaves, 69 across taps)
and the withdrawn shape (20 views). ``make signoff`` ended with status 1,
since the sign-off command failed.

Cause
-----

The miss comes from the ECO stage's second balance round. Its routed
setup at SS in each round, from the stage's reports:

.. code-block:: text

   detailed route   setup at SS  +8.90 ps   (slot[299]_reg to nibble0[1]_reg)
   round 0          setup at SS  +8.71 ps   30 clock delay buffers
   round 1          setup at SS  -6.48 ps   32 clock delay buffers
   round 2          setup at SS  -6.53 ps   210 hold cells
   round 3          setup at SS  -6.54 ps   4 hold cells

The key port registers' branch under ``clock_delay_263`` (20 sinks, 317.1
to 317.6 ps at SS against a window from 321.2 ps) got one delay buffer,
``eco_clock_delay_1_26``, in round 1. That moved the launch clock of
``slot[299]_reg`` from 333.1 to 352.4 ps (derated), while the capture clock
of ``nibble0[1]_reg`` stayed at 293.0 ps, and the path's slack fell by
19 ps. The balance has no setup guard for the paths that start at the sinks
it delays. The round's own setup repair then saw -3.64 ps on its estimate,
in which the new buffers' nets have no parasitics (EST-0027), and mended
it to +0.015 ps with one swap of ``slot[299]_reg`` to SLVT and no margin.
The routed extraction gave -6.48 ps, and the hold rounds that follow only
guard setup and never mend it. In signoff_08 the same round left +1.47 ps
on a slightly different layout.

The flow on main therefore needs, before another attempt, a setup guard in
the balance for the paths launched under a delayed branch, setup repair
with a margin on estimated parasitics of the new nets, or setup repair on
the routed extraction in a later round. None of these has been tried.

Figures of the attempt
----------------------

The hold cells come from ``scripts/hold_cells.tcl`` on the final database
with the sign-off's FF extraction, the clock figures from
``scripts/clock_figures.tcl`` with the sign-off's extraction of each corner
and its workload activity (4 threads), the skew from the clock tree check,
and the slacks and power from the sign-off.

.. table:: signoff_09 against release 1.1 (signoff_07) and signoff_08

   =====================================  ======================  ======================  ======================  ===================
   item                                   release 1.1             signoff_08              signoff_09              goal
   =====================================  ======================  ======================  ======================  ===================
   hold cells, register-launched          2,334                   266                     252                     at most 2,157
   hold cells, port paths                 1,437                   1,248                   1,245                   at most 1,294
   hold cells, all, and their area        3,771, 274.9 um2        1,514, 107.0 um2        1,497, 106.0 um2        lower area
   cell area                              4,597.7 um2             4,445.8 um2             4,444.2 um2             lower
   workload power, clock network power    109.78, 6.41 mW         not measured            109.68, 6.44 mW         no higher
   ``clk`` skew, every sink, SS, TT, FF   29.5, 26.5, 28.5 ps     28.0, 24.1, 29.0 ps     28.4, 21.1, 25.4 ps     at most 30 ps at
                                                                                                                  SS and FF
   hold slack, FF, TT, SS                 +5.51, +9.08, +14.84    +5.52, +9.72, +16.38    +5.51, +11.20, +16.81   at least +5.02 ps
   setup slack at SS, func and shift      +6.90, +282.59 ps       +1.47, +286.07 ps       -6.54, +289.63 ps       not negative
   DRC deck, M4.S.2 and M4.W.5            496, 260                512, 260                512, 260                no new class
   =====================================  ======================  ======================  ======================  ===================

Setup at SS fails, and clock network power is 0.03 mW above release 1.1's.
Every other goal is met on this layout. Release 1.1 stays the release.

.. table:: Hold cells of signoff_09 by endpoint class at FF and by stage

   =========================================  =====  =========  ============  ===========  ===========
   class                                      cells  endpoints  global route  ECO round 2  ECO round 3
   =========================================  =====  =========  ============  ===========  ===========
   register to register, scan input (SI)      35     35         21            14           0
   register to register, functional (D)       205    205        63            142          0
   register to SRAM write data                0      0          0             0            0
   register to SRAM address                   10     10         0             10           0
   register to SRAM write enable              2      2          0             2            0
   ``key_data`` to registers                  1,183  302        1,153         30           0
   other inputs to registers                  62     37         46            12           4
   total                                      1,497             1,283         210          4
   =========================================  =====  =========  ============  ===========  ===========

By type, the 1,283 of global route are BUFx2 RVT (93.5 um2), and the ECO
stage's 214 are 212 HB1xp67 LVT and 2 HB2xp67 LVT (12.5 um2). The ECO
stage also added 62 clock delay buffers in its two balance rounds. 245 of
the 252 register-launched cells lie on paths whose ends hang on different
branches of the tree.

.. table:: ``clk`` insertion by sink class, signoff_09, derates off, ps (skew)

   =====================  =====================  =====================  =====================
   sinks                  SS                     TT                     FF
   =====================  =====================  =====================  =====================
   all 6,494 sinks        317.9 to 346.3 (28.4)  240.3 to 261.4 (21.1)  190.3 to 215.7 (25.4)
   1,240 free registers   317.9 to 340.6 (22.7)  241.9 to 259.0 (17.1)  193.0 to 215.7 (22.7)
   5,235 gated registers  320.6 to 346.3 (25.7)  240.3 to 261.4 (21.1)  192.8 to 215.1 (22.3)
   19 SRAM clock pins     321.3 to 341.1 (19.7)  240.6 to 255.0 (14.4)  190.3 to 205.7 (15.3)
   =====================  =====================  =====================  =====================

The worst hold path at FF is ``u_scanner.u_fields.g_lane[0].word[1]_reg``
to ``u_scanner.source_length[1]_reg/D`` at +5.51 ps. The sign-off's
``hold_slack_shift_FF_ns`` reads the same +5.51 ps, where the ECO stage's
shift report gives +5.60 ps. The sign-off's shift-mode timing at FF has
this functional D path as its worst, and the ECO stage's shift report does
not hold the endpoint at all. The path's launch register sits behind the
clock gate ``u_scanner.u_fields.g_lane[0].u_word_gate``, whose SE pin
``scan_en`` holds at 1 in shift mode, and OpenSTA in the flow passes no
rising edge through such a gate ('signoff help closing', asap7), while the
sign-off times its registers. The path is timed and mended in functional
mode at the same corner, so it is not left unmended. If the trap holds
here, the ECO stage's shift reports leave out every register behind a
clock gate, in shift mode only. This was not checked further. It is also
the likely cause of signoff_08's +5.515 ps against +6.21 ps.

The stand-in driver's delay at the clock ports, measured on this layout by
``scripts/clock_port_driver.tcl`` (rising edge): ``clk`` 8.62 ps at SS,
6.02 at TT and 4.50 at FF, ``ring_clk`` 18.96, 12.03 and 8.22 ps, the same
as on signoff_08's layout to 0.01 ps.

Not run or not met
------------------

- Setup at SS in functional mode misses by 6.54 ps, so the run is no
  release. No fix of the balance or of the setup repair has been tried.
- Clock network power is 6.44 mW against release 1.1's 6.41 mW.
