handoff_02: hand-off views counted from the block's pins
========================================================

Cause
-----

The functional SDC drives every input, ``clk`` and ``ring_clk`` included,
with a stand-in ``BUFx2_ASAP7_75t_R``. Up to handoff_01 and signoff_03 the
Liberty views took their arcs from flat timing under that SDC, so every arc
held the stand-in driver's delay at the clock port: the clock-to-output
arcs were late by it, the hold arcs of the inputs were raised by it and the
setup arcs lowered. The chip's timer drives the block's pins with its own
cells and counts their delay itself, so it would count the driver twice,
and the late clock-to-output arcs would hide hold misses at the receivers.
The port comparison of handoff_01 could not see this, since it took its
flat figures under the same SDC.

Change
------

Commit d55949d. ``flow/handoff_transitions.tcl`` times the layout at one
corner exactly as the sign-off does (its SPEF, the functional SDC, the SPEF
again) and writes, for every input, the transition that the stand-in driver
gives the pin at each edge and on each side, as ``set_input_transition``
lines in ``lairg_spd_transitions_<corner>.sdc``, handed over beside the
views. It also reports the worst slack of each port group under the
sign-off's own constraints (``build/lairg_spd/reports/port_slack_<corner>.txt``).
``flow/handoff_corner.tcl`` then writes each view from the functional SDC
with the ``set_driving_cell`` line taken out and those transitions added,
so that each pin keeps the sign-off's transition but no arc holds a
driver's delay. ``scripts/compare_port_timing.tcl`` compares each view with
flat timing under the same pin-referenced constraints, from the
transitions file that it is given; it fails when that file does not give
four transitions for every input. Each corner is still written and compared
in a session of its own.

Run
---

On the working build's layout of signoff_03 (route_05's final database and
the sign-off's parasitics of that run), ``make handoff THREADS=4`` rebuilt
the views (14 minutes), and the comparison ran at SS, TT and FF:

.. code-block:: text

   port timing at SS: flat layout with SS.spef, from the pins, against lairg_spd_SS.lib, ps
   port                 arc    clock     flat rise  view rise  flat fall  view fall     diff
   key_data[5]          hold   clk          264.42     264.42     267.89     267.89     0.00
   key_data[5]          setup  clk         -174.70    -174.70    -169.05    -169.05     0.00
   key_ready            output clk          612.98     612.98     606.14     606.14     0.00
   result_data[5]       output clk          555.25     555.25     551.29     551.29     0.00
   ring_in_data[3]      setup  ring_clk      57.76      57.76      57.50      57.50     0.00
   ring_node_id[2]      hold   ring_clk     -35.17     -35.17     -80.82     -80.82     0.00
   ring_out_data[3]     output ring_clk     267.21     267.21     262.99     262.99     0.00
   SS: 1720 arcs compared on 860 rows, largest difference 0.00 ps (key_data[58] setup clk)
   PORT TIMING PASS

TT and FF also compared 1,720 arcs on 860 rows with a largest difference of
0.00 ps. The change of each arc class from the earlier views, which held the
stand-in driver, to the new ones (new less old, ps, over every arc of the
class):

.. table:: View arcs, new less old (handoff_02 against signoff_03's views)

   ==========================  ================  ================  ================
   arcs                        SS                TT                FF
   ==========================  ================  ================  ================
   ``clk`` setup               +0.34 to +3.19    +0.42 to +2.25    +0.44 to +1.59
   ``clk`` hold                -5.33 to -2.78    -3.61 to -1.97    -2.52 to -1.47
   ``clk`` clock to output     -6.67             -4.54             -3.27
   ``ring_clk`` setup          +13.01 to +13.90  +7.45 to +8.03    +4.90 to +5.23
   ``ring_clk`` hold           -16.98 to -16.20  -9.94 to -9.44    -6.37 to -6.09
   ``ring_clk`` clock to out   -18.31            -10.87            -7.12
   ==========================  ================  ================  ================

The clock-to-output shift is the stand-in driver's late delay at the clock
port (at SS 6.67 ps at ``clk`` and 18.31 ps at ``ring_clk``, whose port
net reaches the ring tree's root buffer across the north edge). The input
arcs also lose the data pin's own driver delay, about 2 ps.

The sign-off's port slacks themselves are unchanged, since the stand-in
driver stays in the sign-off: the new report gave ``key_data`` setup
+309.37 ps and ``key_valid`` +123.13 ps at SS, as in signoff_03. Timed from
the pins instead, they read 313.15 and 126.87 ps.

Seen to fail
------------

- The views of signoff_03, which held the driver, compared with flat timing
  from the pins: ``PORT TIMING FAIL: 859 rows over 1.0 ps or with an arc on
  one side only``, largest 18.31 ps at ``ring_out_data[25]``.
- A transitions file cut to its first 100 lines: ``PORT TIMING FAIL: ...
  gives 99 transitions for 384 inputs``.

Clock tree at TT
----------------

``scripts/check_clock_tree.tcl`` now loads TT beside SS and FF and needs
the sign-off's SPEF of all three. On the same layout, from the clock's edge
at its port with the stand-in driver and without derates:

.. code-block:: text

   clk      ss  sinks  6494  latency min  349.3  mean  397.4  max  432.6 ps  skew   83.3 ps
   clk      tt  sinks  6494  latency min  259.2  mean  295.5  max  325.4 ps  skew   66.2 ps
   clk      ff  sinks  6494  latency min  208.9  mean  237.5  max  268.3 ps  skew   59.4 ps
   ring_clk ss  sinks    75  latency min   97.5  mean   99.3  max  101.1 ps  skew    3.6 ps
   ring_clk tt  sinks    75  latency min   69.8  mean   71.6  max   73.5 ps  skew    3.6 ps
   ring_clk ff  sinks    75  latency min   54.4  mean   56.2  max   58.2 ps  skew    3.7 ps
   CLOCK TREE PASS: clk and ring_clk measured at ss, tt and ff

Given the SPEF of two corners only, it fails: ``CLOCK TREE FAIL: SPEF for
2 of the three corners only``.

Not done
--------

No outside timer read the new views; the comparison shares the arc
definition with the script that writes them (data delay from the pin, less
the capture clock's insertion from the pin, plus the check), so it checks
the Liberty as written and read back, not that definition.
