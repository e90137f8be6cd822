drc_01: the M4 markers at the SRAM pins
========================================

The sign-off deck failed signoff_02 on two rules that it counts as the
layout's own, M4.S.2 (horizontal spacing, 40 nm) and M4.W.5 (horizontal
width, 44 nm), all at the pin edges of the SRAM macros. The layout of that
run (commit 2dc3346, route_04 with its ECO stage) was judged again with
``signoff run --only drc`` under seeds 1 and 2, each with its own output
folder, to draw other windows of the die. Every one of the 19 macro pin
edges lay in at least one drawn window of each draw.

.. table:: Markers by draw (126 of 630 windows each)

   ========  ======  ======  ===============================
   draw      M4.S.2  M4.W.5  other rules beyond a stock block
   ========  ======  ======  ===============================
   seed 0    476     260     none
   seed 1    516     168     none
   seed 2    572     66      none
   ========  ======  ======  ===============================

Each marker was read against the shapes of the window's GDS and of the
block's own GDS at the same place. The macros have no layout in the kit, so
the deck sees each as its LEF pins. A tree bank's pins at the west stack
show the pattern that holds at every macro:

.. code-block:: text

   marker                              edge of                   shape in the window (um)
   M4.S.2 32.71 84.72 32.71 84.744     end of a supply pin       M4 16.086-32.710, 84.720-84.816
   M4.S.2 32.734 84.72 32.734 84.744   signal pin                M4 32.734-32.758, 84.720-84.744
                                       routed wire on the pin    M4 32.746-38.793, 84.720-84.744
   M4.W.5 32.734 95.136 32.734 95.16   signal pin, nothing on it M4 32.734-32.758, 95.136-95.160

The kit's LEF puts every signal pin, a 24 nm square, 24 nm from the end of
the M4 supply pins that cross the macro every 0.768 um. Where a signal pin
lies level with a supply pin, the two are closer than the 40 nm of M4.S.2,
whatever is routed to the pin, and the router's M4 wire that joins many of
these pins starts on the pin (32.746 um above) and cannot move that edge.
Every M4.W.5 marker is a signal pin with no routed shape within 30 nm: in
all three draws each is a read output bit whose net has no load (for
example ``rd_out[31]`` of the level 5 bank, which the node format leaves
unused), so nothing is routed to it and the pin stays 24 nm wide. No marker
involves a shape of the block's own routing, so no change to pin access or
routing can remove one, and none was made.

The check's own notes say that a black box's markers among its pins are the
abstract's and are not counted, yet these are counted, so both rules are
listed in the pending file with reasons that start with ``tool:``.
``scripts/check_sram_pin_markers.tcl`` stands in: it reads the deck's marker
list and fails on any M4.S.2 or M4.W.5 marker that does not lie on an edge
of a macro's own M4 pin shapes, so a routed shape that breaks either rule
near a pin still fails. It passed on all three draws (736, 684 and 638
markers), failed on the list of seed 0 with one marker added on the east
end of a routed M4 wire (38.793 um), and fails when the list is missing.
``make signoff`` runs it after the sign-off command.
