route_07: the ECO stage's rounds to the end, with a new session after DRT-1231
==============================================================================

The working build ran the ECO stage of commit f3e4c8b at 8 threads from
route_06's routed database, with ``make build/lairg_spd/6_final.odb``. Two
things changed since route_06: the hold floor moved from 5 ps to 5.5 ps,
and a round that stops at DRT-1231 now runs again in a new session, with
the stopped pin's net unrouted (route_06 gives the reasons). The clock
balance of round 0 is unchanged, so the tree came out as in route_06.

Rounds
------

Round 0 mended 193 endpoints under the new floor, in three passes, with 219
hold buffers, and routed 253 nets again. Its reports, one corner a session:

.. code-block:: text

   SS func setup wns     5.88 ps, tns       0.00 ps, hold wns    11.57 ps, tns       0.00 ps
   TT func setup wns   204.25 ps, tns       0.00 ps, hold wns     7.13 ps, tns       0.00 ps
   FF func setup wns   262.49 ps, tns       0.00 ps, hold wns     0.39 ps, tns       0.00 ps

They left 99 endpoints under 5.5 ps. Round 1 added 108 hold buffers, and
its first session stopped as in route_06, at the same pin in the third
pass, 42 minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scanner.destination_count\[27\]_reg/SE does not have access point
   eco: DRT-1231 at u_scanner.destination_count\[27\]_reg/SE, net net7284 is routed again in the next attempt

The second session took the wires off ``net7284`` with the round's own 94
nets and routed clean in 32 minutes (2 markers after the first two passes,
0 after the third):

.. code-block:: text

   eco: routed again after DRT-1231: net7284
   eco: 95 nets to route again
   SS func setup wns     5.87 ps, tns       0.00 ps, hold wns    11.50 ps, tns       0.00 ps
   TT func setup wns   204.28 ps, tns       0.00 ps, hold wns     8.94 ps, tns       0.00 ps
   FF func setup wns   262.84 ps, tns       0.00 ps, hold wns     5.47 ps, tns       0.00 ps

One endpoint was left under the floor
(``u_scanner.source_length[7]_reg/D`` at 5.47 ps at FF), so round 2 ran.
It added one hold buffer, routed one net again, and its reports left no
endpoint under the floor:

.. code-block:: text

   SS func setup wns     5.87 ps, tns       0.00 ps, hold wns    11.50 ps, tns       0.00 ps
   TT func setup wns   204.28 ps, tns       0.00 ps, hold wns     8.94 ps, tns       0.00 ps
   FF func setup wns   262.84 ps, tns       0.00 ps, hold wns     5.51 ps, tns       0.00 ps

The stage took 2 h 54 min, from 02:07 to 05:01 UTC: 48 minutes for round
0, 42 for round 1's stopped session and 38 for its second, and 37 for
round 2, with the reports between them. Round 2's database is the final
one.

Clock skew
----------

The clock tree check read the same figures after every round, since only
round 0 touches the tree: 305.1 to 344.5 ps at SS (39.4 ps), 229.3 to 260.4
ps at TT (31.1 ps) and 183.7 to 214.2 ps at FF (30.5 ps). Reading every
sink of the final database with the flow's extraction, one corner a
session, derates off, shows that the registers meet the plan's 30 ps and
six SRAM clock pins do not:

.. table:: ``clk`` arrival by sink kind, final database of route_07 (ps)

   ======  ========================  ==========================
   corner  6,475 registers           19 SRAM clock pins
   ======  ========================  ==========================
   SS      315.5 to 344.5 (29.0)     305.1 to 339.9
   FF      191.8 to 214.2 (22.4)     183.7 to 195.4
   ======  ========================  ==========================

The early pins are the policy table (305.1 ps at SS), the banks of levels
1, 2, 5 and 6 (310.3 to 311.4 ps) and rule C of lane 0 (183.7 ps at FF).
On the routed database before the ECO stage the four level banks read 305.3
to 306.6 ps at SS and the policy table 302.3 ps.

The cause is in round 0's balance, not in its prediction. The four level
banks hang directly on one feed buffer in the tree channel
(``clock_macro_feed_1``), whose branch (``clock_delay_96``) also holds the
banks of levels 3 and 4 behind ``clock_delay_199`` and ``clock_delay_200``:
six sinks from 289.1 to 303.1 ps at SS before the balance. With a step of
23 ps only one ``BUFx2`` fits ahead of that branch under the latest sink
(344.5 ps), and the balance returned after adding it without looking at the
branch's children, so the four banks stayed where that one step put them,
about 34 ps under the latest sink.
Its prediction was close: 308.8 ps for the earliest sink, and the routed
banks read 310.3 ps. The policy table sits on a branch of the same kind,
``clock_delay_219`` (41 sinks from 285.8 to 320.2 ps before the balance).

The balance now judges a branch's children after it has given the branch
delay (commit 6e31c71). Run from this run's routed database with that
change, round 0 predicted 314.9 to 344.5 ps at SS (29.6 ps) and 188.4 to
214.0 ps at FF (25.6 ps), with 28 delay buffers against 22 and the same 219
hold buffers. That trial stopped with the machine before its detailed
route, so its routed figures come from signoff_06, the clean-checkout run
of commit 6e31c71.

A sign-off of this working build (``make signoff THREADS=8``, from 05:01)
had passed every check up to ``macros`` when the machine stopped during
its DRC; its reports were lost with the machine, so no figure here comes
from it.
