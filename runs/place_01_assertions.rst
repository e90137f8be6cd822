place_01: assertion cells in the netlist
========================================

The first synthesis of the full RTL (22,342 cells) finished, but the
floorplan step stopped while reading the netlist:

.. code-block:: text

   [ERROR STA-0171] build/lairg_spd/1_synth.v line 24191, syntax error
   Error: floorplan.tcl, 7 STA-0171

Line 24191 holds a ``$check`` cell with ``.FLAVOR("assert")``. The RTL
carries concurrent assertions, which read_slang turns into formal cells, and
the mapped netlist kept them as cells that no library defines.

Synthesis now removes formal and print cells right after elaboration
(``chformal -remove`` and ``delete t:$print``), since they serve simulation
only. The next run (place_02) read the netlist and placed it.

.. table:: Before and after

   =========  ====================  ======================
   run        synthesis cells       floorplan
   =========  ====================  ======================
   place_01   22,342                STA-0171, no database
   place_02   22,252                2_floorplan.odb
   =========  ====================  ======================
