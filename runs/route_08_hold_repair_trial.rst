route_08: trial layout of the hold repair change
================================================

The trial built the present flow in a working build at 8 threads (7 from
detailed route on) up to the ECO stage, and ran the ECO rounds one at a
time with the Makefile's commands. Against release 1.1 the flow has four
changes: no hold check from the holding registers to the SRAM write data,
no hold repair at the tree stage, the scan chains ordered on the tree after
it (``flow/scan_order.tcl``), and an ECO stage that balances the tree before
any hold repair and then gives each endpoint in one pass the delay cells that
its shortfall needs. Global route and detailed route of the trial equal the
release run's of the same flow to the last digit, at 8 and 7 threads.

Tree stage and global route
---------------------------

With no hold repair at the tree stage, the tree stage ends 3,367 cells
smaller. The scan order stage removed 3 cells from the old chains' scan
paths and added 172 buffers on hops over 10 um. Global route then found 411
endpoints under its 3 ps hold margin and inserted 1,280 hold buffers, where
release 1.1's tree stage had inserted 3,367 on 2,147 endpoints and its global
route 2. Setup at SS after global route's repair is +1.19 ps, against
-13.78 ps for release 1.1, and the global route has no overflow.

.. table:: Tree stage and global route, placement and routing-guide estimates (ps)

   ====================================  ============================  ============================
   figure                                release 1.1 (signoff_07)      trial
   ====================================  ============================  ============================
   tree stage: setup at SS               +8.51                         +8.76
   tree stage: hold at FF                +2.46 after repair            -43.30, no repair
   tree stage: standard cells            29,449                        26,082
   scan order: pairs across leaves       3,892                         661 (bound 671)
   scan order: pairs across taps         1,530                         69 (bound 83)
   global route: hold buffers inserted   2                             1,280 on 411 endpoints
   global route: setup at SS             -13.78                        +1.19
   global route: hold at FF              +3.22                         +2.69
   global route: cells, area             29,465, 4,564.0 um2           27,550, 4,426.3 um2
   global route: overflow                0                             0
   detailed route: setup at SS           +6.33                         +1.92
   detailed route: hold at FF            -6.13                         -6.90
   ====================================  ============================  ============================

ECO rounds
----------

Round 0 repaired slew and clock pins and balanced the tree with the 28 ps
window of release 1.1. Its routed extraction left ``clk`` at 30.3 ps of
skew at SS and 32.6 ps at FF. The earliest sinks at FF were four rule
SRAMs' clock pins (183.8 to 186.2 ps against a window from 188.4 ps), whose
leaf buffers drive a long wire to the pin. A wire's delay scales less from
SS to FF than a cell's, so these pins sat inside the window at SS (315.4 to
320.1 ps) and early only at FF, and the balance's steps, predicted at both
corners, left them one step short. Round 1 now balances again on round 0's
routed extraction. With the same 28 ps window it left 29.0 ps at SS and
30.2 ps at FF: routing its 9 delay buffers moved the latest sinks, the
``node`` registers under ``clkbuf_1_1__f_clock_gate_net_20``, from 344.1 to
345.3 ps at SS and 216.4 to 217.7 ps at FF. Round 1 therefore balances to a
25 ps window, 3 ps inside the goal, and its 27 delay buffers left 28.1 ps
at SS and 29.1 ps at FF.

Hold repair starts at round 2. The round reads every endpoint under the
5.5 ps floor at SS, TT and FF in both modes from round 1's reports and its
own two corners, takes each endpoint's largest shortfall, and gives it the
chain of fewest cells, LVT first, whose FF delay covers it and whose derated
SS delay with 5 ps to spare fits its setup slack. Two further passes in the
same session time the new cells on the loads they drive and top up what
the table's delays left short.

.. table:: ECO rounds of the trial, from each round's reports one corner a session (ps)

   =========  ==================  =======  =====  =====  ==============  ======================  ==========
   round      work                delay    hold   left   setup at SS,    hold in func at FF,     clk skew
                                  buffers  cells  under  func, shift     TT, SS                  at SS, FF
                                                  floor
   =========  ==================  =======  =====  =====  ==============  ======================  ==========
   0          repair, balance 28  28       0      166    +2.47, +286.03  -5.72, +0.89, +8.30     30.3, 32.6
   1 (28 ps)  balance 28          9        0      207    +2.34, +286.03  -5.20, +0.86, +8.03     29.0, 30.2
   1          balance 25          27       0      217    +1.54, +286.03  -13.41, -10.40, -11.36  28.1, 29.1
   2          hold                0        230    2      +1.47, +286.07  +4.48, +5.77, +9.05     28.0, 29.0
   3          hold                0        4      0      +1.47, +286.07  +5.52, +9.72, +16.38    28.0, 29.0
   =========  ==================  =======  =====  =====  ==============  ======================  ==========

The work column gives the balance window in ps. Round 2 found 217 endpoints
under the floor and sized one chain for each in its first pass. Its two
top-up passes, which time the new cells on the loads they drive, found 10
and then 3 endpoints still short. In all it inserted 227 HB1xp67 LVT and 3
HB2xp67 LVT. Its own routing left 2 endpoints under the floor at FF
(+4.48 ps), which round 3 mended with 3 HB1xp67 and 1 HB2xp67 LVT, so the
stage ended after round 3 with no
endpoint under the floor in either mode at any corner. Shift mode's worst
hold, +6.21 ps at FF, is above the floor. The ECO stage added 234 hold cells
and 55 clock delay buffers, where release 1.1's added 402 hold buffers over
four rounds.

Hold cells
----------

``scripts/hold_cells.tcl`` read round 3's database with the ECO stage's own
extraction at FF and the present ``func.sdc``:

.. code-block:: text

   class                                     cells endpoints   global    eco_2    eco_3
   register to register, scan input (SI)        36        35       21       15        0
   register to register, functional (D)        225       224       60      165        0
   register to SRAM write data                   0         0        0        0        0
   register to SRAM address                      3         3        0        3        0
   register to SRAM write enable                 2         2        0        2        0
   key_data to registers                      1186       304     1153       32        1
   other inputs to registers                    62        37       46       13        3
   total                                      1514               1280      230        4
   register-launched                           266
   port-launched                              1248

The scan inputs fell from 1,157 cells to 36 and the SRAM inputs from 954 to
5, with no write-data cell left. ``key_data`` fell from 1,359 cells to
1,186, as global route mended it on the routing guides instead of the tree
stage on placement estimates. The hold cells take 107.0 um2, against
274.9 um2 in release 1.1 (baseline_01).

Not run
-------

The trial's ECO rounds were run by hand with the Makefile's commands, and
the trial made no GDS, hand-off views or sign-off. The release run of the
same flow does all of them from a clean checkout.
