signoff_05 and signoff_06: two clean-checkout runs of the channel trunk
=======================================================================

Two commits of the channel trunk were each cloned into an empty folder with
an empty ``build/`` (a link to an empty folder on the cache disk) and built
with one command, side by side on the same machine, each with its own
empty home folder:

.. code-block:: text

   env -i PATH=$PATH HOME=<empty> PDK_ROOT=$PDK_ROOT make signoff THREADS=8 SIGNOFF_FLAGS=--record

- signoff_05 built commit f3e4c8b, the ECO stage of route_07. It ran from
  06:04 to 08:39:45 UTC on 2026-12-26, 2 h 36 min.
- signoff_06 built commit 6e31c71, whose ECO stage balances a branch's
  children after giving the branch delay (route_07 gives the reason). It
  ran from 06:06 to 08:41:51 UTC, 2 h 36 min.

Up to the routed database the two runs are the same flow at the same
thread count, and their detailed-route logs are identical apart from the
times. signoff_05 also repeated route_07 exactly: the same ECO rounds, the
same DRT-1231 stop in round 1 and the same figures in every report.
Neither is the release; signoff_07 is (``signoff_07_release_1_1.rst``).

Verdicts
--------

Both end ``SIGNOFF OPEN lairg_spd (not signed off): 26 passed; open: drc,
goals``. The lock check passed (3 of 3) in both, as did every check that
passed in signoff_04, and the project's own checks (four-state, scan shift,
SRAM pin markers, port timing at SS, TT and FF, SLVT share, floorplan,
clock taps, clock tree, withdrawn shape). The two open checks are the items
of ``signoff/pending``: the DRC deck's M4.S.2 and M4.W.5 markers (510 and
260 in signoff_05, 496 and 260 in signoff_06), all on the SRAM abstracts'
own pin edges by the project's marker check, and the die area goal.

Figures
-------

.. table:: Sign-off figures (``report.json``) against release 1.0

   ===================================  ===========  ===========  ===========
   figure                               signoff_04   signoff_05   signoff_06
   ===================================  ===========  ===========  ===========
   setup slack, SS (func), ps           +2.82        +5.87        +6.90
   hold slack at SS, ps                 +5.43        +11.50       +14.84
   hold slack at TT, ps                 +4.60        +8.94        +9.08
   hold slack at FF, ps                 +5.02        +5.51        +4.59
   cell area, um2                       4,731.9      4,591.9      4,597.7
   placed cells                         31,662       29,820       29,899
   clock network power, mW              6.64         6.40         6.41
   workload power, mW                   110.26       109.77       109.78
   static drop, %                       0.80         0.66         0.66
   ===================================  ===========  ===========  ===========

Static drop is the sign-off's worse rail. The ECO stage's last
reports equal the sign-off's slacks to within 0.01 ps at every corner in
both runs (signoff_05: SS setup 5.87, FF hold 5.51; signoff_06: SS setup
6.90, FF hold 4.59).

Clock tree
----------

``scripts/clock_figures.tcl`` read each run's final database with the
sign-off's SPEF of each corner and activity file, as in clock_01 (4
threads, about 2 minutes each). Insertion is the rising ``clk`` arrival at
each sink pin, derates off, in ps (min to max, skew):

.. table:: ``clk`` insertion by sink class

   ==================  ======  ========================  ========================
   sinks               corner  signoff_05                signoff_06
   ==================  ======  ========================  ========================
   all 6,494 sinks     SS      305.1 to 344.5 (39.4)     315.0 to 344.5 (29.5)
                       TT      229.3 to 260.4 (31.1)     233.9 to 260.4 (26.5)
                       FF      183.7 to 214.2 (30.5)     185.7 to 214.2 (28.5)
   1,240 free          SS      315.5 to 339.3 (23.8)     315.3 to 339.3 (24.0)
   registers           FF      193.4 to 213.7 (20.3)     193.4 to 211.0 (17.6)
   5,235 gated         SS      316.8 to 344.5 (27.7)     316.8 to 344.5 (27.7)
   registers           FF      191.8 to 214.2 (22.4)     191.8 to 214.2 (22.5)
   19 SRAM clock pins  SS      305.1 to 339.9 (34.7)     315.0 to 339.9 (24.9)
                       FF      183.7 to 195.4 (11.8)     185.7 to 198.0 (12.3)
   ==================  ======  ========================  ========================

The balance of signoff_06 gave six more delay buffers, four of them to the
level banks' SRAM leaves, and took the SRAM pins into the window: 29.5 ps at
SS and 28.5 ps at FF over every sink, against the 30 ps goal. The sign-off's
own ``clock_skew_ns`` figure reads 27.7 ps for both runs; it is not the
goal's measure over every sink.

Hold buffers
------------

.. table:: Hold buffers by endpoint class at FF (clock_01 for release 1.0)

   ===================================================  ===========  ==========  ==========
   class                                                release 1.0  signoff_05  signoff_06
   ===================================================  ===========  ==========  ==========
   register to register, scan input (SI)                1,739        1,156       1,157
   register to register, functional (D)                 911          222         222
   register to SRAM input                               1,663        881         953
   ``key_data`` to registers                            1,193        1,359       1,359
   ``ring_in_data``, ``scan_in``, other inputs          101          78          78
   synchroniser first stage                             1            1           1
   total                                                5,608        3,697       3,770
   register-launched                                    4,314        2,260       2,333
   port-launched                                        1,294        1,437       1,437
   ===================================================  ===========  ==========  ==========

The register-to-register classes fell from 2,650 to 1,378 buffers. The
SRAM inputs keep most of theirs: the kit's SRAM views ask 50 ps of hold at
every pin and corner, which no shared clock path removes, and signoff_06's
later SRAM clocks added 72 (942 of its 953 end at ``wd_in``). The
``key_data`` class rose by 166; its input budget counts from the mean
arrival at the port registers with 0 ps outside the block, so it gets no
common path credit, and the rise was not traced further.

Why a third run
---------------

signoff_05 keeps 39.4 ps of skew at SS. signoff_06 meets the skew goal but
its last ECO round (round 2, the last that the stage then allowed) left
``u_level5.u_bank.u_macro/wd_in[42]`` at 4.59 ps at FF, under release 1.0's
5.02 ps: round 2 buffered two other write-data pins of the same bank, and
the rerouted nets beside them took this one under the 5.5 ps floor. The
stage now allows a fourth round (commit 66fe5da), and signoff_07 builds
that commit.
