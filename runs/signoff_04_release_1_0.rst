signoff_04: release 1.0, the whole sign-off from a clean checkout
=================================================================

Release 1.0 of ``lairg_spd`` is commit d55949d. It was cloned into an empty
folder with an empty ``build/`` (a link to an empty folder on the cache
disk), and one command was run there, with an empty home folder:

.. code-block:: text

   env -i PATH=$PATH HOME=/tmp/release_home make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 14:18:19 UTC and ended at 17:24:44 UTC on 2026-12-25, 3 h 6
min on 8 threads. Every stage ran from the release set-up script to the
hand-off views, then the sign-off command and the project's own checks.
``--record`` wrote ``runs/signoff.csv``, which is committed from that
clone unchanged. Every timing, power and drop figure rests on the kit's
typical-only SRAM views with a 10 % derate, so those figures are estimates.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN lairg_spd (not signed off): 25 passed; open: drc, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles_per_key=2 bench_latency_cycles=23 bench_workload_start_ns=44897 bench_workload_end_ns=48895 synth_cells=22233 die_area_um2=58052 core_area_um2=56953 cell_area_um2=4731.9 wire_length_um=3.3589e+05 power_mw=110.26 period_ns=1 setup_slack_ns=0.00282 hold_slack_ns=0.004596 timed_endpoints=30572 exceptions=18 excepted_endpoints=1116 max_delays_ns=1

The block is not signed off. The two open checks are the items listed in
``signoff/pending``:

- ``drc``, 3 of 5 items: 476 M4.S.2 and 260 M4.W.5 markers in the deck's
  126 windows, the same as signoff_03. Every one lies on the SRAM
  abstracts' own M4 pin shapes (drc_01), which the sign-off counts as the
  layout's; both rules are listed as faults of the command (``tool:``),
  and the project's marker check stands in and passed on all 736.
- ``goals``, 2 of 3 items: the die area of 58,052 um2 against the 52,574
  um2 goal, which no outline that holds the macros can meet (outline_01).

The lock check was not applicable in the clone, since the clone's folder
has no locked limits beside it. The same check, run alone with its own
output folder on the working checkout, whose ``signoff/`` files are those
of d55949d, passed: ``PASS lock 2 of 2 items passed``. ``record`` wrote 17
figures and compared none, as the first recorded run of this layout.

.. table:: Checks of signoff_04 (seconds from the command's start)

   =============  ========================  =============  ========================
   check          outcome                   check          outcome
   =============  ========================  =============  ========================
   size           pass, 2 of 2              macros         pass, 15 of 15
   structure      pass, 7 of 7              constrained    pass, 19 of 19
   equiv          pass, 6 of 6              clocks         pass, 16 of 16
   design         pass, 14 of 14            exceptions     pass, 3 of 3
   coverage       pass, 3 of 3              sdc            pass, 23 of 23
   crossings      pass, 6 of 6              ir             pass, 2 of 2
   bench          pass, 16 of 16            routing        pass, 6 of 6
   placement      pass, 4 of 4              mutants        pass, 2 of 2
   rtl            pass, 6 of 6              drc            open, 3 of 5 (1,295 s)
   gatesim        pass, 24 of 24            goals          open, 2 of 3
   grid           pass, 7 of 7              lock           not applicable
   lvs            pass, 7 of 7              frozen         not applicable
   power          pass, 4 of 4              antenna        not applicable
   parasitics     pass, 3 of 3              rebuilt        not applicable
   electrical     pass, 13 of 13            levels         not applicable
   slack          pass, 36 of 36            faults         not applicable
   corners        pass, 11 of 11            record         not applicable
   =============  ========================  =============  ========================

The mutant check passed with the one survivor of signoff_03, bit 55 of the
node holding register inverted at the level 1 bank's write data, a bit
that the levels store and never read, so no test at the ports can see it.

Own checks
----------

All of the project's checks in the same run passed:

.. table:: Own checks of signoff_04

   ==========================  ==========================================================
   check                       outcome
   ==========================  ==========================================================
   four-state simulation       pass, 220 samples, no unknown control output
   scan shift                  pass, 16 chains shifted in 560 cycles
   SRAM pin markers            pass, all 736 M4.S.2 and M4.W.5 markers on the abstracts'
                               own pin edges
   port timing, SS, TT, FF     pass, 1,720 arcs at each corner from the pins, largest
                               difference 0.00 ps
   SLVT share                  pass, 0.4 % (138 of 31,662 cells)
   floorplan                   pass, die 340.74 x 170.37 um, 19 macros in their zones
   clock tree                  pass, ``clk`` 349.3 to 432.6 ps at SS, 259.2 to 325.4 at TT,
                               208.9 to 268.3 at FF; ``ring_clk`` 97.5 to 101.1, 69.8 to
                               73.5, 54.4 to 58.2 ps
   withdrawn shape             pass, 20 views
   ==========================  ==========================================================

Figures
-------

Setup slack +2.82 ps at SS (func and shift); hold slack +5.43 ps at SS,
+5.02 ps at FF and +4.60 ps at TT. Static drop on VDD 5.38 mV (0.77 %) at
(97.7, 100.7) um and on VSS 5.63 mV (0.80 %) at (117.3, 96.7) um. Workload
power 110.26 mW. 31,662 cells of 4,731.9 um2. The worst port slacks under
the sign-off's constraints (``build/lairg_spd/reports/port_slack_*.txt``):
setup +123.13 ps at SS (``key_valid``), hold +10.76 ps at FF
(``key_data``).

Every figure equals that of signoff_03, which judged the working build's
layout at commit 5b02afe: the flow repeats exactly at 8 threads, and the
commits between changed only the hand-off views, the port comparison and
the clock tree check (handoff_02). The ECO stage stopped after round 1 with
no endpoint under its floor, as before.

.. table:: Stage times of the release run (UTC, from the files' times)

   ==========================  ========  =========
   stage                       ended     minutes
   ==========================  ========  =========
   set-up, synthesis           14:18:56  0.6
   floorplan, grid             14:20:53  2.0
   placement, scan             14:27:22  6.5
   clock tree                  14:32:47  5.4
   global route                14:40:17  7.5
   detailed route              15:33:19  53.0
   ECO round 0                 16:11:06  37.8
   ECO round 1, final          16:44:26  33.3
   GDS                         16:44:45  0.3
   hand-off views              16:54:43  10.0
   sign-off command            17:16:22  21.7
   own checks                  17:24:44  8.4
   ==========================  ========  =========
