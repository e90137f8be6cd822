signoff_10: the ECO balance within setup slack, SIGNOFF OPEN on the listed items
==================================================================================

signoff_10 is the sign-off run of commit 72f7556, whose ECO stage gives a
branch of the tree no more delay buffers than the setup slack at SS of the
paths launched below it allows. It was run in a clone made in an empty
folder, with an empty ``build/`` (a link to an empty folder on the cache
disk) and an empty home folder, in two make commands:

.. code-block:: text

   env -i PATH=$PATH HOME=<empty> TMPDIR=/tmp TERM=xterm make detail-route THREADS=8     (commit cd8bf6d)
   env -i PATH=$PATH HOME=<empty> TMPDIR=/tmp TERM=xterm make signoff THREADS=8 SIGNOFF_FLAGS=--record     (commit 72f7556)

The first built every stage up to detailed routing from 13:35 to 14:36 UTC
on 2026-12-27. The clone was then moved to 72f7556, which changes only
``flow/eco.tcl``, so the stage hashes left those stages as they were, and
the second command redid the ECO stage, the GDS, the hand-off views and the
sign-off from 14:37 to 16:52, 3 h 17 min in all on 8 threads. The detailed
route timed as in signoff_09 (setup at SS +8.90 ps, hold at FF -5.39 ps), as
the flow repeats at a fixed thread count. A single ``make signoff`` from a
clean checkout of 72f7556 was not run. Every timing, power and drop figure
rests on the kit's typical-only SRAM views with a 10 % derate, so those
figures are estimates.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 196 s
   OPEN  drc          3 of 5 items passed, 725 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lairg_spd (not signed off): 25 passed; open: drc, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

drc is open on the two listed deck rules (512 M4.S.2 and 260 M4.W.5
markers, all on the SRAM abstracts' pin edges) and goals on the die area.
``lock`` is not applicable in a clone outside the project's workspace, as
in signoff_09. The project's own checks passed: four-state simulation,
scan shift through all 16 chains in 560 cycles, SRAM pin markers (all 772),
port timing of each view at SS, TT and FF, SLVT share (0.5 %), floorplan,
clock taps, scan order, clock tree slews and the withdrawn shape (20 views).
``make signoff`` ended with status 0.

Fix
---

In signoff_09 the second balance round put one BUFx2 ahead of the key port
registers' branch, which took 19 ps from the root-stage path
``slot[299]_reg`` to ``nibble0[1]_reg`` and left setup at SS at -6.54 ps.
Each branch's launch slack is now read with the derates on before the
balance, a branch takes a buffer only while that slack stays 5 ps above
the buffer's derated SS step (1.05 x 23 ps), and the setup repair that
follows keeps 5 ps, since the new buffers' nets are timed on estimates. In
round 1 the guard held back 11 branches, the key port registers' among
them:

.. code-block:: text

   eco: clock_delay_263 takes 0 of 1 delay buffers, launch setup slack 8.7 ps
   eco: 32 clock delay buffers
   eco: clk skew after, predicted, slow 316.9 to 346.2 ps (29.3 ps), fast 190.3 to 215.0 ps (24.7 ps)

.. table:: Routed timing after each ECO round, from the stage's reports

   ================  ============  ============  ==============================
   stage             setup at SS   hold at FF    cells added
   ================  ============  ============  ==============================
   detailed route    +8.90 ps      -5.39 ps
   round 0           +8.71 ps      -5.79 ps      30 clock delay buffers
   round 1           +8.28 ps      -4.51 ps      32 clock delay buffers
   round 2           +8.26 ps      +3.87 ps      197 hold cells
   round 3           +8.27 ps      +2.51 ps      3 hold cells
   round 4           +8.25 ps      +5.51 ps      2 hold cells
   ================  ============  ============  ==============================

Round 3's routing left ``slot[315]_reg/D`` at +2.51 ps beside the pin that
it buffered, and round 4 mended it. No hold round found setup negative, so
the setup repair of the hold rounds did not run.

Figures
-------

The hold cells come from ``scripts/hold_cells.tcl`` on the final database
with the sign-off's FF extraction, the clock figures from
``scripts/clock_figures.tcl`` with the sign-off's extraction of each corner
and its workload activity (4 threads each), and the slacks and power from
the sign-off.

.. table:: signoff_10 against release 1.1 (signoff_07) and signoff_09

   =====================================  ======================  ======================  ======================  ===================
   item                                   release 1.1             signoff_09              signoff_10              goal
   =====================================  ======================  ======================  ======================  ===================
   hold cells, register-launched          2,334                   252                     248                     at most 2,157
   hold cells, port paths                 1,437                   1,245                   1,237                   at most 1,294
   hold cells, all, and their area        3,771, 274.9 um2        1,497, 106.0 um2        1,485, 105.3 um2        lower area
   cell area                              4,597.7 um2             4,444.2 um2             4,443.5 um2             lower
   workload power, clock network power    109.78, 6.41 mW         109.68, 6.44 mW         109.68, 6.44 mW         no higher
   ``clk`` skew, every sink, SS, TT, FF   29.5, 26.5, 28.5 ps     28.4, 21.1, 25.4 ps     28.7, 21.8, 25.5 ps     at most 30 ps at
                                                                                                                  SS and FF
   hold slack, FF, TT, SS                 +5.51, +9.08, +14.84    +5.51, +11.20, +16.81   +5.51, +6.37, +9.47     at least +5.02 ps
   setup slack at SS, func and shift      +6.90, +282.59 ps       -6.54, +289.63 ps       +8.25, +289.63 ps       not negative
   DRC deck, M4.S.2 and M4.W.5            496, 260                512, 260                512, 260                no new class
   sign-off verdict                       SIGNOFF OPEN            SIGNOFF FAIL (slack)    SIGNOFF OPEN
   =====================================  ======================  ======================  ======================  ===================

Clock network power is 0.03 mW above release 1.1's, the one goal of the
hold repair change that this layout misses. The worst hold paths are
``u_scanner.u_fields.g_lane[0].word[1]_reg`` to
``u_scanner.source_length[1]_reg/D`` at FF (+5.51 ps) and ``scan_in[1]``
to ``slot[261]_reg/SI`` at TT (+6.37 ps) and SS (+9.47 ps).

By class at FF the hold cells are 34 on scan inputs, 209 on functional
register inputs, 3 on SRAM addresses, 2 on SRAM write enables, 1,178 on
``key_data`` (301 endpoints) and 59 on other inputs. The 1,283 of global
route are BUFx2 RVT (93.5 um2), and the ECO stage's 202 are HB1xp67 LVT
(11.8 um2). The script found 61 of the 1,485 whose removal would keep
every path through them at or above 5.5 ps.

Record
------

``--record`` wrote this run's figures to ``runs/signoff.csv``, which held
release 1.1's. The ones that moved by more than the check's 2 %:

.. code-block:: text

   cell_area_um2        4597.73   ->  4443.52
   excepted_endpoints   1118      ->  4820
   exceptions           18        ->  20

The two new exceptions are the hold exceptions from the holding registers
to the SRAM write-data pins, one in each mode's constraints
(``constraints/func.sdc`` and ``constraints/shift.sdc``), which the formal
proof of the write data covers (``runs/formal_01_write_data.rst``). They
add 3,702 endpoints, 1,851 in each mode: the write-data pins of the 19
macros less the 27 bits of each part C macro that are written as a
constant zero. The cell area fell with the hold cells. Setup slack
(+8.248 ps), power (109.682 mW) and wire length (333,330 um) moved within
the check's bound.

Not run or not met
------------------

- A single ``make signoff`` from a clean checkout of 72f7556 was not run.
  The stages up to detailed routing were built from cd8bf6d, whose inputs
  to them are those of 72f7556.
- Clock network power is 6.44 mW against release 1.1's 6.41 mW.
- The drc rows and the die area goal stay open, as listed in
  ``signoff/pending``.
