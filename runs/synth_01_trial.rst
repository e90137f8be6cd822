synth_01: trial synthesis and the choice of rule lanes
======================================================

The first synthesis of the full RTL (commit 1d69ad1 and the scanner of
9f15eeb, ``make synth`` on 8 threads, 41 s) was run with ``RULE_LANES`` = 4,
the value the plan expects. Yosys mapped it at the slow corner to LVT and
RVT cells.

.. code-block:: text

       22252 2.74E+04 cells
        6550  1909.98   DFFHQNx1_ASAP7_75t_L
          53   13.909   ICGx1_ASAP7_75t_R
   Chip area for module '\lairg_spd': 27350.923960
     of which used for sequential elements: 1909.980000 (6.98%)

.. table:: Trial netlist against the plan

   ===========================  ==============  ==============
   figure                       plan            trial
   ===========================  ==============  ==============
   cells                        48,000          22,252
   standard-cell area           6,360 um2       2,897 um2
   flip-flops                   not given       6,550
   clock gates                  not given       53
   macros                       19              19
   ===========================  ==============  ==============

The netlist is less than half the planned size. The flip-flops are what the
stage map needs: the key copies of the root stage and six levels, the 1,436
rule-word registers beside the macros, and the write path's 885. The logic
between them is small, because each rule column reduces its macro bits to
a count or a check bit per lane next to the macros.

Decision: ``RULE_LANES`` stays at 4. The requirements accept 3 only as a
fallback for a netlist too large at 4, and 3 lanes would take the block
further below its planned size and its throughput to one key every three
cycles. Nothing was added to reach 48,000 cells. The corrected planned size
is about 24,000 cells, and the starting utilization of 49.5 to 49.7% after
placement (place_02, place_03) is listed as a miss against 53% in
signoff/pending.

The locked limits give ``cells = 96000``, twice the requirements' 48,000
instances, so the sign-off size check would pass anything up to 144,000
cells. The trial count is compared here with the requirements' figure
instead.
