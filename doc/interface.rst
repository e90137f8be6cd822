Lairg-SPD interface
===================

This is what a user of the block sees at its ports: the key and result
streams on the core clock, the register ring on its own clock, the resets
and the scan ports. The function behind the ports, the table formats and
the latency are given in the Lairg-SPD specification.

Ports
-----

.. table:: Ports

   ======  ====================  ===  =====  ==========  ============================================
   edge    port                  dir  width  clock       description
   ======  ====================  ===  =====  ==========  ============================================
   west    ``key_valid``         in   1      clk         a key is offered
   west    ``key_data``          in   320    clk         the key
   west    ``key_ready``         out  1      clk         the block takes a key at the next edge
   east    ``result_valid``      out  1      clk         one result, one cycle, no backpressure
   east    ``result_data``       out  56     clk         the result
   north   ``ring_clk``          in   1                  ring clock, 100 MHz
   north   ``ring_rst_n``        in   1                  ring reset, active low, asynchronous
   north   ``ring_in_valid``     in   1      ring_clk    a ring word is present
   north   ``ring_in_sop``       in   1      ring_clk    the word is a frame header
   north   ``ring_in_data``      in   32     ring_clk    the word
   north   ``ring_out_valid``    out  1      ring_clk    forwarded word present
   north   ``ring_out_sop``      out  1      ring_clk    forwarded header flag
   north   ``ring_out_data``     out  32     ring_clk    forwarded word
   north   ``ring_node_id``      in   8      static      this slice's ring address, a strap
   south   ``clk``               in   1                  core clock, 1.0 GHz
   south   ``rst_n``             in   1                  core reset, active low, asynchronous
   south   ``scan_en``           in   1      static      0 in operation, 1 to shift the scan chains
   south   ``scan_in``           in   16     clk, ring   chain inputs, chain 15 on ``ring_clk``
   south   ``scan_out``          out  16     clk, ring   chain outputs, chain 15 on ``ring_clk``
   ======  ====================  ===  =====  ==========  ============================================

Key bits 319:316 are reserved and never read. ``scan_in`` is read only
through the stitched chains, and ``scan_out`` is driven low in the RTL and by
the last flop of each chain in the netlist. ``ring_node_id`` must be stable
from before ``ring_rst_n`` rises and for as long as the ring is in use.

Key port
--------

A key is accepted at a rising edge of ``clk`` at which ``key_valid`` and
``key_ready`` were both high in the cycle before. ``key_data`` is sampled at
that edge only, so the parser may change or withdraw an offered key while
``key_ready`` is low. ``key_ready`` comes straight from a register.

``key_ready`` is low

* in the cycle after a key is accepted,
* in the cycle in which a write token takes a slot, and in the cycle after
  it (see the specification's Table writes),
* while the core is in reset, from the third core edge that samples
  ``rst_n`` low until the fourth that samples it high (see Resets),

and it is high in every other cycle.

With ``key_valid`` held high and no table writes, a key is accepted every
second cycle, 500 million lookups a second.

Result port
-----------

For a key accepted at edge 0, ``result_valid`` is high in the cycle after
edge 23 and low in the cycle before and after it, and ``result_data`` holds
the result in that cycle. Results leave in the order the keys were
accepted. Between results ``result_data`` holds no meaningful value and
must not be read.

.. table:: Result

   =======  ======  =================================================
   bits     width   field
   =======  ======  =================================================
   38:0     39      policy entry: action in 38:37, SA handle in 36:0
   54:39    16      tag, key bits 315:300
   55       1       hit flag
   =======  ======  =================================================

A result due at or before the third core edge that samples ``rst_n`` low
still leaves and is correct. No later result leaves, so none that is due
more than three core cycles after ``rst_n`` falls.

Ring
----

The ring is a daisy chain of 32-bit words with a valid and a start-of-frame
flag, one word per ring cycle at most, with no backpressure. Every slice
registers the words on ``ring_in`` and drives them unchanged on ``ring_out``
one ring cycle later. A word with ``ring_in_valid`` low is no word, and its
``ring_in_sop`` and ``ring_in_data`` are ignored.

Frames
~~~~~~

A frame is a header word (``sop`` set) followed by the data words of one
table entry (``sop`` clear), low word first.

.. table:: Header word

   =======  ======  =================================================
   bits     width   field
   =======  ======  =================================================
   31:24    8       node, compared with ``ring_node_id``
   23:20    4       table code
   19:11    9       ignored
   10:0     11      entry index
   =======  ======  =================================================

.. table:: Table codes

   ======  =========  ============  ==============  ===================================
   code    table      data words    index bits      data
   ======  =========  ============  ==============  ===================================
   0       root       2             3:0             node bits 31:0, then 63:32
   1-6     level 1-6  2             7:0             node bits 31:0, then 63:32
   7       rule       12            9:0 (slot)      part A words 0-3, part B 0-3, part C 0-3
   8       policy     2             10:0            entry bits 31:0, then bits 38:32 in 6:0
   9-15    reserved   none                          the frame is ignored
   ======  =========  ============  ==============  ===================================

Index bits above those listed are ignored, so an index is taken modulo the
table's size. Data bits beyond the entry's width (policy word 1 bits 31:7,
rule part C bits 127:101) are ignored, and the rule's part C bits 127:101 are
stored as zero. The shortest frame is three words and a rule frame is 13.

Words for this slice
~~~~~~~~~~~~~~~~~~~~

A header whose node field equals ``ring_node_id`` opens a frame for this
slice, and any other header closes it. The core receives the header and the
data words of an open frame, and assembles the entry. Every word is
forwarded whether or not it is for this slice.

.. table:: Outcomes of unusual frames

   ===============================================  =============================================
   case                                             outcome
   ===============================================  =============================================
   header for another node                          forwarded only; this slice ignores its frame
   reserved table code (9 to 15)                    the frame is ignored, the entry in assembly is
                                                    dropped
   header before the entry is complete              the partial entry is dropped and the new frame
                                                    starts
   data words after the entry is complete           ignored up to the next header
   data words with no header since a reset          ignored up to the next header
   index beyond the table                           upper bits ignored
   the same entry written by two frames in a row    the second frame's data wins, each write is
                                                    seen by the keys accepted after its slot
   ===============================================  =============================================

Ordering against lookups
~~~~~~~~~~~~~~~~~~~~~~~~

Each complete entry becomes a write token that takes one key slot. A key
accepted before that slot sees the old entry, and a key accepted after it
sees the new entry, at every table, even though the token and the key reach
the table at different edges. Tokens enter the pipeline in the order their
entries completed, which is ring order. Writes of one class never wait for
each other, because a holding register is free again 23 core cycles after
its entry completes, and the shortest frame takes 30.

Software updates a tree without stopping lookups by writing new nodes and
rules into free entries first and switching the parent or root entry last.
Between the writes a lookup sees either the old tree or the new one.

Resets
------

.. table:: Resets

   ==============  ==========  =======================================================
   reset           minimum     effect
   ==============  ==========  =======================================================
   ``rst_n``       40 ns       ends the lookups in flight without a result, but for
                               those given under Result port, holds ``key_ready``
                               low, loses every entry not yet written;
                               the ring side keeps forwarding and hands over nothing
                               for this slice until the first header after the reset
   ``ring_rst_n``  40 ns       silences ``ring_out`` until the next header arrives
                               after the reset, drops the words in transfer and the
                               partial entry; entries already complete are written
   both            40 ns       both of the above
   ==============  ==========  =======================================================

Each clock must run while its reset is low, since every flip-flop resets
synchronously. Neither clock stops in functional mode. At power-up both
resets are applied, each for at least 40 ns with its clock running, in any
order or overlap. Neither reset clears a table.

``key_ready`` rises at the fourth core edge that samples ``rst_n`` high, so
the first key can be accepted at the fifth.

``ring_out`` still forwards the words sampled at the first two ring edges
that see ``ring_rst_n`` low, and none after. The first header forwarded is
one sampled at the third ring edge that sees ``ring_rst_n`` high, or later.
Headers sampled at the first two are dropped.

The rewrite window of a reset runs from the fifth ring edge before the reset
input falls to the fifth ring edge after it rises. It is counted in ring
edges, since ring periods run from 9.7 to 10.3 ns. After either reset,
software must rewrite every frame for this slice that is not wholly before
or wholly after the window, that is, every frame with a word in the window
and every frame that began before it and ended after it. After a ring
reset, the same holds for the frames for downstream slices. The derivation
is in the specification's Resets section.

Scan
----

In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. Every
SRAM chip enable is held low and every clock gate is open, so a shift reads
and writes no SRAM table, but it overwrites every flip-flop, the root table
included. After a shift, both resets must be applied and all 16 root
entries written again before keys are sent. Chains 0 to 14 are on ``clk``
and chain 15 on ``ring_clk``. The scan flops have an inverting output, so
the bit at ``scan_out`` may be the inverse of the bit shifted in, as the
chain's netlist gives it.

The targets give no budget for the scan ports. In ``shift`` mode each
``scan_in`` and ``scan_out`` has 5 ns outside the block, half the shift
period. In functional mode the chains are idle, and chains 0 to 14 are held
to 0.5 ns outside the block and chain 15 to 5 ns.
