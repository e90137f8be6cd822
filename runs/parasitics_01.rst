parasitics_01: the routing stage's timing against the sign-off's
================================================================

The routing stage of route_04 reported setup +179 ps and hold -59 ps at SS
from its own extraction, while signoff_02 found +0.7 ps and +2.2 ps on the
same layout after the ECO stage. The ECO stage's hold floor and the SS
hand-off Liberty could rest on either figure, so the routed database of
signoff_02 was timed five ways in one OpenROAD session each, with the
functional SDC, both corners loaded and the platform's wire and via
resistances (the via values equal the sign-off's 17.2, 11.8, 8.2 and 6.3
ohms a cut).

.. table:: Worst slack on the layout of signoff_02 (ps)

   ====================================================  =========  ========  =========  ========
   parasitics                                            setup SS   hold SS   setup FF   hold FF
   ====================================================  =========  ========  =========  ========
   A: extract_parasitics, used in the same session       +168.80    -59.41    +357.17    -47.59
   E: as A, with one process corner defined first        +168.80    -59.41    +357.17    -47.59
   B: as A, written to SPEF and read back per corner     +0.68      +2.19     +266.65    +0.09
   C: as B, cut resistances set as the sign-off sets     +0.68      +2.19     +266.65    +0.09
   D: the sign-off's own SPEF read per corner            +0.68      +2.19     +266.65    +0.09
   ====================================================  =========  ========  =========  ========

B, C and D agree to the hundredth of a picosecond and match signoff_02, so
the extraction itself is the sign-off's. The in-session figures come from
the way the session annotates the result: in A the launch path of the worst
hold path saw 0.9 fF on the ``clk`` port net and its capture path 1.2 fF,
the same net with two loads, which SPEF read back does not do. The ECO stage
already read the routing stage's SPEF back, so its repairs used the right
figures, but the reports of the routing stage and of the ECO stage's end
and the hand-off views' session used the in-session values.

Fix: ``flow/parasitics.tcl`` extracts once, writes the SPEF and reads it
back into both corners. The routing stage and the end of the ECO stage use
it, and the hand-off views are written from the SPEF of the final database.
The comparison of the final ECO stage report with the sign-off run is in
the record of that run.
