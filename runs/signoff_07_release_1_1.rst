signoff_07: release 1.1, the whole sign-off from a clean checkout
=================================================================

Release 1.1 of ``lairg_spd`` is commit 66fe5da: the ``clk`` tree on a
trunk in the channels with the clock gates cloned at its taps (cts_05), and
the ECO stage's branch balance on the routed extraction (route_07,
signoff_05 and signoff_06). It was cloned into an empty folder with an
empty ``build/`` (a link to an empty folder on the cache disk), and one
command was run there, with an empty home folder:

.. code-block:: text

   env -i PATH=$PATH HOME=<empty> PDK_ROOT=$PDK_ROOT make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 08:21:13 UTC and ended at 10:53:22 UTC on 2026-12-26, 2 h 32 min
on 8 threads. signoff_05 and signoff_06 were finishing on the same machine
in its first 20 minutes, and the CI command and a trial of its fourth ECO
round ran beside it later. Every stage ran from the release set-up script
to the hand-off views, then the sign-off command and the project's own
checks. ``--record`` wrote ``runs/signoff.csv``, which is committed from
that clone unchanged. Every timing, power and drop figure rests on the
kit's typical-only SRAM views with a 10 % derate, so those figures are
estimates.

Verdict
-------

The run ends SIGNOFF OPEN: 26 checks passed, and the open ones are
drc and goals. The block is not signed off. Each open item is listed in
``signoff/pending``:

- ``drc``, 3 of 5 items: 496 M4.S.2 and 260 M4.W.5 markers in the deck's
  windows. The rows were tried again with this layout, and every marker
  still lies on the SRAM abstracts' own M4 pin shapes by the project's
  marker check (drc_01), so both stay listed as faults of the command
  (``tool:``).
- ``goals``, 2 of 3 items: the die area of 58,052 um2 against the 52,574
  um2 goal, which no outline that holds the macros can meet (outline_01).

The lock check passed (3 of 3). ``record`` wrote the figures to
``runs/signoff.csv``.

.. table:: Checks of signoff_07

   =============  ====================
   check          outcome
   =============  ====================
   lock           pass, 3 of 3
   design         pass, 14 of 14
   bench          pass, 16 of 16
   coverage       pass, 3 of 3
   mutants        pass, 2 of 2
   gatesim        pass, 24 of 24
   size           pass, 2 of 2
   equiv          pass, 6 of 6
   rtl            pass, 6 of 6
   structure      pass, 7 of 7
   crossings      pass, 6 of 6
   frozen         not applicable
   placement      pass, 4 of 4
   macros         pass, 15 of 15
   grid           pass, 7 of 7
   routing        pass, 6 of 6
   antenna        not applicable
   power          pass, 4 of 4
   ir             pass, 2 of 2
   drc            open, 3 of 5
   lvs            pass, 7 of 7
   corners        pass, 11 of 11
   parasitics     pass, 3 of 3
   slack          pass, 36 of 36
   clocks         pass, 16 of 16
   electrical     pass, 13 of 13
   sdc            pass, 23 of 23
   constrained    pass, 19 of 19
   exceptions     pass, 3 of 3
   rebuilt        not applicable
   levels         not applicable
   goals          open, 2 of 3
   faults         not applicable
   record         not applicable
   =============  ====================

Own checks
----------

All of the project's checks in the same run passed: four-state simulation
(220 samples), scan shift (16 chains in 560 cycles), SRAM pin markers (all
756 markers on the abstracts' own pin edges), port timing at SS, TT
and FF (1,720 arcs each, largest difference 0.00 ps), SLVT share (0.4 %),
floorplan, clock taps, clock tree and the withdrawn shape (20 views).

Before and after
----------------

Release 1.0 is signoff_04 (commit d55949d), with its clock tree and hold
buffers measured in clock_01. The goals are the clock tree goals set for
release 1.1.

.. table:: Release 1.1 against release 1.0

   ===============================  ==========================  ==========================  ================  ==============
   item                             release 1.0                 release 1.1                 goal              status
   ===============================  ==========================  ==========================  ================  ==============
   ``clk`` skew, every sink         83.3 ps SS, 66.2 TT,        29.5 ps SS, 26.5 TT,        at most 30 ps     met
                                    59.4 FF                     28.5 FF                     at SS and FF
   insertion at SS                  349.3 to 432.6 ps           315.0 to 344.5 ps           lower than 1.0,   met
                                                                                            floor 225 ps
   hold buffers, register-          4,314                       2,334                       at most 2,157     missed, listed
   launched
   hold buffers, port paths         1,294                       1,437                       at most 1,294     missed, listed
   clock network power              6.64 mW                     6.41 mW                     no higher         met
   cell area                        4,731.9 um2                 4,597.7 um2                 no higher         met
   hold slack                       +5.02 ps FF, +4.60 TT,      +5.51 ps FF, +9.08 TT,      no lower than     met
                                    +5.43 SS                    +14.84 SS                   +5.02 ps FF
   setup slack at SS                +2.82 ps func and           +6.90 ps func,              not negative      met
                                    shift                       +282.59 shift
   ===============================  ==========================  ==========================  ================  ==============

Every other check of release 1.0 holds in the same run: port budgets
(``constrained``, ``sdc`` and the port timing check), slew, capacitance and
fanout (``electrical``), static drop (VDD 0.61 %, VSS 0.66 %, against 2 %),
the DRC classes (only the two listed rules), SLVT share, scan and
equivalence. Cells: 29,900 placed, of 4,597.7 um2, against 31,662 of 4,731.9
um2. Workload power 109.78 mW against 110.26 mW.

Clock tree
----------

``scripts/clock_figures.tcl`` read the final database with the sign-off's
SPEF of each corner and its activity file, as in clock_01 (4 threads,
about 2 minutes). Insertion is the rising ``clk`` arrival at each sink
pin, derates off, in ps, min to max (skew):

.. table:: ``clk`` insertion by sink class, signoff_07

   =====================  =====================  =====================  =====================
   sinks                  SS                     TT                     FF
   =====================  =====================  =====================  =====================
   all 6,494 sinks        315.0 to 344.5 (29.5)  233.9 to 260.4 (26.5)  185.7 to 214.2 (28.5)
   1,240 free registers   315.3 to 339.3 (24.0)  239.8 to 255.2 (15.4)  193.4 to 211.0 (17.6)
   5,235 gated registers  316.8 to 344.5 (27.7)  237.9 to 260.4 (22.6)  191.8 to 214.2 (22.5)
   19 SRAM clock pins     315.0 to 339.9 (24.9)  233.9 to 247.8 (13.9)  185.7 to 198.0 (12.3)
   =====================  =====================  =====================  =====================

The mean is 329.3 ps at SS, 247.8 at TT and 201.0 at FF. The sign-off's
port skew figure is 14.9 ps (its limit is 30 ps about the port registers'
mean), and its own ``clock_skew_ns`` reads 27.7 ps. Clock network power
under the workload's activity at TT is 6.41 mW by the timer's clock group in
the same session, and the sign-off's figure is 6.41 mW.

Hold buffers
------------

.. table:: Hold buffers by endpoint class at FF (clock_01 for release 1.0)

   ===================================================  ===========  ===========  =========
   class                                                release 1.0  release 1.1  endpoints
   ===================================================  ===========  ===========  =========
   register to register, scan input (SI)                1,739        1,157        1,094
   register to register, functional (D)                 911          222          216
   register to SRAM input                               1,663        954          554
   ``key_data`` to registers                            1,193        1,359        301
   ``ring_in_data``, ``scan_in``, other inputs          101          78           42
   synchroniser first stage                             1            1            1
   total                                                5,608        3,771
   register-launched                                    4,314        2,334
   port-launched                                        1,294        1,437
   ===================================================  ===========  ===========  =========

Between registers the buffers fell from 2,650 to 1,379, by 48 %. 1,338 of the
2,334 register-launched buffers lie on paths whose two ends hang on
different branches of the tree. The SRAM inputs keep most of theirs, since
the kit's SRAM views ask 50 ps of hold at every pin and corner, which no
shared clock path removes. The ``key_data`` class rose; its input budget
counts from the mean arrival at the port registers with 0 ps outside the
block, so it gets no common path credit, and the rise was not traced
further. Both hold buffer goals are missed and listed.

ECO rounds
----------

The ECO stage ran four rounds. Its last reports at SS, TT and FF equal the
sign-off's slacks to within 0.01 ps. Up to round 2 every report equals
signoff_06's, as the same flow at the same thread count; round 3 is the
one that commit 66fe5da allows.

.. code-block:: text

   round 0: 219 hold buffers, 254 nets routed again, 157 endpoints left under 5.5 ps
     SS func setup wns     5.89 ps, tns       0.00 ps, hold wns    15.00 ps, tns       0.00 ps
     TT func setup wns   206.33 ps, tns       0.00 ps, hold wns     7.41 ps, tns       0.00 ps
     FF func setup wns   262.41 ps, tns       0.00 ps, hold wns    -3.69 ps, tns      -7.99 ps
   round 1: 173 hold buffers, 149 nets routed again, after DRT-1231 in a first session, 7 endpoints left under 5.5 ps
     SS func setup wns     6.92 ps, tns       0.00 ps, hold wns    14.84 ps, tns       0.00 ps
     TT func setup wns   206.26 ps, tns       0.00 ps, hold wns     9.08 ps, tns       0.00 ps
     FF func setup wns   262.75 ps, tns       0.00 ps, hold wns     3.35 ps, tns       0.00 ps
   round 2: 9 hold buffers, 7 nets routed again, 1 endpoint left under 5.5 ps
     SS func setup wns     6.90 ps, tns       0.00 ps, hold wns    14.84 ps, tns       0.00 ps
     TT func setup wns   206.28 ps, tns       0.00 ps, hold wns     9.08 ps, tns       0.00 ps
     FF func setup wns   262.75 ps, tns       0.00 ps, hold wns     4.59 ps, tns       0.00 ps
   round 3: 1 hold buffer, 1 net routed again, 0 endpoints left under 5.5 ps
     SS func setup wns     6.90 ps, tns       0.00 ps, hold wns    14.84 ps, tns       0.00 ps
     TT func setup wns   206.28 ps, tns       0.00 ps, hold wns     9.08 ps, tns       0.00 ps
     FF func setup wns   262.75 ps, tns       0.00 ps, hold wns     5.51 ps, tns       0.00 ps

Round 0 found 193 endpoints under the floor before routing, as many as in
signoff_05, whose balance gave the SRAM leaves no delay, and its routing
left 157, of them 97 at SRAM input pins, whose clocks the balance had
moved later (signoff_05's round 0 left 99, of them 39 at SRAM pins). Whether round 0's
timer saw the new delay buffers' delay before routing was not traced.
Rounds 1 to 3 mended those endpoints.

Stage times
-----------

.. table:: Stage times of the release run (UTC, from the files' times)

   ==========================  ========  =======
   stage                       ended     minutes
   ==========================  ========  =======
   set-up, synthesis           08:21:42      0.5
   floorplan, grid             08:24:14      2.5
   placement, scan             08:34:22     10.1
   clock tree                  08:38:27      4.1
   global route                08:41:18      2.9
   detailed route              09:05:38     24.3
   ECO round 0                 09:23:06     17.5
   ECO round 1                 09:53:42     30.6
   ECO round 2                 10:09:44     16.0
   ECO round 3                 10:26:08     16.4
   GDS                         10:28:37      2.5
   hand-off views              10:35:32      6.9
   sign-off command            10:47:41     12.2
   own checks                  10:53:22      5.7
   ==========================  ========  =======

Port slack
----------

The worst slack of each port group under the functional SDC, stand-in
drivers included, from the hand-off stage's reports
(``build/lairg_spd/reports/port_slack_<corner>.txt``), in ps:

.. code-block:: text

   key_data         setup at SS    307.24   hold at FF     6.49
   key_ready        setup at SS    314.36   hold at FF    87.84
   key_valid        setup at SS     90.19   hold at FF    16.28
   result_data      setup at SS    223.12   hold at FF    49.26
   result_valid     setup at SS    243.83   hold at FF    78.21
   ring_in_data     setup at SS   5073.19   hold at FF     6.02
   ring_in_sop      setup at SS   5026.99   hold at FF    21.99
   ring_in_valid    setup at SS   5024.13   hold at FF    21.48
   ring_node_id     setup at SS   4570.86   hold at FF    41.50
   ring_out_data    setup at SS   4952.41   hold at FF    62.25
   ring_out_sop     setup at SS   5011.20   hold at FF    65.64
   ring_out_valid   setup at SS   5059.44   hold at FF    50.14
   ring_rst_n       setup at SS    825.61   hold at FF        -
   rst_n            setup at SS    516.42   hold at FF        -
   scan_in          setup at SS    189.23   hold at FF     7.58
   scan_out         setup at SS    115.73   hold at FF    79.26
