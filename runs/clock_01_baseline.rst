clock_01: release 1.0's clock tree as the baseline
==================================================

The ``clk`` tree of release 1.0 (commit d55949d, the layout of signoff_04)
was measured once, so that a new tree can be judged against it. The run
read release 1.0's routed database ``6_final.odb`` and the three SPEF files
that the sign-off command extracted in signoff_04, which are identical at
SS, TT and FF. Power used the workload's switching activity that the same
sign-off run counted (test ``workload``, 44,897 to 48,895 ns).

Run
---

``scripts/clock_figures.tcl`` opens one OpenROAD session as the flow does:
the platform's Liberty at SS, TT and FF, the SPEF of each corner, then
``constraints/func.sdc`` with ``::clock_tree_built`` set. It took 3 min 35 s
on 4 threads:

.. code-block:: text

   env CHECK_DB=<release>/lairg_spd/6_final.odb \
       SPEF_SS=<signoff>/parasitics/SS.spef SPEF_TT=<signoff>/parasitics/TT.spef SPEF_FF=<signoff>/parasitics/FF.spef \
       ACTIVITY=<signoff>/activity/activity.tcl SIGNOFF_TIMING=<signoff>/timing/func \
       PLATFORM_DIR=<release>/platform/asap7 CLOCK_REPORT=<scratch>/clock_figures_release_1_0.txt \
       openroad -no_splash -threads 4 -exit scripts/clock_figures.tcl

Here ``<release>`` is the release build and ``<signoff>`` its sign-off
output for ``lairg_spd``. With ``SPEF_FF`` pointing at a missing file the
script stopped at once with exit status 1:

.. code-block:: text

   CLOCK FIGURES FAIL: no input for SPEF_FF

Insertion and skew
------------------

Insertion is the rising ``clk`` arrival at each sink pin, derates off, as in
the project's clock tree check. A register is gated when a clock gate
(``ICG*``) lies between it and the ``clk`` port, and free otherwise. The
figures over all sinks equal that check's figures in signoff_04.

.. table:: ``clk`` insertion in ps, min / mean / max (skew), clock_01

   ========================  =====  =============================  =============================  =============================
   sinks                     count  SS                             TT                             FF
   ========================  =====  =============================  =============================  =============================
   all sinks                 6,494  349.3 / 397.4 / 432.6 (83.3)   259.2 / 295.5 / 325.4 (66.2)   208.9 / 237.5 / 268.3 (59.4)
   free registers            1,240  370.9 / 394.9 / 410.1 (39.2)   279.6 / 297.0 / 309.6 (30.0)   228.4 / 242.0 / 253.9 (25.6)
   gated registers           5,235  349.3 / 397.9 / 432.6 (83.3)   259.2 / 295.0 / 321.7 (62.5)   208.9 / 236.4 / 258.0 (49.1)
   SRAM ``clk`` pins         19     392.8 / 406.7 / 429.5 (36.7)   294.9 / 309.5 / 325.4 (30.5)   239.8 / 255.2 / 268.3 (28.5)
   clock gate ``CLK`` pins   53     195.1 / 290.1 / 323.2 (128.1)  146.6 / 217.8 / 243.3 (96.8)   118.7 / 176.7 / 197.6 (79.0)
   ========================  =====  =============================  =============================  =============================

The gated registers set both ends of the spread. The free registers and
the SRAMs each stay within 40 ps at SS, while the 53 gates' own clock pins
are 128 ps apart, and the trees below them take up most of that
difference.

Hold buffers
------------

The database holds 5,608 hold buffers, all ``BUFx2_ASAP7_75t_R``. The rule
used is the instance name: ``hold<n>`` is a buffer that ``repair_timing
-hold`` made (4,606 at the tree stage and 337 at global route by their
logs, 4,943 in all), and ``eco_hold_<round>_<n>`` is one of the ECO stage's
(612 in round 0 and 53 in round 1). Registers such as ``node_hold[3]_reg``
do not match. None of the buffers carries a clock. Each buffer is classed
by the worst hold path through it at FF, with derates on. For 5,504 buffers
that path is some endpoint's worst path; for the other 104 the timer's
slack at the buffer was lower, and a search through the buffer found it.

.. table:: Hold buffers by endpoint class at FF, clock_01 and cts_04

   ======================================================  =======  =========  ===========  ============  ============
   class                                                   buffers  endpoints  ``hold<n>``  ``eco_hold``  cts_04
   ======================================================  =======  =========  ===========  ============  ============
   register to register, scan input (SI)                   1,739    1,107      1,509        230           1,732
   register to register, functional (D)                    911      484        580          331           665
   register to SRAM input                                  1,663    591        1,641        22            1,303
   ``key_data`` to registers                               1,193    308        1,141        52            1,226
   ``ring_in_data``, ``scan_in``, other inputs             101      45         71           30            83
   synchroniser first stage                                1        1          1            0             1
   others                                                  0        0          0            0             0
   total                                                   5,608    2,536      4,943        665           5,010
   register-launched                                       4,314                                          3,700
   port-launched                                           1,294                                          1,309
   ======================================================  =======  =========  ===========  ============  ============

The cts_04 column is signoff_02's layout, and its two totals are sums of
its classes, with its synchroniser buffer in neither. Of the SRAM
buffers, 1,408 end at ``wd_in``, 229 at ``addr_in``, 17 at ``ce_in`` and 9
at ``we_in``. The
101 port buffers are 67 on ``ring_in_data``, 31 on ``scan_in`` and 3 on
``key_valid``. 2,856 of the 4,314 register-launched buffers lie on paths
whose two registers sit under different gates, or one under a gate and one
free.

Clock network power
-------------------

Power is the timer's ``report_power`` at TT. The activity file was sourced
into the session, as the sign-off's power session sources it, and set
110,392 pins and ports with none left. The clocks of the SDC are defined in
this session, so the 1,312 sink pins above every gate (free registers,
SRAMs, gates) take the timer's own clock activity, 2 x 10^9 edges per
second at a duty of 0.5, which is also the file's figure for ``clk``. The
5,235 gated registers' clock pins keep the file's activity.

.. table:: Workload power at TT in mW, clock_01 and signoff_04

   =============  ========  =========  =======  =======  ==========
   group          internal  switching  leakage  total    signoff_04
   =============  ========  =========  =======  =======  ==========
   clock          4.00      2.63       0.0057   6.64     6.64
   sequential     6.81      1.44       0.018    8.27     8.44
   combinational  1.50      1.83       0.004    3.34     3.37
   macro          51.2      0.00       2.45     53.6     91.81
   total          63.5      5.90       2.48     71.9     110.26
   =============  ========  =========  =======  =======  ==========

The clock network is 9.2% of the timer's total. The sign-off's macro figure
is 38.0 mW above the timer's, 2.0 mW for each of the 19 macros, since its
power notes take the macros' power from Liberty and its own per-macro
figure. The other groups differ by 0.36 mW in all, which was not traced.

Common path pessimism
---------------------

Both sessions remove the common clock path's derate. The sign-off's timing
session sets ``on_chip_variation`` and leaves the timer's common path
setting at its default. The flow's sessions set neither, and in this run the
timer reported ``on_chip_variation``, common path removal on, mode
``same_pin``. Five hold paths were taken from the sign-off's least hold
slacks at FF, three between registers under different gates and two under
the same gate, and timed at each corner with removal on and then off.

.. table:: Hold paths compared

   ====  =================================================  =========================================  ==============================
   path  endpoint                                           startpoint                                 gates, launch and capture
   ====  =================================================  =========================================  ==============================
   P1    ``node[114]_reg/SI``                               ``u_level2.address_carry_reg``             free, level 3 node gate
   P2    ``u_scanner.u_source.address[64]_reg/D``           ``u_scanner.source_14[64]_reg``            scanner key, source address
   P3    ``u_scanner.u_fields.destination_port[13]_reg/D``  ``u_scanner.destination_port_14[13]_reg``  scanner key, fields key
   P4    ``slot[861]_reg/SI``                               ``slot[881]_reg``                          level 2 slot gate for both
   P5    ``rule_hold[250]_reg/SI``                          ``rule_hold[168]_reg``                     free, both
   ====  =================================================  =========================================  ==============================

.. table:: Hold slack in ps, clock_01 against signoff_04

   ====  ======  ========  ========  ===========  ======
   path  corner  sign-off  clock_01  removal off  credit
   ====  ======  ========  ========  ===========  ======
   P1    FF      5.02      5.02      0.56         4.46
   P1    SS      5.43      5.43      -2.36        7.79
   P1    TT      4.60      4.60      -0.99        5.59
   P2    FF      5.04      5.04      -9.95        14.99
   P2    SS      23.65     23.65     -2.21        25.86
   P2    TT      13.37     13.37     -5.56        18.93
   P3    FF      5.07      5.07      -9.93        14.99
   P3    SS      24.56     24.56     -1.31        25.86
   P3    TT      15.01     15.01     -3.92        18.93
   P4    FF      5.23      5.23      -20.84       26.07
   P4    SS      23.05     23.05     -23.74       46.79
   P4    TT      12.54     12.54     -21.02       33.56
   P5    FF      5.29      5.29      -18.07       23.37
   P5    SS      25.26     25.26     -13.31       38.57
   P5    TT      12.01     12.01     -16.82       28.83
   ====  ======  ========  ========  ===========  ======

P1 to P3 join registers under different gates, and P4 and P5 registers
under one gate. Every slack agrees with the sign-off's to 0.00 ps. The
credit on P1 and P2 equals the sign-off's own report at FF:

.. code-block:: text

                                -0.0045    0.2570   clock reconvergence pessimism
                                -0.0150    0.2509   clock reconvergence pessimism

What this means for gates at channel taps
-----------------------------------------

The 53 gates now take their clock from 195 to 323 ps at SS, so the tree
below each gate takes up most of those 128 ps. A gate placed beside its
channel's tap takes that tap's arrival, and the spread left to balance is
the trunk's between channels and that of gated trees confined to one
channel.

The 2,856 register-launched buffers between gates now get 4.5 to 15 ps of
common path credit at FF on the paths measured, against 23 to 26 ps for
registers under one gate. Registers of one channel would share the clock
path down to their tap, so paths between gates of the same channel should
get credit nearer the second figure. The 1,294 port-launched buffers
depend on the entry registers' arrival against the port budgets, and no
common path helps them.

The clock network's 6.64 mW at TT is the figure to hold a new tree to,
under the same activity. Cloned gates and new buffer names are not in
release 1.0's activity file, so a new layout needs its own workload
activity, and the script's count of pins left without activity shows this.

Since the flow's timer and the sign-off remove common path pessimism the
same way, a longer common path helps the flow's hold repair and the
sign-off's slack alike.

Not checked
-----------

- In one session with three corners the port budgets refer to
  ``slot[843]_reg/CLK``, while the sign-off, one corner at a time, chose a
  different register at each corner. The worst port hold at FF is therefore
  +9.33 ps here (``slot[275]_reg/D``) against the sign-off's +10.76 ps. The
  classes rest on which path is worst through each buffer, not on slack,
  and were not compared with a session at FF alone.
- The names do not tell the tree stage's ``hold<n>`` buffers from global
  route's. The split of 4,606 and 337 comes from the stages' logs.
- cts_04's 98.5% of register-launched buffers between branches used
  branches of the tree that its record does not define, so it is not
  comparable with the 2,856 of 4,314 here, which are counted by gate.
- The sign-off's timing sessions read sequential views in which the clock
  gates' falling clock arc has no condition. This session reads the
  platform's views. The rising arcs are the same, and all fifteen slacks
  agree.
- ``ring_clk``, shift mode and the SS and FF power were not measured.
