Lairg-SPD integration
=====================

The line-card crypto ASIC places four Lairg-SPD slices, one for each 200G of
ports. Each slice is the flat hard block ``lairg_spd`` in ASAP7. The packet
parser abuts its west edge and delivers keys, the crypto scheduler takes
results across a channel at its east edge, and the register ring passes
through its north edge from one slice to the next. Clock, reset and scan
enter at the south edge. The function and the ports are specified in
"Lairg-SPD specification" and "Lairg-SPD interface".

This note describes release 1.1, commit 66fe5da. Every figure below names
the run that made it. signoff_07 is the release run: one ``make signoff``
of that commit from a clean checkout with an empty ``build/``, which built
the layout, the hand-off views and every check. Release 1.1 changes the
``clk`` tree and moves the clock pin; the function, the ports other than
the clock pin's position, the port budgets and the views' form are those of
release 1.0 (commit d55949d, signoff_04). handoff_02 is the trial of the
views counted from the pins, on release 1.0's layout. The block is not
signed off: signoff_07 ends SIGNOFF OPEN, and the items still open are
listed at the end. Every timing, power and drop figure rests on the kit's
SRAM models, which have a typical view only and are read at every corner
with a 10 % derate, so these figures are estimates.

Outline and macros
------------------

The block is a rectangle of 340.74 x 170.37 um with a core of 338.58 x
168.21 um inside margins of 1.08 um, the smallest outline that the macros
allow, as the specification's Floorplan section derives. The abstract
obstructs M1 to M7 over the whole outline, so no chip wire on those layers
may cross the block. M8 and M9 hold the block's supply grid, which the
abstract gives as ``VDD`` and ``VSS`` pins on every strap, and carry no
block signal.

The 19 SRAM macros stand in columns from west to east, as the
specification's floorplan section describes. The macros can only be
flipped, never turned. Each macro keeps a 1 um keep-out that holds no
standard-cell row, and the rows are also removed in the gaps between the
rule column pairs and above the policy table.

.. table:: Macro placement, lower-left corner in um

   ===================  ====================  =======  =====================  =============  ===========
   macros               master                x        y                      size           orientation
   ===================  ====================  =======  =====================  =============  ===========
   tree levels 1, 3, 5  ``fakeram_256x64``    16.092   1.104, 43.632, 86.160  16.72 x 42     mirrored
   tree levels 2, 4, 6  ``fakeram_256x64``    74.358   1.104, 43.632, 86.160  16.72 x 42     upright
   ``rule_a`` 0 and 2   ``fakeram_256x128``   99.306   1.104, 85.248          16.72 x 84     mirrored
   ``rule_a`` 1 and 3   ``fakeram_256x128``   137.916  1.104, 85.248          16.72 x 84     upright
   ``rule_b`` 0 and 2   ``fakeram_256x128``   159.624  1.104, 85.248          16.72 x 84     mirrored
   ``rule_b`` 1 and 3   ``fakeram_256x128``   198.234  1.104, 85.248          16.72 x 84     upright
   ``rule_c`` 0 and 2   ``fakeram_256x128``   219.942  1.104, 85.248          16.72 x 84     mirrored
   ``rule_c`` 1 and 3   ``fakeram_256x128``   258.552  1.104, 85.248          16.72 x 84     upright
   policy table         ``fakeram7_2048x39``  298.458  1.104                  20.33 x 166.6  upright
   ===================  ====================  =======  =====================  =============  ===========

A mirrored macro is flipped about its vertical axis (MY), so that its pins
face east. The south row of rule macros holds lanes 0 and 1 and the north
row lanes 2 and 3.

Pins
----

Every signal pin is a rectangle of 0.192 x 0.024 um that touches the die
edge, 0.192 um deep into the block. The positions are pin centres along the
edge, from the south-west corner.

.. table:: Pin map

   ======  =================================================  =====  ===================  ==============================
   edge    ports, in order                                    layer  span along the edge  neighbour
   ======  =================================================  =====  ===================  ==============================
   west    ``key_data[0]`` to ``[319]``, ``key_valid``,       M4     y = 2.32 to 168.01   packet parser, abutted
           ``key_ready``
   east    ``result_data[0]`` to ``[55]``, ``result_valid``   M4     y = 3.52 to 166.81   crypto scheduler, across the
                                                                                          channel
   north   ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,   M5     x = 16.57 to 90.59   the ring's previous and next
           ``ring_in_sop``, ``ring_in_data[0]`` to ``[31]``,                              slices
           ``ring_node_id[0]`` to ``[7]``,
           ``ring_out_valid``, ``ring_out_sop``,
           ``ring_out_data[0]`` to ``[31]``
   south   ``scan_en``, ``scan_in[0]`` to ``[15]``,           M5     x = 35.39 to 71.77   chip test controller
           ``scan_out[0]`` to ``[15]``
   south   ``rst_n``                                          M5     x = 95.20            chip reset
   south   ``clk``                                            M5     x = 187.26           chip clock, under the rule B
                                                                                          channel
   ======  =================================================  =====  ===================  ==============================

The west pins are about 0.52 um apart, so the parser's key pins must meet
them one for one at the abutting edge. ``ring_node_id`` is a strap that
gives each slice its own ring address. It must be stable before
``ring_rst_n`` rises and for as long as the ring is in use.

Port timing
-----------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, and the least delay outside is 0 ps. The
sign-off drives every input with a ``BUFx2_ASAP7_75t_R`` and loads every
output with 2 fF, except ``result_*`` with 8 fF and ``ring_out_*`` with
4 fF. The slack is what the block leaves inside the budget, the worst over
every path of the port group. Setup binds at SS and hold at FF, which are
the worst of the three corners for every group. The figures come from the
hand-off stage of signoff_07, which timed the final layout flat with the
same extraction as the sign-off and the committed functional SDC, stand-in
drivers included (``build/lairg_spd/reports/port_slack_<corner>.txt``).

.. table:: Port budgets and slack (signoff_07, estimates)

   ===============================  ====================  =============  ==============
   ports                            budget outside        setup at SS    hold at FF
   ===============================  ====================  =============  ==============
   ``key_data``                     400 ps input          307.2 ps       6.5 ps
   ``key_valid``                    400 ps input          90.2 ps        16.3 ps
   ``key_ready``                    450 ps output         314.4 ps       87.8 ps
   ``result_data``                  520 ps output         223.1 ps       49.3 ps
   ``result_valid``                 520 ps output         243.8 ps       78.2 ps
   ``ring_in_data``                 4.5 ns input          5073.2 ps      6.0 ps
   ``ring_in_valid``                4.5 ns input          5024.1 ps      21.5 ps
   ``ring_in_sop``                  4.5 ns input          5027.0 ps      22.0 ps
   ``ring_node_id``                 4.5 ns input          4570.9 ps      41.5 ps
   ``ring_out_data``                4.5 ns output         4952.4 ps      62.2 ps
   ``ring_out_sop``                 4.5 ns output         5011.2 ps      65.6 ps
   ``ring_out_valid``               4.5 ns output         5059.4 ps      50.1 ps
   ``scan_in``, functional mode     0.5 ns input          189.2 ps       7.6 ps
   ``scan_out``, functional mode    0.5 ns output         115.7 ps       79.3 ps
   ``rst_n``                        1 ns to the first     516.4 ps
                                    synchroniser stage
   ``ring_rst_n``                   1 ns to the first     825.6 ps
                                    synchroniser stage
   ===============================  ====================  =============  ==============

The ring ports and chain 15 count from ``ring_clk``, the others from
``clk``. In functional mode ``scan_in[15]`` and ``scan_out[15]`` have 5 ns
outside the block, and in shift mode every scan port has 5 ns. The two
resets are asynchronous, so they have no budget outside the block and no
hold check, and only the wire from the port to the first synchroniser
stage is bounded.

The Liberty views give each clocked input a setup and a hold arc and each
output one clock-to-output arc, all from the block's clock pin. They count
from the block's pins: the stand-in driver of the sign-off is taken out of
every arc, and each input pin is given instead the transition that the
driver gives it at the sign-off, which ``lairg_spd_transitions_<corner>.sdc``
beside the views states. The chip's timer therefore counts its own driver
into each pin, clock pins included, and nothing twice. The arcs hold the
block's own clock insertion delay from its clock pin, the sign-off's 5 %
cell and net derates and 10 % SRAM derate and, for an output, a table over
the load that gives the flat arrival at the sign-off load. The chip must
therefore not derate the block's arcs a second time. A clock-to-output arc
gives the latest arrival only, so a hold check at the receiver must rest on
the hold slack above rather than on the view. The stand-in driver's delay
at the clock port, which the views leave out, is 6.7 ps at ``clk`` and
18.3 ps at ``ring_clk`` at SS, 4.5 and 10.9 ps at TT, and 3.3 and 7.1 ps at
FF (handoff_02, the clock-to-output shift, measured on release 1.0's
layout and not measured again on release 1.1's, whose clock pin drives the
trunk's first buffer).
In signoff_07 every one of the 1,720 arcs of each view matched the flat
routed block timed from the pins with the sign-off's parasitics of its
corner to within 0.01 ps.

Clocks and resets
-----------------

``clk`` enters at the south edge under the rule B channel and drives a
buffered trunk along the middle of the core to a tap in every logic
channel, with the registers, clock gates and SRAM clock pins of each
channel below its tap (the specification's clocking section). Release 1.0
(commit d55949d) drove one balanced tree from the gap instead, with
``clk`` from 349 to 433 ps at SS. ``ring_clk`` enters at the north edge over the tree zone
and has its own small tree. The two clocks are asynchronous, and every
crossing inside the block goes through a synchroniser or is qualified by
one.

.. table:: Clock insertion delay (signoff_07, estimates)

   ======  ===============  =================  ==================
   corner  ``clk`` mean     ``clk`` sinks      ``ring_clk`` sinks
   ======  ===============  =================  ==================
   SS      329 ps           315.0 to 344.5 ps  95.5 to 99.7 ps
   TT      248 ps           233.9 to 260.4 ps  68.2 to 71.9 ps
   FF      201 ps           185.7 to 214.2 ps  53.0 to 56.6 ps
   ======  ===============  =================  ==================

The figures are the project's clock tree check over every sink, without
derates, with the sign-off's parasitics. At the port
registers ``clk`` arrives within 14.9 ps of their mean at SS, where the
sign-off allows 30 ps.

The insertion delays here count from the clock's edge at the port with the
sign-off's stand-in ``BUFx2_ASAP7_75t_R`` ahead of it, as the sign-off
times the block. The views count from the pin instead, so they hold these
figures less that driver's delay, given under Port timing; a chip clock
whose transition at the pin differs from the one stated beside the views
moves the first tree stage a little.

``rst_n`` enters at the south edge in the gap west of the rule columns, and
``ring_rst_n`` at the north edge beside ``ring_clk``. Both are active low
and asserted asynchronously, and each is synchronised into its own domain.
Every flip-flop resets synchronously, so each clock must run while its
reset is low. Each reset input must stay low for at least 40 ns, four ring
cycles.
Neither reset clears a table. What leaves and what is accepted around a
reset, power-up, and the frames that software must rewrite after a reset
are given in the Lairg-SPD interface, Resets.

Scan
----

Every flip-flop is on one of 16 chains, which are stitched after placement.
No chain mixes clocks or ends on the first stage of a synchroniser.

.. table:: Scan chains (signoff_07)

   ===============================  ============  =====
   chains                           clock         flops
   ===============================  ============  =====
   0, 2, 3, 5, 6, 8, 9, 11, 12, 14  ``clk``       432
   1, 4, 7, 10, 13                  ``clk``       431
   15                               ``ring_clk``  75
   ===============================  ============  =====

To shift, the tester holds ``scan_en`` high, holds the functional inputs
steady and runs both clocks at 100 MHz. A full load takes 432 shift cycles.
``scan_en`` holds every SRAM chip enable low and opens every clock gate, so
a shift reads and writes no SRAM table and every flop is clocked, the root
table's included. What must follow a shift is given in the Lairg-SPD
interface, Scan. The scan flops drive their chains from an inverting
output, so the bit seen at ``scan_out`` may be the inverse of the bit
shifted in, as the chain's netlist gives it. The functional outputs carry no meaning while
``scan_en`` is high. In signoff_07 the shift simulation of the routed
netlist passed through all 16 chains.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The grid has rails on
M1 and M2 along the rows, straps on M5 and M6 that also land on the
macros' M4 supply pins, and a mesh on M7, M8 and M9. The chip feeds it
through M9.

The widths and pitches are derived in the specification's Power and IR
drop section.

.. table:: Supply grid, as the power grid script builds it

   =====  ==========  ==========================================  ===========================
   layer  direction   width                                       pitch of each rail
   =====  ==========  ==========================================  ===========================
   M1     horizontal  0.018 um, on the cell rows                  0.54 um
   M2     horizontal  0.018 um, on the cell rows                  0.54 um
   M5     vertical    0.12 um                                     5.4 um
   M6     horizontal  0.288 um                                    5.4 um
   M7     vertical    0.544 um                                    10.8 um
   M8     horizontal  1.8 um                                      6.0 um
   M9     vertical    four 2 um straps 5 um apart in one column   50 um
   =====  ==========  ==========================================  ===========================

The chip's bumps are taken to lie on a 50 um grid for each rail, with
``VSS`` at x = 0, 50, 100 um and ``VDD`` 25 um east of them, in rows at
y = 25, 75 and 125 um, and each bump's 16 um pad over the M9 straps of its
rail beneath it. The M9 columns stand under these bump columns. The
``VSS`` column at x = 0 lies on the west edge and has three straps,
starting at the core's edge.

.. table:: Power and drop (signoff_07, estimates)

   ==========================  ===============================================
   figure                      value
   ==========================  ===============================================
   workload power at TT        109.8 mW, of which about 92 mW in the SRAMs
   clock network, workload     6.41 mW
   static drop on ``VDD``      0.61 %, 4.27 mV, against 2 %
   static drop on ``VSS``      0.66 %, 4.60 mV, against 2 %
   ==========================  ===============================================

The drop takes 2 mW for every macro on top of the workload's power, with
ideal supplies at the bump sites, and is worst beside the tree banks and
the first rule pair. The chip's own drop to the bumps adds to the block's.

Hand-off views
--------------

``make handoff`` builds every stage from a checkout to GDS and then the
views in ``build/lairg_spd/handoff``. Its first step, ``make release``,
runs the release set-up script ``flow/setup_release.sh``, which copies the
ASAP7 platform under ``build/`` without the withdrawn 256x256 shape, so
that any reference to it fails. ``make signoff`` builds the same views and
then runs the whole sign-off.

.. table:: View set

   ================================  ===================================================
   file                              content
   ================================  ===================================================
   ``6_final.gds``                   layout
   ``lairg_spd.lef``                 abstract: outline, signal pins, supply pins on M8
                                     and M9, obstructions on M1 to M7
   ``lairg_spd_SS.lib``,             timing views at SS, TT and FF, each written in its
   ``lairg_spd_TT.lib``,             own session
   ``lairg_spd_FF.lib``
   ``lairg_spd_SS.spef``,            parasitics of the routed block, one extraction read
   ``lairg_spd_TT.spef``,            at every corner, since the kit has one rule set
   ``lairg_spd_FF.spef``
   ``lairg_spd.v``                   scan-inserted netlist
   ``lairg_spd_power.v``             the same netlist with supply connections
   ``lairg_spd_transitions_SS.sdc``  input transitions at each pin under which the
   ``..._TT.sdc``, ``..._FF.sdc``    views of that corner were written
   ``func.sdc``, ``shift.sdc``       constraints of the functional and shift modes
   ``setup_release.sh``              release set-up script
   ================================  ===================================================

The parasitics are extracted with the kit's rule file and the sign-off's
cut resistances, and in handoff_01 they were identical to the sign-off's
own extraction.

The rule memory was rebanked onto the 256x128 shape at the same 256-word
depth and one-cycle read, so the latency is unchanged. The withdrawn
256x256 shape is referenced nowhere.

.. table:: Memory map

   ==================  ======================  =====  ==========================================================
   table               macro                   count  organization
   ==================  ======================  =====  ==========================================================
   root                flip-flops              16x29  one root node for each policy instance, the 29 bits a
                                                      node uses
   tree levels 1 to 6  ``fakeram_256x64``      6      one bank for each level, 256 nodes of 64 bits
   rules, part A       ``fakeram_256x128``     4      ``rule_a[0..3]``, source prefix of lanes 0 to 3
   rules, part B       ``fakeram_256x128``     4      ``rule_b[0..3]``, destination prefix of lanes 0 to 3
   rules, part C       ``fakeram_256x128``     4      ``rule_c[0..3]``, lengths, port ranges, protocol, policy
                                                      index and valid (101 of 128 bits)
   policy              ``fakeram7_2048x39``    1      2,048 entries, 2032 to 2047 the instance defaults
   ==================  ======================  =====  ==========================================================

Rule slot *s* is word *s*/4, lane *s* mod 4, and one word of 1,536 bits is
read from the 12 rule macros at one address.

Open items
----------

Release 1.1 is not signed off: signoff_07 ends SIGNOFF OPEN with every
check passed but the DRC deck's markers at the SRAM pins and the die area
goal.

.. table:: Open items (signoff_07)

   ==========================  ==================================================================
   item                        figure and cause
   ==========================  ==================================================================
   DRC at the SRAM pins        496 M4.S.2 and 260 M4.W.5 markers in the windows drawn, every
                               one on the M4 pin shapes of the kit's SRAM abstracts, which no
                               routing can move. The sign-off check counts them, and a check of
                               the project fails on any marker off those shapes.
   die area                    58,052 um2 against a 52,574 um2 goal, since no lower core holds
                               the policy table and the two rows of rule macros
   utilization                 51.5 % of the core after routing and 48.8 % at the floorplan,
                               against 53 %, since the netlist is smaller than planned
   hold margin                 +5.51 ps at FF, +9.08 ps at TT and +14.84 ps at SS, little margin
                               for a hierarchy or for other SRAM views
   hold buffers                2,334 register-launched against a goal of 2,157 and 1,437 on port
                               paths against 1,294; the SRAM inputs' 50 ps hold and the
                               ``key_data`` budget keep them
   three rule lanes            the fallback setting is not built, and the RTL rejects it
   view checks                 the Liberty views are compared with the project's own flat timing,
                               which shares their arc definition; no other timer has read them
   mutant survivor             one inverted node bit that a tree bank stores and nothing reads,
                               which no test at the ports can see
   ==========================  ==================================================================
