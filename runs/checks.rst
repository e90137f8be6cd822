Floorplan check
===============

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets. It runs in CI on the globally placed database (``make ci-flow``)
and on the detailed placement with ``make check-floorplan``.

Failing input
-------------

The check was shown to fail on a copy of the placed database in a scratch
folder, in which the level 3 tree bank was turned to R90 with odb
(``setPlacementStatus PLACED``, ``setOrient R90``, ``write_db``). The check
then exited with status 1:

.. code-block:: text

   MISS  utilization              49.7 % (target 53 %, the netlist is smaller than planned)
   FAIL  orientation              u_level3.u_bank.u_macro R90
   FAIL  zone                     u_level3.u_bank.u_macro tree level 3 at x -9.24-32.76 R90
   FAIL  keep_out                 u_level3.u_bank.u_macro, 71 rows within 1 um
   floorplan check: 3 failures

On the unchanged database every item passed, with the utilization listed as
a miss, and the check exited with status 0.

.. table:: Floorplan check runs

   ===========================  =========  ===========================================
   input                        exit code  result
   ===========================  =========  ===========================================
   placed database              0          68 items passed, utilization 49.7 % (miss)
   copy with one bank at R90    1          orientation, zone and keep-out failures
   ===========================  =========  ===========================================

Scan shift simulation
=====================

``scripts/scan_shift.sh DATABASE CHAIN_REPORT OUT_DIR`` writes the netlist
of a stitched database with OpenROAD, leaving out taps and fill, and
simulates it in Icarus with ``scan_en`` high and both clocks at 100 MHz. A
random pattern enters every ``scan_in`` port at once and must leave the
matching ``scan_out`` port exactly as many cycles later as the chain report
lists flops, inverted where the report says so. The script fails on a
missing database, netlist or chain report, a report line it can't read, a
chain count other than 16, a chain on the wrong clock, or a database whose
scan flop count differs from the report's.

The scan flops are simulated with ``tests/scan/scan_flop.v`` in place of the
kit's model. The kit's model updates its output in the same simulation step
as its clock, so in a netlist without delays a flop whose clock passes more
tree buffers than its neighbour's takes the neighbour's new value. With the
kit's models, a scratch database with a tree built by
``clock_tree_synthesis`` failed two chains for this reason alone:

.. code-block:: text

   chain  0  length  431  inverted 1   129 bits  62 wrong, first in cycle 433
   chain  7  length  432  inverted 0   128 bits  66 wrong, first in cycle 432
   SCAN FAIL: 2 of 16 chains

With ``scan_flop`` the same netlist passed every chain. The other cells keep
the kit's RVT models, which stand in for every Vt.

Failing input
-------------

The stitched database of the flow did not exist yet, so the script was built
and shown against a copy of the placed database in a scratch folder, with
its 6,550 scan flops stitched by odb into 15 chains of 431 or 432 flops on
``clk`` and one of 75 on ``ring_clk``. In a second copy the SI connections of
the flops at positions 100 and 200 of chain 3 were swapped. The script then
exited with status 1:

.. code-block:: text

   chain report: 6550 flops in 16 chains
   chain  3  length  431  inverted 1   129 bits  66 wrong, first in cycle 431
   SCAN FAIL: 1 of 16 chains

A chain report without chain 15 stopped it before the simulation with
``SCAN FAIL: chain 15 missing``, and a missing report with ``SCAN FAIL:
chain report ... missing``.

.. table:: Scan shift runs

   ==================================  =========  ====================================
   input                               exit code  result
   ==================================  =========  ====================================
   scratch stitched database           0          16 chains pass in 560 cycles
   same, after a scratch clock tree    0          16 chains pass
   copy with two SI pins swapped       1          chain 3 fails, 66 of 129 bits wrong
   report without chain 15             1          chain 15 missing
   flow's stitching stage, scratch     0          16 chains pass
   flow's clock tree stage, scratch    0          16 chains pass
   ==================================  =========  ====================================

The last two rows come from the flow's stitching and clock tree stages, run
on the placed database in a scratch folder before they were part of the
build. Their chains hold 431 or 432 flops on ``clk`` and 75 on ``ring_clk``.

SLVT share
==========

``scripts/check_slvt.tcl`` counts the standard cells of ``CHECK_DB`` by Vt,
leaving out macros, taps and fill, and fails where more than 35 % are SLVT
or where a cell matches no Vt. On the placed database it passed with 16,208
RVT, 7,582 LVT and no SLVT cells. It was shown to fail on a scratch copy in
which every second cell had been swapped to its SLVT twin with odb
(``swapMaster``):

.. code-block:: text

   rvt       8158
   lvt       3737
   slvt     11895
   cells    23790
   SLVT FAIL: 50.0 % of cells are SLVT, limit 35 %

Clock tree figures
==================

``scripts/check_clock_tree.tcl`` reads ``CHECK_DB`` with the slow and fast
libraries, sets ``clock_tree_built`` and reads the functional constraints,
then removes the derates so that the figures are the tree's own. It uses the
SPEF files in ``SPEF_SS`` and ``SPEF_FF`` where both are given, and otherwise
estimates parasitics from placement and says so. For each clock it prints
the minimum, mean and maximum latency of a rising clock edge at the register
and macro clock pins, and the skew between them, at each corner. It fails
where a clock is not propagated, where a register or macro clock pin hangs
on the port's own net, or where a sink has no arrival.

On a scratch copy of the stitched database with a tree from
``clock_tree_synthesis`` and estimated parasitics it printed:

.. code-block:: text

   parasitics: estimated from placement with the platform wire RC, no SPEF given
   clk      ss  sinks  6494  latency min  623.7  mean  749.1  max  955.0 ps  skew  331.3 ps
   clk      ff  sinks  6494  latency min  375.6  mean  429.2  max  555.3 ps  skew  179.7 ps
   ring_clk ss  sinks    75  latency min  138.6  mean  143.4  max  146.6 ps  skew    8.0 ps
   ring_clk ff  sinks    75  latency min   73.4  mean   77.8  max   80.1 ps  skew    6.7 ps
   CLOCK TREE PASS: clk and ring_clk measured at ss and ff

These figures come from a tree built with stock settings for the test only.
The tree of the flow's own clock tree stage, run in a scratch folder, gave
385.6 to 569.2 ps at the slow corner (mean 442.7, skew 183.6 ps) and 259.4
to 374.6 ps at the fast corner for ``clk``, and a skew of 7.3 ps for
``ring_clk``. The stage itself estimates clock wires with M5 resistance, so
it reports lower latencies than this check, which uses the platform's wire
values until a SPEF is given.
The check was shown to fail on the placed database, which has no tree:

.. code-block:: text

   CLOCK TREE FAIL: clk has no tree, 1259 sinks hang on the port's net
   CLOCK TREE FAIL: ring_clk has no tree, 75 sinks hang on the port's net
   CLOCK TREE FAIL: 2 faults

Clock taps
----------

``scripts/check_clock_taps.tcl`` runs after the tree stage and in ``make
signoff``. It lists the taps (``clock_tap_*``) with their positions, and
fails where the root, an arm driver, a tap, a channel's buffer or a clock
gate overlaps a macro, where a ``clk`` sink's first tap above it stands
across a macro from the sink, or where a sink hangs on no tap and not on
``ring_clk``. On cts_05's tree stage database it printed:

.. code-block:: text

   tap clock_tap_0 at (9.13, 85.32) um
   tap clock_tap_1 at (53.57, 85.32) um
   ...
   tap clock_tap_9 at (329.24, 85.32) um
   6494 clk sinks under 8 taps, 75 ring_clk sinks
   CLOCK TAPS PASS

It was shown to fail on a scratch copy of that database with the A
channel's tap moved onto a rule B macro:

.. code-block:: text

   CLOCK TAPS FAIL: clock_tap_3 (BUFx12f_ASAP7_75t_L) at (163.62, 41.10) um lies on u_scanner.g_lane\[0\].u_rule_b.u_macro
   CLOCK TAPS FAIL: policy_hold\[10\]_reg at x 124.29 um hangs on clock_tap_3 at x 163.62 um, across a macro

and on release 1.0's routed database, which has no tap:

.. code-block:: text

   CLOCK TAPS FAIL: no clock_tap_* buffer in the database
