cts_03: the late tail of the clk tree
=====================================

After route_03's tree stage the ``clk`` sinks still spread from 425 to
515 ps at SS (placement parasitics, clock wires at M5's resistance). The
balancing step only delays branches that are all early, so the spread is
set by the latest sinks. Trials of the tree stage on route_03's scan
database (four threads, build folders outside the repository) traced the
late sinks and tested one cause at a time.

A sink arrival listing by leaf driver showed three groups at the top:

- the leaf buffers of the SRAM clock pins in the west stacks (up to
  515 ps). Each was placed at its SRAM's pin and fed from the net of the
  nearest flop leaf, so that net, driven by a ``BUFx12`` with 19 loads,
  gained a branch of about 120 um into the bank, and every leaf on it was
  late as well;
- three leaves of the key gate's branch (503 to 525 ps). One of them,
  ``clkbuf_leaf_21_u_scanner.key_clk``, drives flops from x = 132 to
  x = 245 um, while a sibling leaf sits beside the flop at x = 132;
- the 15 % of sinks above the balancing target, which was the 85th
  percentile of the arrivals.

.. table:: Trials, clk sink arrivals at SS after balancing

   ======  =================================================  ==============  =============
   trial   change                                             arrivals (ps)   delay buffers
   ======  =================================================  ==============  =============
   before  route_03: target at the 85th percentile            424.8 to 514.9  164
   A       target at the 98th percentile, ten rounds          465.9 to 525.1  300
   B       A, and any late buffer lifted a level              385.7 to 571.9  357
   C       A, and late leaf buffers lifted a level            465.9 to 536.8  304
   D       A, SRAM clock buffers beside their leaf            465.9 to 525.1  354
   E       D, flops moved to a sibling leaf 20 um nearer      471.3 to 504.3  344
   F       E with a 5 ps window in place of 10 ps             471.3 to 570.2  521
   ======  =================================================  ==============  =============

Lifting buffers (B, C) loads the grandparent nets and makes their other
children late, and the rounds then chase each other; so does the narrow
window (F), which starts lifting gates back and forth. D moved the SRAM
pins from 511 to 496 ps, and E, which moved 8 flops to a nearer leaf,
removed the key gate's outliers. The flow now builds E (commit b762de6).

After repair in the same stage, E gave SS setup +16.2 ps (route_03:
+6.7 ps), hold +2.9 ps at SS and +2.5 ps at FF, and 4,477 hold buffers
(route_03: 4,529). The 33 ps spread at placement is still above the 30 ps
goal, and it is an estimate before routing; the routed figure is in
route_04.
