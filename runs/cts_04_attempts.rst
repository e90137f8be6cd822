cts_04: hold buffers by class and three attempts on the clock tree
==================================================================

The ``clk`` tree of signoff_02 had about 408 ps of insertion at SS, 56 ps of
skew at SS and 42 ps at FF against the 30 ps goal, and 5,010 hold buffers
(4,477 from the tree stage's repair, 226 from global route's, 307 from the
ECO stage), 15% of the cells. The buffers of that layout were classed by
the worst hold path through each at FF with the sign-off's SPEF, and three
changes to ``flow/cts.tcl`` were tried from the same placed database
(route_04's ``4_2_scan.odb``) in a scratch folder, with four threads. The
unchanged script reproduced route_04's tree stage exactly.

.. table:: Hold buffers of signoff_02 by endpoint class

   ===================================================  =======  =========
   class                                                buffers  endpoints
   ===================================================  =======  =========
   register to register, scan input (SI)                1,732    1,142
   register to SRAM input (``wd_in`` 1,150)             1,303    532
   ``key_data`` to the key entry registers              1,226    301
   register to register, functional (D)                 665      444
   ``ring_in_data`` and ``scan_in`` to registers        83       42
   synchroniser first stage                             1        1
   clock crossings, output ports, clock gate enables    0        0
   ===================================================  =======  =========

98.5% of the register-launched buffers sit on paths between different
branches of the tree. The tree builder takes the 53 clock gates as macro
sinks and builds them a tree of their own, which splits from the free
registers' tree at the port, so every such path takes the 5% derate over
its whole clock path. The scanner's key gate clocks 312 registers spread
over 175 um, about 230 ps below the gate, and that branch sets the
insertion; every other branch is padded up to it. The ``key_data`` buffers
were sized at the tree stage, where the worst such path read -62.6 ps, and
keep +18 to +48 ps of hold at FF at sign-off.

.. table:: Attempts, at the tree stage and at global route (ps; SS and FF without derates)

   ============================================  ==================  ==================  ==============  ==========  ============
   run                                           SS min / avg / max  FF min / avg / max  hold buffers    cells       setup SS, GR
   ============================================  ==================  ==================  ==============  ==========  ============
   flow as it stands                             448 / 457 / 480     252 / 270 / 301     4,477 (4,703)   30,723      -3.0
   A1: shorter tree, BUFx16f root, leaf          452 / 471 / 501     275 / 287 / 340     4,983           30,513      not run
   clusters of 30 within 50 um
   A2b: SRAM clock taken up to 40 ps earlier     427 / 458 / 488     252 / 271 / 301     4,143 (4,433)   30,385      -21.6
   where its inputs' setup slack allows
   A3b: clock gates within 20 um share one       453 / 465 / 485     257 / 276 / 302     4,281 (4,751)   30,587      -1.7
   buffer, branches that follow the data flow
   ============================================  ==================  ==================  ==============  ==========  ============

Hold buffers in parentheses are the total through global route. A1 made
the leaves slower and the tree longer. A2b moved 8 of the 19 SRAMs and saved
270 buffers (5.7%) through global route, but its setup at global route fell
to -21.6 ps on the root stage's nibble paths. A3b saved 196 buffers at the
tree stage, needed 244 more at global route and left -5.9 ps of hold at FF.
None of the three lowered the insertion delay, so the derate between
branches still costs about 40 ps at SS, and none was taken into the flow.
The clock skew goal stays a listed miss with the figures of the final
sign-off run.

Not tried: balancing at both corners (the balancing step pads at SS, so the
SRAM branches, which end in long wires, arrive 15 ps after the registers at
FF), the clock wire estimate on M5 or M6 and a trunk rule judged after
routing. None of the attempts was routed or signed off, and shift mode and
the workload's power were not measured for them.
