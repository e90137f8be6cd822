Lairg-SPD specification
=======================

Lairg-SPD is the security policy lookup slice of the line-card crypto ASIC.
It takes a 320-bit key from the packet parser every two cycles, walks a
decision tree of a root stage and six levels, compares up to eight rules in
priority order, reads the policy of the first rule that matches and returns
a 56-bit result to the crypto scheduler exactly 23 cycles after the key was
accepted. The chip has four slices, one for each 200G of ports.

Tables are written over the line card's register ring, which runs on its own
100 MHz clock and passes through every slice. A write never stalls a lookup
beyond one key slot, and a lookup sees a table entry either wholly before or
wholly after its write.

The block is one flat level, ``lairg_spd``, built in ASAP7 for a 1.0 GHz core
clock. The ports and the ring frames are specified in the interface
specification, "Lairg-SPD interface". This document gives the function, the
formats, the pipeline, the resets, the floorplan and clocking, and the main
sizes and margins.

Lookup function
---------------

The key holds the IPv6 5-tuple (IPv4 as ``::ffff:a.b.c.d``), a 4-bit policy
instance select and a 16-bit tag that is returned with the result.

.. table:: Key fields

   =========  ========  ==========================================
   bits       width     field
   =========  ========  ==========================================
   127:0      128       source address
   255:128    128       destination address
   271:256    16        source port
   287:272    16        destination port
   295:288    8         protocol
   299:296    4         policy instance select
   315:300    16        tag
   319:316    4         reserved, never read
   =========  ========  ==========================================

Nibble *n* of the key is ``key[4n+3:4n]``. Nibbles 0 to 74 cover the 5-tuple
and the instance select. A nibble index of 75 to 127 reads as zero, so the
tag and the reserved bits can never steer the walk.

The walk starts at the root node of the key's policy instance. Each inner
node takes up to two cuts of the key and adds them to a child base to give
the address of a child in the next level's bank. The walk ends at a leaf,
which names up to eight rules. A leaf that is reached before level 6 is
carried through the remaining levels without reading their banks. An inner
node read from level 6 ends the walk as a leaf with no rules.

The rules are tried in order, and the first rule that matches gives the
11-bit policy index. A rule matches when it is valid and

* the source address agrees with the rule's source prefix in at least the
  prefix length's leading bits (bit 127 first),
* the destination address agrees likewise with the destination prefix,
* the source port and the destination port each lie in the rule's
  inclusive range (low not above port, port not above high, unsigned),
* the protocol equals the rule's protocol, or the rule's protocol wildcard
  is set.

A prefix length of 0 matches every address. A prefix length above 128 never
matches. A range whose low bound is above its high bound never matches.

When no rule matches, including a leaf with a count of 0, the result is a
miss. A miss reads policy entry 2032 plus the instance select, which holds
that instance's default policy, and clears the hit flag. A hit reads the
entry named by the winning rule's policy index, which can be any of the
2,048 entries.

The result carries the policy entry unchanged, the key's tag and the hit
flag.

.. table:: Result fields

   =======  ======  =================================================
   bits     width   field
   =======  ======  =================================================
   38:0     39      policy entry: action in 38:37, SA handle in 36:0
   54:39    16      tag, copied from key bits 315:300
   55       1       hit flag, 1 when a rule matched
   =======  ======  =================================================

The action codes are 0 (bypass), 1 (discard) and 2 (protect). Code 3 is
reserved. The block passes the entry through and never decodes it.

Tables
------

.. table:: Tables and their memories

   ==========  ==============  ============================  ====================
   table       entries         memory                        entry
   ==========  ==============  ============================  ====================
   root        16              flip-flops, 16 x 29           node
   level 1-6   256 each        one ``fakeram_256x64`` each   node
   rule        1,024 slots     12 ``fakeram_256x128``        rule, 384 bits
   policy      2,048           one ``fakeram7_2048x39``      policy entry
   ==========  ==============  ============================  ====================

A table entry is undefined until it is written, and neither reset clears one,
the root table included. Every node store, the root table and the six banks
alike, keeps only bit 63 and bits 27:0 of a node, because the other bits are
ignored; the banks store the whole word, and the root table 29 bits. Software must write every entry that a lookup can
reach before it sends keys that reach it.

Node format
~~~~~~~~~~~

A node is 64 bits. Bit 63 tells a leaf (1) from an inner node (0).

.. table:: Inner node (bit 63 = 0)

   =======  ======  ============================================
   bits     width   field
   =======  ======  ============================================
   6:0      7       cut 0 nibble index
   9:7      3       cut 0 width, 0 to 4
   16:10    7       cut 1 nibble index
   19:17    3       cut 1 width, 0 to 4
   27:20    8       child base
   62:28    35      ignored, written as zero by software
   =======  ======  ============================================

.. table:: Leaf (bit 63 = 1)

   =======  ======  ============================================
   bits     width   field
   =======  ======  ============================================
   3:0      4       rule count, 0 to 8
   11:4     8       rule word address 0
   19:12    8       rule word address 1
   27:20    8       rule word address 2
   62:28    35      ignored, written as zero by software
   =======  ======  ============================================

A cut of width *w* takes the *w* most significant bits of its nibble, that
is ``nibble[3:4-w]``, and a width of 0 takes nothing. A width field of 5 to 7
is taken as 4. The field of cut 0 forms the upper part of the child offset
and the field of cut 1 the lower part, so the offset is
``(field0 << w1) | field1``. The child address is the child base plus the
offset, modulo 256. A node therefore has at most 256 children.

For example, take an inner node with cut 0 at nibble 3, width 2, cut 1 at
nibble 10, width 1, and a child base of 0x40. For a key whose nibble 3 is
``0110`` and whose nibble 10 is ``1011``, field 0 is ``01``, field 1 is
``1``, the offset is ``011`` (3) and the child address is 0x43. With cut 1 at
width 0 the same key gives offset 1 and child 0x41.

A rule count of 9 to 15 is taken as 8. With four rules to a word (see
``RULE_LANES`` below), rule *i* of a leaf, for *i* below the count, is lane
``i mod 4`` of the word at rule word address ``i / 4``. Word address 2 is not
read with four lanes.

Rule format
~~~~~~~~~~~

Rule slot *s* is lane ``s mod 4`` of word ``s / 4``. A rule is 384 bits,
held in three parts at the same address of three macros: part A in
``rule_a[lane]``, part B in ``rule_b[lane]`` and part C in ``rule_c[lane]``.

.. table:: Rule parts

   ======  =========  ================================================
   part    bits       field
   ======  =========  ================================================
   A       127:0      source prefix
   B       127:0      destination prefix
   C       7:0        source prefix length, 0 to 128
   C       15:8       destination prefix length, 0 to 128
   C       31:16      source port low bound
   C       47:32      source port high bound
   C       63:48      destination port low bound
   C       79:64      destination port high bound
   C       87:80      protocol
   C       88         protocol wildcard, 1 matches any protocol
   C       99:89      policy index
   C       100        valid
   C       127:101    stored as zero, whatever the frame carries
   ======  =========  ================================================

Policy format
~~~~~~~~~~~~~

A policy entry is 39 bits: the action in bits 38:37 and the SA handle in
bits 36:0. Entries 2032 to 2047 are the default policies of instances 0 to
15. They are ordinary entries and a rule may name them too.

Rule lanes
~~~~~~~~~~

``RULE_LANES`` sets the rules compared per word. The block is built with 4.
The value 3 is supported as a fallback: a word then holds three rules (nine
rule macros), the memory holds 768 slots, a leaf reads three words, and the
block takes one key every three cycles. The leaf format and the latency are
the same for both values. The trial synthesis with 4 lanes gave 22,252
cells, well below the planned 48,000, so 4 was kept: three lanes would only
take the block further from its planned size. The three-lane setting is not
built, and the RTL rejects it at elaboration.

Pipeline
--------

Counting rule
~~~~~~~~~~~~~

A key is accepted at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` were both high in the cycle before. Call that edge 0. Edges are
counted from there, and edge *n* is the *n*-th rising edge after it. The
result register loads at edge 23, so ``result_valid`` is high and
``result_data`` holds the result in the cycle after edge 23, for exactly one
cycle. The latency L is 23 cycles, at most 24 by the requirements, and it
never varies.

After an accepted key, ``key_ready`` is low for one cycle, so the block takes
at most one key every two cycles. The pipeline never stalls, and
``result_valid`` has no backpressure.

Stage map
~~~~~~~~~

.. table:: Stage map, four lanes

   ============  ===============================================================
   edge          work
   ============  ===============================================================
   0             key registered at the west edge
   1             root node of the key's instance registered
   2, 3          level 1 bank address sampled, level 1 node registered
   4 to 13       levels 2 to 6, two edges a level (level *k*: 2k and 2k+1)
   14            rule word 0 address sampled by all 12 rule macros
   15            word 0 registered at the macro outputs, word 1 address sampled
   16            word 0 partial results registered in the part columns,
                 word 1 registered at the macro outputs
   17            word 0 lane matches registered in the merge zone,
                 word 1 partial results registered
   18            word 1 lane matches registered
   19            first match chosen among the eight rules
   20            policy address sampled by the policy macro
   21            policy entry registered at the table
   22            result assembled
   23            result registered at the east edge
   ============  ===============================================================

A partial result is the leading-match count (0 to 128) of each prefix, in
the part A and part B columns, and the port, protocol and valid checks, in
the part C column. A lane match combines them with the prefix lengths and
with the rule's position below the leaf's count. The source prefix meets
the key only in the part A column, the destination prefix only in part B,
and the ports and protocol only in part C, so each column reduces its 512
macro bits to a few bits a lane before anything crosses the block.

With three lanes, word 2 is read at edge 16, edge 19 holds its lane matches,
and the first-match choice shares edge 20 with the policy address.

A valid bit travels with each key through the stages. Each key stage is a
clock-gated register bank that loads from the stage behind it exactly when
that bit reaches it, once per key, whatever gap follows the key. No stage
holds a key longer than it needs, and no key stage reads another key's
fields.

Table writes
------------

Frames and words
~~~~~~~~~~~~~~~~

Software writes one table entry with one ring frame: a header word that
names the node, the table and the entry, followed by the entry's data words.
The frame format and every outcome for malformed frames are in the interface
specification.

The ring side passes every word from ``ring_in`` to ``ring_out`` through one
register stage. Words addressed to this slice (a header whose node field
equals ``ring_node_id``, and the data words that follow it up to the next
header) are handed to the core one at a time. The ring side loads the word
into a holding register and toggles a request, which the core samples
through a three-stage synchroniser. The word stays in the holding register
until the next ring edge, ten core cycles later, and the core takes it
within five.

Assembly and tokens
~~~~~~~~~~~~~~~~~~~

The core assembles an entry in an assembly buffer. When the entry is
complete it is copied, with its table and index, into the holding register
of its class, and the assembly buffer is free for the next frame at once.

.. table:: Holding registers

   ========  ======  ======================  =================================
   class     bits    tables                  place
   ========  ======  ======================  =================================
   node      64      root, levels 1 to 6     tree zone
   rule      384     rule                    split over the three part columns
   policy    39      policy                  beside the policy table
   ========  ======  ======================  =================================

The core then takes one key slot for a write token. It holds ``key_ready``
low in one cycle in which a key could otherwise have been accepted, and the
token enters the pipeline at the following edge, carrying its table and
index. A slot, of a key or a token, is never taken at two consecutive edges,
so a token costs two cycles of key throughput.

The token writes its table from the holding register when it reaches that
table's read stage: the root table at edge 1 of its slot, level *k* at edge
2k, the rule macros at edge 14 (the word 0 cycle of its own slot, which no
key uses) and the policy table at edge 20. The rule write stores all 384
bits of the rule in the three macros of its lane in one cycle. The write
releases the holding register.

A lookup accepted before the token's slot sees the old entry at every level,
and one accepted after it sees the new entry. A read and a write never meet
on a macro, because every macro is touched by one slot at one fixed edge.

Software changes a subtree by writing new nodes to free entries and
switching the parent or root entry last. Frames reach the core in ring order
and their tokens enter the pipeline in the same order.

Holding-register margin
~~~~~~~~~~~~~~~~~~~~~~~

The shortest frame is three ring words, 30 core cycles, and a token waits at
most two cycles for its slot and writes within 21 edges of it. Each holding
register is therefore free again 23 cycles after its entry completes, before
the next entry of its class can complete, and the ring is never held up. An
assertion in the write assembler checks that a holding register is never
loaded while its token is waiting or in flight, in every bench run.

The macros' write-data pins therefore have no hold check, in either mode. A
holding register never loads at an edge at which its macro writes, and a
scan shift holds every write enable low, so the write data is steady at
every edge that stores it. Address, chip enable and write enable keep their
hold check, and the write data keeps its one-cycle setup. A formal proof on
the RTL (formal_01) shows the write data steady at every edge with a write
enable high, with both resets and ``scan_en`` free once the resets have
first been released, for ring edges at least nine core cycles apart. With
ring edges seven core cycles apart it fails, since a three-word policy frame
then completes before the previous policy token has written.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Both are active
low, asserted asynchronously by the chip and synchronised into their own
domain. Flip-flops use synchronous reset, because no ASAP7 scan flop has an
asynchronous one, so each clock must run while its reset is asserted. Each
domain also sees the other's internal reset through a synchroniser.

Core reset
~~~~~~~~~~

A core reset ends every lookup in flight without a result once the third
stage of the reset synchroniser asserts, two to three core cycles after
``rst_n`` falls. A result due at that edge or before still leaves. After it,
``result_valid`` stays low until a key accepted after the reset reaches the
result register. ``key_ready`` is cleared from the second stage of the
three-stage reset synchroniser, one cycle before the pipeline is cleared
from the third, and is released with the third. No key is therefore
accepted at an edge that clears the pipeline.

Every table entry that has not been written is lost: the partial entry, the
holding registers and the tokens in flight. The ring side drops the words
for this slice from the ring cycle in which it sees the core reset until the
first header after it sees the reset end, so the core never resumes in the
middle of a frame. Forwarding to ``ring_out`` goes on throughout.

Ring reset
~~~~~~~~~~

A ring reset silences ``ring_out`` and clears the ring side, and the
ring-side request toggle is cleared one ring cycle after the ring's internal
reset asserts, so the core sees the ring reset at least 6 ns before the
toggle moves. While the core is in reset or sees the ring in reset, its edge
detector follows the synchronised toggle and captures nothing, so neither
reset can make or repeat a word. The core drops its partial entry, entries
already in a holding register are written, and words are handed over again
from the next header for this slice.

After a ring reset, ``ring_out_valid`` stays low until the next word with
``ring_in_sop`` set arrives, which is forwarded with every word after it. A
reset slice therefore never sends the tail of a frame without its header to
the slices downstream.

Minimum length and rewrite window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset input must stay low for at least 40 ns, four ring cycles at
100 MHz. The
core's own synchroniser asserts within three core cycles, and the ring's
within three ring cycles. A low time of four ring cycles gives the other
domain's two-stage synchroniser at least two ring edges with the internal
reset asserted, and the core clears its pipeline in the first core edge
after its third stage asserts.

Software can't see which entries a reset lost, so it rewrites the frames
that the Lairg-SPD interface names under Resets, against the rewrite window
given there. Frames that end before the window or begin after it are
written normally. The five ring edges at each end of the window come from
the longest path of a word into a table: the ring register, the
holding register and request (one ring cycle), the synchroniser and capture
(five core cycles), the slot and token (23 core cycles), 4 ring cycles in
all, and on the other side from the other domain's synchroniser, which sees
the reset end up to four ring cycles after the input rises. The fifth edge
is margin for a metastable first stage. A ring reset also loses every frame
for any slice that had a word in this slice's input register while it was
reset, so the same window, read the same way, applies to the slices
downstream.

Microarchitecture
-----------------

One module per file in ``rtl/``. SRAMs, clock gates and synchronisers stand
behind wrapper modules.

.. table:: Modules

   ==========================  ==============================================
   module                      function
   ==========================  ==============================================
   ``lairg_spd``               top: ports, units, clock gates per stage
   ``lairg_pkg``               widths, table codes, field positions
   ``lairg_key_entry``         west key register, ``key_ready``, slot choice
   ``lairg_root_stage``        16-entry root table and root selection
   ``lairg_tree_level``        one level: key stage, cut, address, bank, node
   ``lairg_rule_prefix``       part A or B column: leading-match counts
   ``lairg_rule_fields``       part C column: ports, protocol, valid
   ``lairg_rule_merge``        lane matches and first-match choice
   ``lairg_policy_stage``      policy address, table, result registers
   ``lairg_ring_node``         ring domain: forwarding, node match, handover
   ``lairg_write_assembler``   core side of writes: capture, assembly,
                               holding registers, token request
   ``lairg_reset_sync``        reset synchroniser with early and late stages
   ``lairg_sync``              multi-stage synchroniser
   ``lairg_clock_gate``        ICG wrapper with test enable
   ``lairg_sram_*``            macro wrappers, chip enable held low in scan
   ==========================  ==============================================

``scan_en`` holds every SRAM chip enable low and opens every clock gate, so
a scan shift neither reads nor writes an SRAM table. What must follow a
shift is given in the Lairg-SPD interface, Scan. The scan chains themselves
are stitched after placement and ordered on the clock tree after the tree
stage, so that consecutive flops share a leaf buffer wherever they can.

Floorplan
---------

The die is 340.74 x 170.37 um, twice as wide as tall, with a core of
338.58 x 168.21 um and margins of 1.08 um, four rows, since rows start on the
0.27 um row grid from the die's edge. The core height is set by the two
84 um rows of rule macros and the 0.048 um between them, 168.05 um, rounded
up to 623 whole rows. The 166.6 um policy table fits under it. Every macro
can only be flipped, never turned, in a FinFET process, so no smaller
outline holds the rule columns.

.. table:: Zones, west to east

   ================  =======  =======================================================
   zone              width    contents
   ================  =======  =======================================================
   key entry         15 um    key input registers, root table
   tree              75 um    banks 1, 3, 5 stacked and mirrored to face east,
                              banks 2, 4, 6 stacked facing west, two rows apart
                              within a stack, level logic and key
                              stages in the channel between; ring logic, write
                              assembler and node holding register above the stacks
   gap               8.2 um   key field buses turn east; reset pin on the south edge
   rules             176 um   part A, B and C column pairs facing 22 um channels,
                              5 um between pairs, rows at the north and south edges
   merge             23.2 um  lane merge, first-match choice, policy address,
                              policy holding register
   policy, result    41 um    policy table upright with its pins facing west;
                              result registers and output buffers
   ================  =======  =======================================================

The zones add up to the 338.6 um core, with 20.7 um east of the policy table. Horizontal wires cross the macro
columns on M5 to M7, since the macros block M1 to M4. The key field buses,
the lane results and the rule holding register's data are the main
crossings, about 400 tracks against some 2,600 that M6 offers over a column.

Clocking
--------

``clk`` enters on the south edge under the channel of rule part B, in the
middle of the block, and is distributed over a buffered trunk to one tap in
every logic channel. A root buffer at the pin drives a riser to the middle
of the core, where two arm drivers stand side by side. The west arm runs
along the middle of the core to the taps of the B channel, the A channel,
the gap, the tree channel and the key entry strip, and the east arm to the
taps of the C channel, the merge zone and the result zone. The 5 um gaps
between the column pairs hold no register and get no tap. Each arm
is a single net, since its wire costs about 8 ps per 60 um at SS where a
buffer stage costs about 25 ps. The trunk nets take double spacing. The
tree script finds the core, the macros and the channels by query: a channel
is the core between two columns of macros, and a tap stands in the middle
of its channel at half height, so no trunk buffer, tap or gate stands on a
macro.

Every sink belongs to the tap of its own channel. Below each tap one buffer
feeds the channel's free registers, whose tree the tree builder makes, and
each clock gate whose registers lie in the channel stands beside the tap. A
gate whose registers spread over several channels is cloned once for each
further channel. A clone keeps the gate's enable and test enable, so every
register keeps its enable, and the function, the latency and scan are
unchanged. The gates take the LVT cell of the clock buffers, in a drive that
follows their load after the tree is built. The tree builder would give the
SRAMs a tree of their own, clocked well before the registers, so their
clock pins are taken off before the build. Each SRAM then gets a leaf
buffer in the channel at its clock pin, fed by one buffer beside the tap
for the SRAMs of that channel.

A balancing step follows at SS and FF together. From the top down, a branch
whose sinks all arrive early at both corners gets a delay buffer at its
input, a branch whose sinks are all late at FF but not early at SS gets a
stronger driver, and any other branch is split into its children, against
the 98th percentile of the sink arrivals at each corner. The goal is 30 ps
of skew over every ``clk`` sink at SS and at FF on the routed layout.

The insertion delay has a floor set by the pin's distance to the farthest
sink. From the pin at x = 187.3 um the farthest registers are those of the
key entry strip near the north-west corner, about 186 um west and 169 um
north, 355 um of Manhattan distance (from the gap, where the pin stood in
release 1.0, the farthest were the result registers, about 410 um away). A
buffered line on M6 and M7 covers about 100 um for each 35 ps at SS, one
buffer stage and its wire, so the distance alone costs about 125 ps. The
6,494 ``clk`` sinks then need about four levels of fan-out below the taps,
each a buffer or gate stage of about 25 ps, another 100 ps. The floor is
therefore about 225 ps at SS. The trunk's own riser and arm drivers, and
the delay that the balancing step adds to near channels to match the far
ones, come on top of it.

``ring_clk`` enters on the north edge and has its own small tree. The two
clocks are asynchronous. Every crossing goes through a synchroniser or is
qualified by one, and its delay is bounded at 1 ns.

Each key stage has its own clock gate, enabled by the valid bit that reaches
it. The gate's test enable is ``scan_en``.

Test
----

Every flip-flop is scanned in 16 chains. Chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``, and no chain mixes clocks or ends on the first
stage of a synchroniser. In ``shift`` mode both clocks run at 100 MHz.

Sizes and margins
-----------------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The macros cover 24,454 um2: six 16.72 x 42 um tree banks (4,213 um2),
twelve 16.72 x 84 um rule macros (16,854 um2) and the 20.33 x 166.6 um policy
table (3,387 um2). At the RTL freeze the synthesized cells and the macros
cover 27,351 um2, which at 53% starting utilization would need a core of
322.3 x 160.1 um and a die of 324.3 x 162.1 um (52,574 um2). That core is
lower than the policy table and than the two rows of rule macros, so the
outline is the smallest one that the macros allow, 58,052 um2 of die, and
the utilization and the die area are listed misses with their figures. No
logic is added and no macro is turned to reach 53%.

The trial netlist is smaller than planned: 22,252 cells at synthesis and
about 24,300 with taps and repair buffers after placement, with 4,118 um2 of
standard cells. The corrected planned size is therefore about 24,000 cells,
and the size ceiling of the sign-off limits, 48,000 cells, is twice that.
The plan's figure of 48,000 assumed far more logic per rule lane than the
column structure needs, since each column reduces its 512 macro bits to a
few bits a lane next to the macros.

Timing budgets
~~~~~~~~~~~~~~

All budgets are at the slow corner (SS, 0.63 V, 100 C).

.. table:: Budgets

   ====================================  ============================================
   path                                  budget
   ====================================  ============================================
   register to register                  1,000 ps less 30 ps uncertainty, 5% derate
   SRAM clock to output                  218 ps typical, 240 ps with the 10% derate
   level step (node, cut, add, address)  about 650 ps
   key input to first register           600 ps less uncertainty
   last register to result port          480 ps less uncertainty
   ``key_ready`` register to port        550 ps less uncertainty
   ring ports                            5.5 ns of the 10 ns ring period
   crossings                             1 ns, without clock latency
   ====================================  ============================================

The ring clock's 300 ps is taken as setup uncertainty, the jitter between
edges a period apart. Its hold uncertainty is the core's 8 ps, because both
edges of a hold check come from one edge of one clock. In ``shift`` mode both
clocks run at 10 ns with 30 ps and 8 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M8 and M9 carry only the supplies. The static drop
is held to 2% of the supply on each rail, taking 2 mW for every macro on top
of the workload's power. The chip's bumps are assumed on a 50 um grid for
each rail, with the VDD and VSS grids 25 um apart (VSS at x = 0, 50, 100 um
and VDD at x = 25, 75, 125 um, in rows at y = 25, 75 and 125 um). Each
bump's 16 um pad lies over the M9 straps of its rail beneath it, and the
sign-off configuration lists feed points every 2 um along each of them under
the pad.

The grid is sized from the current that it carries. The workload draws
110.5 mW at 0.7 V (signoff_02), 91.8 mW of it in the 19 macros at about
4.8 mW each, so each rail carries 158 mA through its 21 bumps, and 2% of the
supply is 14 mV. Spread over the die that is 2.7 uA/um2. A tree bank draws
about 9.8 uA/um2 and a rule macro 4.9 uA/um2, the logic between them well
under 1 uA/um2. The drop along each layer is estimated for a strap that
collects a uniform current density J over its share of the area, and the
sheet resistances are those of the extraction, 0.40 ohm a square on M7 to M9
and 0.38 on M6.

.. table:: Supply grid

   ======  ==========  ========  ==============  =============================  =========
   layer   direction   width     pitch per rail  carries current                drop at J
   ======  ==========  ========  ==============  =============================  =========
   M9      vertical    4 x 2 um  50 um           along a bump column, 37 um     4.8 mV
                                                 from the top pads to the edge
   M8      horizontal  1.8 um    6.0 um          up to 25 um sideways to the    1.1 mV
                                                 M9 of its rail
   M7      vertical    0.544 um  10.8 um         up to 3 um to an M8 strap      0.1 mV
   M6      horizontal  0.288 um  5.4 um          up to 5.4 um to an M7 strap    0.3 mV
   M5      vertical    0.12 um   5.4 um          into the macros' M4 pins       small
   M1, M2  rails       0.018 um  0.54 um         the cells' current             small
   ======  ==========  ========  ==============  =============================  =========

Each M9 column is a bundle of four 2 um straps, 5 um apart and centred on its
bump column, since the deck allows no M9 or M8 wire wider than 2 um. The VSS
column at the west edge keeps three straps between the core's edge and the
first VDD bundle. The sum at the average density is about 6.5 mV or 0.9%,
midway between two columns of a rail at the north edge, and more over the
tree banks and the rule macros. On the routed database of route_05 the
sign-off's drop check read 5.37 mV (0.77%) on VDD and 5.46 mV (0.78%) on
VSS, both worst beside the tree banks and the first rule pair (x = 98 to
117 um, y = 97 to 101 um). The M9 bundles cover a third of the die and the
M8 straps 60%, which no signal needs, and the M7 straps take 10% of that
layer.

Logic is mapped to LVT and RVT cells, and SLVT cells are used only by timing
repair, for at most 35% of the cells.
