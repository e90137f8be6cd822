handoff_01: hand-off views and their port timing
================================================

The hand-off stage was run with the new ``flow/handoff.tcl`` and
``flow/handoff_corner.tcl`` on a copy of the layout that signoff_02 judged,
in a scratch build folder. Each Liberty view was then compared with the
flat routed block by ``scripts/compare_port_timing.tcl`` at its corner,
with the sign-off's own parasitics of signoff_02 and the committed
functional SDC:

.. code-block:: text

   openroad -no_splash -threads 4 -exit flow/handoff.tcl
   HANDOFF_CORNER=SS openroad -no_splash -threads 4 -exit flow/handoff_corner.tcl
   CHECK_DB=.../6_final.odb CHECK_CORNER=SS CHECK_SPEF=build/signoff/lairg_spd/parasitics/SS.spef \
       CHECK_LIBERTY=.../handoff/lairg_spd_SS.lib openroad -no_splash -threads 4 -exit scripts/compare_port_timing.tcl

The corner sessions and the comparison ran at SS, TT and FF. The script
compares the setup and hold arcs of every clocked input and the
clock-to-output arc of every output with the same figures taken from the
flat timing: the data delay from the port pin less the capture clock's
insertion delay plus the check, the worst over every endpoint, and the
latest arrival at an output under its sign-off load. It fails on any
difference over 1 ps and on an arc that only one side has.

.. code-block:: text

   port                 arc    clock     flat rise  view rise  flat fall  view fall     diff
   key_data[5]          hold   clk          319.05     319.05     322.20     322.20     0.00
   key_data[5]          setup  clk         -227.59    -227.59    -223.99    -223.99     0.00
   key_ready            output clk          630.52     630.52     622.67     622.67     0.00
   result_data[5]       output clk          552.07     552.07     548.07     548.07     0.00
   ring_in_data[3]      setup  ring_clk      25.13      25.13      19.57      19.57     0.00
   ring_node_id[2]      hold   ring_clk     -37.16     -37.16     -83.85     -83.85     0.00
   ring_out_data[3]     output ring_clk     246.42     246.42     244.98     244.98     0.00
   SS: 1720 arcs compared on 860 rows, largest difference 0.00 ps (key_data[206] setup clk)
   PORT TIMING PASS

TT and FF gave the same 1,720 arcs on 860 rows with a largest difference of
0.00 ps. Each session's worst slack equals signoff_02's: setup +0.68 ps and
hold +2.19 ps at SS, +199.61 ps and +2.40 ps at TT, +256.81 ps and
+0.09 ps at FF.

Before and after
----------------

.. table:: Largest difference between view and flat timing at SS

   ====================================================  ========  ========  ========  ===========
   views                                                 setup     hold      output    rows over
   ====================================================  ========  ========  ========  ===========
   previous views: in-session extraction, no drivers     106.2 ps  168.1 ps  320.9 ps  860 of 860
   written SPEF read back, otherwise as before           16.2 ps   48.1 ps   55.7 ps   860 of 860
   drivers kept, loads held back, model as written       29.7 ps   30.3 ps   38.8 ps   860 of 860
   handoff_01: arcs taken from the flat timing           0.00 ps   0.00 ps   0.00 ps   0 of 860
   ====================================================  ========  ========  ========  ===========

Four causes lay behind the differences.

The timer saw almost none of the in-session extraction.
``extract_parasitics`` keeps its networks in the database, and right after
it the session read:

.. code-block:: text

   Found 33610 unannotated drivers.
   worst slack max 168.80
   worst slack min -59.41

These are the figures of the routing stage's own report in route_04 and of
case A of parasitics_01. After ``write_spef`` and ``read_spef`` in the same
session it read 868 unannotated drivers, setup +0.68 ps and hold +2.19 ps.
The previous views were therefore written with almost no wire parasitics,
and their clock tree arcs put the ``clk`` sinks at 214 to 334 ps at SS
against 369 to 442 ps.

``write_timing_model`` sets the SDC's derates aside while it builds the
model. A model written with every derate at 1.0 was identical. Without the
5 % on cells and nets the setup arc of ``key_data[5]`` was 26.7 ps low and
the clock-to-output arc of ``result_data[5]`` 26.6 ps low at SS.

A load read before the parasitics stays in each net's reduced model. The
model sets the port loads aside and takes its base delay from that stale
model, and then adds the load again through its table. In a one-instance
wrapper read by OpenSTA, a view written that way without derates gave
``result_data[5]`` 502.28 ps with nothing on its net, which is the flat
arrival without derates under the 8 fF load, and 529.73 ps with 8 fF. The
timer indexes the table with the net's load plus the pin's own capacitance
(8.0895 fF there).

The previous views dropped the driving cells, so the clock ports saw an
ideal edge, which shortened the ``clk`` tree by 22.5 ps to its earliest
sink and 23.5 ps to its latest at SS. With the drivers kept, the model
differs from the flat timing by about the derates alone, so this build of
the tool doesn't count an input's driver into its arcs.

Fix
---

``flow/handoff.tcl`` extracts once as the sign-off does, with the cut
resistances in ohms (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and
V9 6.3), process corner X and ``rcx_patterns.rules``, and copies the SPEF
to each corner's name. Apart from its date line it is identical to
signoff_02's ``parasitics/SS.spef``. ``flow/handoff_corner.tcl`` reads that
SPEF after the constraints, keeps the drivers and holds the loads back until
the model is written. It then reads the loads and the SPEF again, replaces
every setup and hold arc by its flat value with the derates, and moves each
clock-to-output table so that it gives the flat arrival at the sign-off load
plus the pin's capacitance. It stops when the model and the flat timing do
not hold the same arcs.

The abstract now carries ``VDD`` and ``VSS`` as pins on every M8 and M9
strap of the grid (8 and 16 for each rail on this layout), where
``write_abstract_lef`` gave only the M9 pins that pdngen made, and its
obstructions stop at M7. Read back with the technology LEF it gave one
344 x 172 um cell with 494 pins and obstructions on M1 to M7 and the
threshold-voltage layers.

Failing input
-------------

The SS flat timing against the FF view exited with status 1:

.. code-block:: text

   key_data[5]          setup  clk         -227.59    -153.25    -223.99    -154.75    74.34 over
   result_data[5]       output clk          552.07     312.28     548.07     312.46   239.79 over
   SS: 1720 arcs compared on 860 rows, largest difference 344.90 ps (scan_out[13] output clk)
   PORT TIMING FAIL: 860 rows over 1.0 ps or with an arc on one side only

Port slack
----------

The script also gives the worst setup and hold slack of each port group. At
SS, TT and FF these equal signoff_02's own figures wherever its timing
report holds the group's worst path. Two groups have their worst path at an
endpoint whose worst path starts elsewhere, so the report gives a higher
figure or none: ``ring_in_sop`` reads setup +5033.0 ps at SS and hold +20.2 ps at FF,
and ``ring_node_id`` hold +43.9 ps at FF.

Not checked
-----------

The flat side of the comparison uses the same definition of an arc as
``flow/handoff_corner.tcl``, so the pass shows that the views carry the
sign-off's parasitics, drivers, loads and derates. That the definition
matches a chip timer reading the view was checked on the output table of
``result_data[5]`` only. A view gives the latest clock-to-output arc and no
earliest one, and its clock tree arcs are the tool's, without derates. No
view was made for shift mode, and no chip floorplan has read the abstract.
``make signoff`` runs the comparison at each corner after the sign-off command, with that run's own parasitics. The first TT comparison stopped on
a Tcl error because the script was being edited as it started, and was run
again.
