Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second review of the plan added rows
S1 to S3. The clock structure that followed release 1.0 (a trunk with a tap
in every logic channel and the clock gates at the taps) was reviewed the same
way against the requirements, the plan and release 1.0's records, and added
rows C1 to C6. The change of hold repair and scan order after release 1.1
was reviewed against the requirements, the plan, release 1.1's records and
flow scripts, the write path's RTL and the kit's cell views, and added rows
H1 to H3. Each row is a fault that was shown with a failing case, the fix
that the specification now carries, and the bench run or flow run that
covers it. Bench runs are named by their plusargs, and every one named here
passes (runs/ gives the run).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Key stages loaded only when the next key arrived, so a key followed by a gap of three or more cycles was walked with the previous key's nibbles and returned another key's policy and tag.
     - serious
     - A valid bit travels with each key and each key stage loads when that bit reaches it, once per key, clock-gated.
     - ``test=gaps`` (two seeds)
   * - R2
     - Back-to-back policy frames at the full ring rate: the next frame's data reached the single write buffer before the first entry's token had written, so entry 1 was stored with entry 2's low word.
     - serious
     - The token carries table and index, and a complete entry moves into a holding register of its class that only its token's write releases. A frame takes 30 cycles against 23 for a token.
     - ``test=writes`` (two seeds) and the holding-register assertions in the write assembler, active in every run
   * - R3
     - With three lanes a two-address leaf reached only six rules and 256 words gave 768 slots, so a key that matched only rule 8 missed.
     - serious if taken
     - The leaf holds three word addresses. Three lanes read three words at one key every three cycles, with 768 slots. Four lanes are built.
     - ``test=directed`` (an eight-rule leaf that matches only its last rule); the three-lane setting is not built
   * - R4
     - A ring reset cleared the ring toggle, which the running core took as a new word, and a core reset cleared the core's edge detector, which took the last held word again.
     - serious
     - The ring toggle clears one ring cycle after the ring reset, and the core's detector follows the synchronised toggle while the core is in reset or sees the ring in reset.
     - ``test=core_reset``, ``test=ring_reset``, ``test=both_reset``, ``test=mixed_reset`` (resets at every core-cycle offset of a word's transfer)
   * - R5
     - A core reset lost complete entries whose tokens were in flight, and the ring side resumed in the middle of a frame under a stale header.
     - serious
     - Every unwritten entry is lost, and the ring side drops words until the first header after the reset ends.
     - ``test=core_reset``, ``test=mixed_reset`` (the model applies the loss rule and the tables are compared entry by entry)
   * - R6
     - ``key_ready`` was cleared with the pipeline, so in half the reset alignments a key was accepted at the edge that cleared the input stage and was lost.
     - serious
     - ``key_ready`` is cleared from the second reset synchroniser stage, one cycle ahead of the pipeline, and released with it.
     - the bench's port monitor in every run, with core resets at every phase of key traffic
   * - R7
     - At 4,000 um2 of cells, 53% gave a core of 328 x 164 um, shorter than the 166.6 um policy table and the 168 um rule columns, which cannot be turned.
     - serious
     - The die is the smallest that the macros allow, 340.74 x 170.37 um (623 rows). The utilization and the die area goal are listed misses. Nothing is padded or turned.
     - runs synth_01 and outline_01, the floorplan check in CI; utilization and die area are listed in signoff/pending
   * - R8
     - The kit's SRAM models OR a write into the old word, so rewriting a child base from 0x10 to 0x20 stored 0x30.
     - serious
     - The project's own model of each shape has the LEF's pins and an overwriting write, and is named in the sign-off macro entries.
     - ``test=writes`` (rewrites that clear bits)
   * - R9
     - A 7-bit nibble index reached the reserved nibble and past the key, giving an unknown value in RTL.
     - minor
     - Nibbles 75 to 127 read as zero.
     - ``test=directed`` (indices 74, 75, 79, 127), ``test=scans`` (every index 0 to 127)
   * - R10
     - The latency was counted as 22 edges, which a bench counting cycles at the port reads as 23.
     - minor
     - L = 23 with the counting rule stated.
     - every run checks each result at edge 23
   * - R11
     - The zones added to 300 um of a 341 um core, and the clock pin could fall under a rule macro.
     - minor
     - Zones re-budgeted to the core (338.6 um since outline_01), with the clock pin in the gap west of the rules, and under the rule B channel since C6.
     - the floorplan check in CI and the committed placement picture
   * - S1
     - After a core reset, software was told to rewrite only what it sent after the reset began, so a node lost with its token stayed unwritten while its parent pointed at it.
     - serious
     - The rewrite window is stated in ring cycles, from five before the reset input falls to five after it rises, derived from the longest path of a word into a table.
     - ``test=core_reset``, ``test=mixed_reset`` (frames just outside both limits must be written)
   * - S2
     - After a ring reset ``ring_out`` resumed in the middle of a frame, and the next slice took the headerless words as its own.
     - serious
     - ``ring_out_valid`` stays low after a ring reset until the next header, and the assembler ignores data words after a complete entry.
     - ``test=ring_reset`` (``ring_out`` resumes at a header), ``test=directed`` (words past a complete entry)
   * - S3
     - The plan did not say which end of a nibble a narrow cut takes, nor which cut is the upper field, so RTL and model could agree while trees built by software reached wrong leaves.
     - serious
     - A cut of width w takes the nibble's w most significant bits and cut 0 is the upper part of the offset, with a worked example in the specification.
     - ``test=directed`` (the worked example and cut widths 0 to 7)
   * - C1
     - A tree balanced to 30 ps at the tree stage lost it after routing, since the tree stage estimates every clock wire on M5, and the ECO stage gave a leaf of port registers a few ps early a whole delay stage, which made it late; skew went from 56 ps (route_04) to 83 ps (signoff_03).
     - serious
     - The ECO stage balances on the routed extraction at SS and FF. A branch with a sink before a 28 ps window that ends at the latest sink gets delay at its input only while its own latest sink stays inside the window at both corners, its children are then judged with that delay, and no register gets a stage of its own. The port-register delay chains are gone.
     - skew at SS, TT and FF on the routed extraction before and after the ECO stage (route_06), after the ECO stage's rounds (route_07), and over every sink in the release run's layout (signoff_07, and signoff_05 before the children were balanced)
   * - C2
     - An H-tree of eight square regions put its centre, a branch point and two taps on macros, where no buffer can stand, and its region lines cut the rule channels, so registers a few um apart shared only the trunk.
     - serious
     - Taps in the logic channels, one per channel with a sink and at half height, found by query. Sinks belong to their own channel's tap, and the arms run along the middle of the core over the macros.
     - ``scripts/check_clock_taps.tcl`` after the tree stage and in ``make signoff``, which fails on a trunk buffer, tap or gate on a macro and on a sink hung across a macro (cts_05)
   * - C3
     - Input ports get no common-path credit, since their budgets refer to a register's arrival, so the hold buffers on ``key_data``, ``ring_in_data`` and ``scan_in`` do not fall with shared taps.
     - serious
     - Goals by class: at most half of the register-launched hold buffers, and no more on port paths than release 1.0. Port hold falls only with a lower insertion to the port registers.
     - hold buffers by endpoint class for release 1.0 (clock_01) and release 1.1 (signoff_07)
   * - C4
     - A tree balanced at SS drifts at FF. SRAM clock pins at the end of long wires arrived 15 ps after the registers at FF, and every gated branch passed the wrapper's RVT gate while the buffers were LVT.
     - serious
     - Balance at SS and FF together, with a stronger driver for a branch late at FF; each SRAM's leaf buffer in the channel at its pin; the gates in LVT with a drive that follows their load.
     - insertion at SS and FF by sink class (cts_05, signoff_07)
   * - C5
     - With the gates at their registers, the trunk above them would switch every cycle where release 1.0's gates stopped whole subtrees, so clock power could rise unmeasured.
     - serious
     - Each gate stands beside its channel's tap, cloned per channel, so its subtree still stops when it is closed. Clock power is measured under the workload's activity before and after.
     - clock network power at TT under the workload's activity (clock_01, signoff_07)
   * - C6
     - An insertion goal of 300 ps at SS lay below what the path length allows, since every sink was 375 to 420 um of clock path from the pin in the gap.
     - goal
     - Insertion lower than release 1.0's, with a floor derived from the pin's distance to the farthest sink. The pin moved to the middle rule channel, 355 um from the farthest sink, and the floor is about 225 ps at SS.
     - the derivation in the specification's clocking section, the insertion per corner (signoff_07)
   * - H1
     - Moving all hold repair into the routed ECO stage would give its first round some hundreds of endpoints where release 1.1's had 193 (3,369 of its 3,771 hold buffers came from the tree stage and global route), while the stage added one BUFx2 per endpoint per pass, four passes a round, and the make rule took the last round as final with endpoints still under the floor, so FF hold could end under +5.02 ps or under zero.
     - serious
     - The routed need of the earlier stages' hold cells is measured. Hold is mended at global route and on the routed extraction, no longer at the tree stage. The ECO stage gives each endpoint in one pass the delay that its shortfall needs, balances the tree in a round of its own before any hold repair, within the setup slack of the paths that each delayed branch launches, times setup at SS in both modes after every round, writes down the endpoints left under the floor and fails on any under zero.
     - the baseline record of release 1.1 (baseline_01), the ECO rounds of the trial layout (route_08) and the hold and setup slack per corner of main's sign-off run signoff_10 (+5.51 ps of hold at FF, +8.25 ps of setup at SS), which is not a release
   * - H2
     - 954 of release 1.1's 2,334 register-launched hold buffers sat at SRAM inputs, nearly all at write-data pins, which also caused the ECO stage's late misses, although the write data comes straight from holding registers that never load at an edge where their macro writes, and a scan shift holds every write enable low.
     - serious
     - No hold check from the holding registers to the write-data pins, in both modes, with its reason beside it in the constraints. Address, chip enable and write enable keep their 50 ps check.
     - the formal proof on the RTL in CI (formal_01), each of whose five assertions fails on a mutant that loads its holding register at its writing edge (formal_02), and the sign-off's exception check (signoff_08)
   * - H3
     - Delay cells cost more SS setup per ps of FF hold than BUFx2 (HB4xp67 RVT 52.6 ps at FF against 112.3 ps at SS, BUFx2 RVT 18.3 against 33.2, into 1.5 fF), so an endpoint with 100 ps of setup slack that needs 20 ps at FF keeps its setup with two BUFx2 but not with one RVT HB4 after the 5% derate, and both passed the ECO stage's fixed 40 ps setup guard.
     - serious
     - The cells of each endpoint's chain are chosen from its shortfall and its SS setup slack, fewest cells first and LVT before RVT, with the chain's derated SS delay and 5 ps as the guard. The delay cells were routed in a trial before wide use.
     - the delay cell trial (eco_trial_01), setup at SS in func and shift after every ECO round (route_08) and the hold cells by type (signoff_08)
