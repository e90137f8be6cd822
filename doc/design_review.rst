Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added
rows S1 to S3. Each row below is a fault that was shown with a failing
case, the fix that the specification now carries, and the bench run or flow
run that covers it. Bench runs are named by their plusargs.

.. table:: Review findings

   ====  ====================================================  ========  ==========================================  ==============================
   id    failing case                                          severity  fix                                         covered by
   ====  ====================================================  ========  ==========================================  ==============================
   R1    Key stages loaded only when the next key arrived, so  serious   A valid bit travels with each key and each  ``test=gaps``
         a key followed by a gap of three or more cycles was             key stage loads when that bit reaches it,
         walked with the previous key's nibbles and returned             once per key, clock-gated.
         another key's policy and tag.
   R2    Back-to-back policy frames at the full ring rate: the serious   The token carries table and index, and a    ``test=ring_stress``; the
         next frame's data reached the single write buffer               complete entry moves into a holding         assertion in the write
         before the first entry's token had written, so entry            register of its class that only its         assembler
         1 was stored with entry 2's low word.                           token's write releases. 30 cycles a frame
                                                                         against 23 for a token.
   R3    With three lanes a two-address leaf reached only six  serious   The leaf holds three word addresses; three  ``test=directed`` (eight-rule
         rules and 256 words gave 768 slots, so a key that               lanes read three words at one key every     leaf matching only its last
         matched only rule 8 missed.                           if taken  three cycles, with 768 slots. Four lanes    rule); three lanes are not
                                                                         are built.                                  built
   R4    A ring reset cleared the ring toggle, which the       serious   The ring toggle clears one ring cycle       ``test=ring_reset``,
         running core took as a new word; a core reset cleared           after the ring reset, and the core's        ``test=core_reset``
         the core's edge detector, which took the last held              detector follows the synchronised toggle
         word again.                                                     while the core is in reset or sees the
                                                                         ring in reset.
   R5    A core reset lost complete entries whose tokens were  serious   Every unwritten entry is lost, and the      ``test=core_reset``
         in flight, and the ring side resumed in the middle of           ring side drops words until the first
         a frame under a stale header.                                   header after the reset ends.
   R6    ``key_ready`` was cleared with the pipeline, so in    serious   ``key_ready`` is cleared from the second    port monitor in every run,
         half the reset alignments a key was accepted at the             reset synchroniser stage, one cycle ahead   ``test=core_reset``
         edge that cleared the input stage and was lost.                 of the pipeline, and released with it.
   R7    At 4,000 um2 of cells, 53% gave a core of 328 x 164   serious   The die is at least 344 x 172 um; below     synthesis and floorplan
         um, shorter than the 166.6 um policy table and the              6,360 um2 of cells the utilization is a     records in runs/, the
         168 um rule columns, which cannot be turned.                    listed miss. Nothing is padded or turned.   floorplan check
   R8    The kit's SRAM models OR a write into the old word,   serious   The project's own model of each shape has   ``test=ring_stress``
         so rewriting a child base from 0x10 to 0x20 stored              the LEF's pins and an overwriting write,    (rewrites that clear bits)
         0x30.                                                           and is named in the sign-off macro
                                                                         entries.
   R9    A 7-bit nibble index reached the reserved nibble and  minor     Nibbles 75 to 127 read as zero.             ``test=directed`` (indices
         past the key, giving an unknown value in RTL.                                                               74, 75, 79, 127)
   R10   The latency was counted as 22 edges, which a bench    minor     L = 23 with the counting rule stated.       every run checks each result
         counting cycles at the port reads as 23.                                                                    at edge 23
   R11   The zones added to 300 um of a 341 um core, and the   minor     Zones re-budgeted to the 342 um core, the   floorplan check, committed
         clock pin could fall under a rule macro.                        clock pin in the gap west of the rules.     placement picture
   S1    After a core reset, software was told to rewrite      serious   The rewrite window is stated in ring        ``test=core_reset`` (frames
         only what it sent after the reset began, so a node              cycles: five before the reset input falls   just outside both limits are
         lost in its token stayed unwritten while its parent             to five after it rises, derived from the    written)
         pointed at it.                                                  longest path of a word into a table.
   S2    After a ring reset ``ring_out`` resumed in the        serious   ``ring_out_valid`` stays low after a ring   ``test=ring_reset`` (ring_out
         middle of a frame, and the next slice took the                  reset until the next header; the            resumes at a header); the
         headerless words as its own.                                    assembler ignores data words after a        assembler case in
                                                                         complete entry.                             ``test=directed``
   S3    The plan did not say which end of a nibble a narrow   serious   A cut of width w takes the nibble's w most  ``test=directed`` (the worked
         cut takes, nor which cut is the upper field, so RTL             significant bits, and cut 0 is the upper    example and cut widths 0 to 7)
         and model could agree while trees built by software             part of the offset, with a worked example
         reached wrong leaves.                                           in the specification.
   ====  ====================================================  ========  ==========================================  ==============================
