eco_trial_01: the kit's delay cells in a routed trial on release 1.1
====================================================================

The ECO stage's hold repair is to use the kit's delay cells HB1xp67 to
HB4xp67 in LVT and RVT besides BUFx2. The flow's don't-use list bars them
today, so their pin access and the sign-off deck's markers on them had not
been seen. This trial put 64 of them into release 1.1's final database
(commit 66fe5da, signoff_07), routed it as the ECO stage does, and read the
router's log, the router's DRC report and the sign-off deck.

Delays
------

``scripts/delay_cell_table.tcl`` times each cell alone in OpenSTA from the
kit's INVBUF Liberty files, which hold the buffers and the delay cells, at
an input slew of 20 ps. Each figure is the larger of the rise and fall
delays. It prints loads of 1.0, 1.5, 3.0 and 6.0 fF; two of them follow.

.. code-block:: text

   PLATFORM_DIR=build/platform/asap7 sta -no_init -no_splash -exit scripts/delay_cell_table.tcl

.. table:: Cell delay at 20 ps input slew (ps), area from Liberty (um2)

   ===================  ======  ======  ======  =====  ======  ======  =====
   cell                 area    SS 1.5  FF 1.5  ratio  SS 6.0  FF 6.0  ratio
   ===================  ======  ======  ======  =====  ======  ======  =====
   BUFx2_ASAP7_75t_L    0.0729  25.7    15.1    1.70   36.0    20.6    1.75
   BUFx2_ASAP7_75t_R    0.0729  33.2    18.3    1.82   46.1    24.5    1.89
   HB1xp67_ASAP7_75t_L  0.0583  31.4    17.8    1.77   65.4    32.5    2.01
   HB1xp67_ASAP7_75t_R  0.0583  40.3    21.4    1.88   83.2    38.5    2.16
   HB2xp67_ASAP7_75t_L  0.0729  46.9    26.0    1.80   77.3    40.7    1.90
   HB2xp67_ASAP7_75t_R  0.0729  61.8    31.1    1.99   98.8    47.9    2.06
   HB3xp67_ASAP7_75t_L  0.0875  64.2    34.2    1.88   94.7    50.0    1.90
   HB3xp67_ASAP7_75t_R  0.0875  86.0    41.3    2.08   124.3   59.5    2.09
   HB4xp67_ASAP7_75t_L  0.1021  83.2    43.0    1.93   116.2   59.9    1.94
   HB4xp67_ASAP7_75t_R  0.1021  112.3   52.6    2.13   153.7   72.0    2.14
   ===================  ======  ======  ======  =====  ======  ======  =====

The FF figures are the fall delays, which are larger than the rise delays
quoted in the design review (45 ps for HB4xp67 RVT at 1.5 fF against 52.6
ps here), so the SS/FF ratios of the larger delay are 1.9 to 2.1 rather
than 2.2 to 2.5. The script stops when a Liberty file or a cell is missing,
and was seen to stop on an empty platform folder.

Insertion
---------

``scripts/delay_cell_trial.tcl`` ran in a clone of the repository at 4
threads on the release's ``6_final.odb`` and the flow's extraction
``6_final.spef``, read as the ECO stage reads them:

.. code-block:: text

   TRIAL_DB=build/lairg_spd/release_6_final.odb TRIAL_SPEF=build/lairg_spd/release_6_final.spef \
   TRIAL_WINDOWS=build/release_1_1_drc_windows.txt openroad -no_splash -threads 4 -exit scripts/delay_cell_trial.tcl

It takes hold endpoints with at least 150 ps of setup slack at SS in three
classes: SRAM inputs on a macro's left edge with an M4 pin, scan inputs and
register D pins. The deck judges 126 of the die's 630 windows, so the
candidates were held 2 um inside the windows that release 1.1's sign-off
judged (``TRIAL_WINDOWS``, 123 grid boxes of 9.735 by 9.465 um read from
the release's window clips). Each pick is the candidate farthest from the
picks before it, and the eight cell types take turns within each class.
Every pin got one cell with ``insert_buffer -load_pins``, then the ECO
stage's steps followed: detailed placement with the other cells locked,
the wires of changed nets taken off, incremental global route, detailed
route, fill and ``global_connect``.

.. table:: Delay cells by type and endpoint class

   ===================  ==========  ============  =======  =====
   cell                 SRAM input  scan input    D pin    total
   ===================  ==========  ============  =======  =====
   HB1xp67 L, R         1, 1        4, 4          4, 4     9, 9
   HB2xp67 L, R         1, 1        4, 4          4, 4     9, 9
   HB3xp67 L, R         1, 1        3, 3          3, 3     7, 7
   HB4xp67 L, R         1, 1        3, 3          3, 3     7, 7
   ===================  ==========  ============  =======  =====

The SRAM pins are write data and one address pin of the policy table and
of rule memories B and C in lanes 1 and 3. The cells spread from x = 2.5
to 337.7 um and y = 2.0 to 167.9 um. Detailed placement moved them by at
most 1.8 um, and all 64 stayed inside the judged windows.

Routing and pin access
----------------------

The trial routed 64 nets again and the new 64. Detailed route took 1,715
s (28.6 min, 97 CPU minutes) at 4 threads, most of it in the router's
passes over the whole die. Release 1.1's round 3 spent 83 CPU minutes
(10 min 51 s at 8 threads) on the one net that it changed. The markers
fell from 63 after the first pass to 0 after the fourth:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   trial: detailed route 1715 s

Pin access found every delay cell pin. The new cell types add 28 unique
instances to those of the release's last ECO round:

.. code-block:: text

                          trial    release round 3
   #unique  instances     355      327
   #stdCellGenAp          9013     8621
   #stdCellValidViaAp     7821     7485
   #stdCellPinNoAp        0        0
   #macroNoAp             0        0

The log has no DRT warning or error beyond the large-net notice
(DRT-0120) that the release's rounds print too, no DRT-1231 and no line
that names a trial cell. The router's DRC report is empty, and
``check_placement`` passed.

Timing at the trial endpoints
-----------------------------

The trial's own extraction was timed in one session at both corners, with
the functional constraints and ``scan_en`` free as the ECO stage's repair
reads them, against the release's database read the same way. These are
not the sign-off's figures, which time one corner a session. At
the 64 endpoints the cells cost setup at SS and gave hold at FF close to
the table:

.. table:: Mean change at the trial endpoints (ps)

   ===================  =====  ==========  =========
   cell                 count  SS setup    FF hold
   ===================  =====  ==========  =========
   HB1xp67_ASAP7_75t_L  9      -26.6       +14.7
   HB1xp67_ASAP7_75t_R  9      -37.8       +16.1
   HB2xp67_ASAP7_75t_L  9      -43.3       +23.3
   HB2xp67_ASAP7_75t_R  9      -57.1       +25.1
   HB3xp67_ASAP7_75t_L  7      -60.2       +29.3
   HB3xp67_ASAP7_75t_R  7      -80.2       +36.5
   HB4xp67_ASAP7_75t_L  7      -79.3       +38.5
   HB4xp67_ASAP7_75t_R  7      -110.6      +44.9
   ===================  =====  ==========  =========

The least setup slack left at a trial endpoint is 238.3 ps (rule B of lane
1, ``addr_in[0]``, HB2xp67 LVT, from 310.3 ps). The trial still cost
timing elsewhere, through the nets that it routed again:

.. code-block:: text

                                                        release   trial
   slow setup wns                                        6.90      5.43 ps
   fast hold wns                                         4.62      0.41 ps
   u_scanner.g_lane[2].u_rule_b.u_macro/wd_in[53] hold   6.33      0.41 ps (FF)
   nibble0[2]_reg/D setup                                6.90      5.43 ps (SS)

``rule_hold[181]_reg`` drives ``wd_in[53]`` of rule B in lanes 2 and 3.
The lane 3 pin took the HB1xp67 RVT, so the net lost that load, was routed
again and lost 5.9 ps of hold at the lane 2 pin, which kept no cell. The
setup path starts at ``slot[296]_reg``, whose scan input took an HB3xp67
RVT. The setup loss was not traced further. A hold repair that buffers one
load of a shared net must also time the loads that it leaves on that net.

Sign-off deck
-------------

The GDS was streamed by ``flow/gds.py`` as the Makefile's ``6_final.gds``
rule does (140 cells against the release's 132, the eight new ones being
the delay cells), and the deck was run from the clone with ``signoff run
signoff/lairg_spd.toml --only drc -j 3``.

The check took 1,263 s and drew the same windows as release 1.1's
sign-off (its window clips fall on the same 123 grid boxes), so all 64
cells were judged. It ends as release 1.1 did, open on the two rules that
the pending file lists as faults of the command, with the same counts:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 1263 s
           fail rule/M4.S.2: 496 of 'Min. horizontal spacing between M4 : 40nm' ...
           fail rule/M4.W.5: 260 of 'Min. horizontal width of M4 : 44nm' ...
           note: 106580 markers lie in 15 rules that stock blocks break too, and are not judged

``scripts/check_sram_pin_markers.tcl`` passed on the trial's marker list
(all 756 lie on the SRAM abstracts' own pin edges). Against release 1.1's
marker list, every rule keeps its count but V5.M6.AUX.2, a stock rule.
Sixteen markers are new and ten are gone, all in stock rules, and their
places lie along wires that were routed again:

.. table:: Deck markers that changed (stock rules only)

   ============  =========  =====  ==========  ===========
   rule          release    trial  trial only  release only
   ============  =========  =====  ==========  ===========
   V5.M6.AUX.2   4,661      4,667  12          6
   M4.S.5        1,562      1,562  4           4
   M4.S.2        496        496    0           0
   M4.W.5        260        260    0           0
   ============  =========  =====  ==========  ===========

Within 1 um of the 64 cells lie 3,627 markers, beside 62 of the cells,
all in stock rules: V7.M8.AUX.2 1,559, V4.M5.AUX.2 492, V6.M7.AUX.2 488,
LIG.S.4-5 320, M1.S.2 299, V2.M3.AUX.2 248, V5.M6.AUX.2 136, V1.S.4 48,
M4.S.5 30, M5.S.5 4, and one each of M4.S.4, M4.S.3 and M1.S.6. All but
one stand at the same place in release 1.1's list, so they belong to the
supply grid and the neighbouring cells. The one new marker is a
V5.M6.AUX.2 at (297.120, 91.072) to (297.144, 91.104), beside the HB3xp67
LVT that drives the policy table's ``wd_in[11]`` (cell at 297.000 to
297.324, 90.990 to 91.260). No M4.S.2 or M4.W.5 marker lies within 1 um
of a delay cell, and the delay cells' own layouts add no marker.

Conclusion
----------

All eight delay cells, HB1xp67 to HB4xp67 in LVT and RVT, can be used
by the ECO's hold repair. The router reached every pin of the 64 cells,
including those at the SRAM pins' M4 edge, with no pin access warning and
no marker left, and the sign-off deck found no marker of a judged rule and
no new marker class near them. Their delays on the layout follow the
table, so the setup guard can be taken from it.

Two things seen here bear on the ECO stage. A cell at one load of a net
that drives several pins routes that net again, and the other loads can
lose hold (5.9 ps at rule B's ``wd_in[53]`` in lane 2), so every load of
a changed net must be timed again after the round. Detailed routing took
97 CPU minutes for 64 cells against 83 for release 1.1's round of one
cell, so the routing time of a round hardly depends on how many cells it
inserts.

Not checked
-----------

LVS, the sign-off's own timing at SS, TT and FF and the shift mode were
not run on the trial. The deck judged only its drawn windows, which held
all 64 cells but not every wire that the trial routed again. The trial
endpoints were chosen by setup slack in the functional mode with
``scan_en`` free, as the ECO stage chooses them.
