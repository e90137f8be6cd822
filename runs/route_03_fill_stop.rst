route_03: spaced tree banks, routed clean, stopped at fill
=========================================================

``make THREADS=8 gds`` at commit b09ef23 ran every stage on the floorplan
with two rows between the tree banks of a stack. Placement closed at
+4.0 ps (SS, ideal clocks). The clock tree stage was unchanged from
route_02 apart from the delay nets' names, and balanced the ``clk`` sinks
to 424.8 to 514.9 ps with 164 delay buffers and seven gated branches moved
up a level.

.. table:: Figures at SS (setup) and FF (hold)

   ==================  =============  ================  =============
   item                after repair   global route,     global route
                       (tree stage)   before repair
   ==================  =============  ================  =============
   setup WNS / TNS     6.7 / 0        -25.1 / -635.9    -10.0 / -29.6
   hold WNS, SS        1.0            -12.4             4.2
   hold WNS, FF        3.0            -14.8             0.1
   standard cells      30,595         30,595            30,901
   cell area           4,657.9 um2    4,657.9 um2       4,680.9 um2
   overflow                                             0
   ==================  =============  ================  =============

Detailed routing reached no marker at all, so the spacing fault of route_02
is cured by the gap between the banks:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12256.
   [INFO DRT-0199]   Number of violations = 1889.
   [INFO DRT-0199]   Number of violations = 1683.
   [INFO DRT-0199]   Number of violations = 130.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:25:18, elapsed time = 00:43:07, memory = 10092.43 (MB), peak = 11216.39 (MB)

The stage then stopped in filler placement, before it wrote its database:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for LVTN.

The stage offered only RVT fillers, and a gap next to an LVT cell needs an
LVT filler for its implant. The fill now lists the fillers of all three
threshold voltages (one list in ``flow/corners.tcl`` for the routing and
ECO stages), and the routing stage writes ``6_2_route_unfilled.odb`` before
it fills, so that a failure after routing no longer loses 43 minutes of
routing. A trial of the new list on the global-route database placed
841,425 fillers with no error. The routed layout of this run was lost, so
it has no extracted timing, GDS or sign-off run; route_04 repeats it with
the clock tree of cts_03.

A trial of the sign-off command's logic checks on this run's global-route
database (``-D build=`` pointing at a copy, ``--only
size,gatesim,equiv,rtl,structure,crossings``) passed all six, so the
renamed delay nets no longer clash with their buffers.
