# Lairg-SPD

Lairg-SPD is the IPsec security policy lookup slice of a line-card crypto
ASIC. It takes a 320-bit key every two cycles, walks a decision tree of a
root stage and six levels, compares up to eight rules on a four-lane rule
scanner, reads the winning policy and returns a 56-bit result exactly 23
cycles later. Tables are written over the line card's 100 MHz register ring.
The block is one flat level, `lairg_spd`, in ASAP7 at 1.0 GHz, with 19 SRAM
macros. Release 1.1 is commit 66fe5da. It is not signed off: its sign-off
run, `signoff_07`, ends SIGNOFF OPEN on the same two listed items as the
previous release, release 1.0 (commit d55949d, `signoff_04`).

![Routed block: tree banks at the west, the three pairs of rule columns, the policy table at the east](runs/lairg_spd_route.png)

## Targets and results

Figures are from the run named in each row (records in `runs/`).
Release 1.1 is commit 66fe5da, and `signoff_07` is its release run: one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean checkout with
an empty `build/` and an empty home folder, which took 2 h 32 min
(`runs/signoff_07_release_1_1.rst`). Release 1.1 changes only the `clk`
tree and the ECO stage; the RTL, the testbench, the port budgets and the
function are those of release 1.0, whose release run was `signoff_04`
(`runs/signoff_04_release_1_0.rst`). `signoff_05` and `signoff_06` are
earlier clean-checkout runs of the new tree, and `outline_01`, `synth_01`
and `cts_04` are trials. Every timing, power and drop figure rests on the
kit's typical-only SRAM views with a 10% derate, so those figures are
estimates.

The block is not signed off. `signoff_07` ends SIGNOFF OPEN with every
check passed but two, each listed in `signoff/pending`:

- `drc`: the deck's 496 M4.S.2 and 260 M4.W.5 markers, which all lie on the
  SRAM abstracts' own LEF pins and are listed as a fault of the sign-off
  command (`runs/drc_01_sram_pins.rst`); the project's marker check stands
  in and passed on all 756.
- `goals`: the die area goal, which no outline that holds the macros can
  meet (`runs/outline_01.rst`).

The two hold buffer goals of release 1.1, the starting utilization, the
thin hold margin and the untried three-lane setting are listed misses too.
The RTL is frozen at commit 9f15eeb (`runs/rtl_freeze.rst`).

The flow on main has changed since release 1.1: the SRAM write data has no
hold check from its holding registers, the tree stage no longer mends hold,
the scan chains are ordered on the clock tree, and the ECO stage balances
the tree within the setup slack of the paths it delays and mends hold with
delay cells sized per endpoint. Its sign-off run, `signoff_10` (commit
72f7556, `runs/signoff_10_balance_setup_guard.rst`), was made in a clean
clone whose stages up to detailed routing had been built from the previous
commit, with the same inputs to them, and it ends SIGNOFF OPEN on
the same two listed items as release 1.1, with setup at SS +8.25 ps and
hold at FF +5.51 ps, and `runs/signoff.csv` holds the figures that it
recorded. Main is not a release, and release 1.1 stays the release.

The picture above is the routed layout of `signoff_07`, drawn by
`scripts/layout_picture.tcl` without the supply grid.

| target | specification | measured | run | status |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1.0 GHz, 30 ps setup uncertainty | setup slack +6.90 ps at SS in func, +282.59 ps in shift | signoff_07 | met (estimate) |
| hold at SS and FF | 8 ps uncertainty | hold slack +14.84 ps at SS, +5.51 ps at FF, +9.08 ps at TT | signoff_07 | met (estimate), thin margin listed |
| clock skew goal | 30 ps | clk 315.0 to 344.5 ps at SS (29.5 ps), 233.9 to 260.4 ps at TT (26.5 ps), 185.7 to 214.2 ps at FF (28.5 ps) over all 6,494 sinks; port registers within 14.9 ps of their mean | signoff_07 | met |
| ring clock | 100 MHz, 300 ps uncertainty | within the slack above | signoff_07 | met |
| scan shift | 100 MHz, 16 chains | 15 chains of 431 or 432 clk flops, 1 of 75 ring_clk flops; shift mode timed, shift simulation through all chains passed | signoff_07 | met |
| latency | fixed, at most 24 | 23 in every result, on RTL and netlists | signoff_07 | met |
| throughput | one key every two cycles | 2.0 cycles per key, sustained | signoff_07 | met |
| coverage | 90% of lines and branches | 100% and 100% | signoff_07 | met |
| mutants | 85% of 30, 70% of 20 in control | passed; one survivor, a node bit that a tree bank stores and nothing reads, so no port test can see it | signoff_07 | met, survivor listed |
| outline | twice as wide as tall | 340.74 x 170.37 um die, 338.58 x 168.21 um core, the smallest that the macros allow | outline_01, signoff_07 | met |
| die area goal | at most 52,574 um2 | 58,052 um2 | signoff_07 | miss, listed: the macros need a taller core |
| starting utilization | 53% | 48.8% at the floorplan, 51.5% routed | route_05, signoff_07 | miss, listed |
| cells | about 24,000 planned, at most 48,000 | 22,233 at synthesis, 29,900 routed | signoff_07 | met |
| SRAM macros | at most 24, no withdrawn shape | 19; no 256x256 in any of the 20 hand-off views and inputs searched | signoff_07 | met |
| Vt mix | SLVT at most 35% of cells | 0.4% | signoff_07 | met |
| static IR drop | at most 2% per rail, 2 mW per macro | VDD 0.61% (4.27 mV), VSS 0.66% (4.60 mV), bump sites on a 50 um grid | signoff_07 | met (estimate) |
| routing | signals M1 to M7, power M8 and M9 | no router marker, routing and LVS checks passed; deck: 496 M4.S.2 and 260 M4.W.5 markers, all on the SRAM abstracts' pins | signoff_07 | open, listed as a tool fault |
| west, east, north port budgets | 400, 450, 520 ps, 4.5 ns | constrained and met; least slack setup +90.2 ps at SS (`key_valid`), hold +6.0 ps at FF (`ring_in_data`) | signoff_07 | met (estimate) |
| power | workload at 1 GHz | 109.8 mW, of which about 92 mW in the SRAMs; clock network 6.41 mW | signoff_07 | estimate |

## Clock tree and hold repair

`clk` enters at the south edge under the rule B channel and drives a
buffered trunk along the middle of the core to a tap in every logic
channel. Each clock gate is cloned beside the tap of every channel that
holds its registers, and each SRAM gets a leaf buffer in the channel at its
clock pin (`runs/cts_05_channel_trunk.rst`). After detailed routing, the
ECO stage balances whole branches on the routed extraction at SS and FF in
two rounds of its own: a branch with an early sink takes delay at its input
while its latest sink stays in a window of 28 ps, then of 25 ps on the
first round's routed tree, and its children are judged again after that
(`runs/route_08_hold_repair_trial.rst`). A branch takes no more delay than
the setup slack at SS of the paths that start below it allows, with the 5%
derate and 5 ps to spare, and every hold round first mends setup at SS on
the routed extraction if it is negative.

Hold is mended where the wires are known. The tree stage mends setup only,
global route mends hold on its routing guides, and from the third ECO round
on every endpoint under 5.5 ps at any corner, in either mode, gets in one
pass a chain of BUFx2 or HB1xp67 to HB4xp67 delay cells sized from its
shortfall, with the chain's derated SS delay held inside its setup slack.
The scan chains are ordered on the tree after the tree stage, so that
consecutive flops share a leaf buffer (`runs/scan_order_01.rst`), and the
SRAM write data has no hold check from the holding registers that drive it,
which a formal proof on the RTL covers (`runs/formal_01_write_data.rst`).
`runs/baseline_01_release_1_1_hold.rst` measured release 1.1's hold cells
before the change. Main's figures are those of `signoff_10`, which is not a
release.

| figure | release 1.1 (signoff_07) | main (signoff_10) | goal |
|---|---|---|---|
| hold cells, register-launched | 2,334 | 248 | at most 2,157, half of release 1.0's 4,314 |
| hold cells, port paths | 1,437 | 1,237 | at most release 1.0's 1,294 |
| hold cells, all, and their area | 3,771, 274.9 um2 | 1,485, 105.3 um2 | lower area |
| cell area | 4,597.7 um2 | 4,443.5 um2 | lower |
| workload power, clock network power | 109.78 mW, 6.41 mW | 109.68 mW, 6.44 mW | no higher |
| `clk` skew over every sink at SS, TT, FF | 29.5, 26.5, 28.5 ps | 28.7, 21.8, 25.5 ps | at most 30 ps at SS and FF |
| hold slack at FF, TT, SS | +5.51, +9.08, +14.84 ps | +5.51, +6.37, +9.47 ps | at least +5.02 ps at every corner |
| setup slack at SS, func and shift | +6.90, +282.59 ps | +8.25, +289.63 ps | not negative in either mode |
| sign-off verdict | SIGNOFF OPEN (drc, goals) | SIGNOFF OPEN (drc, goals) | |

Main misses one of these goals: its clock network power is 0.03 mW above
release 1.1's.

## Memory map

The withdrawn 256x256 shape is referenced nowhere. The rule memory was
rebanked onto the 256x128 shape at the same 256-word depth and one-cycle
read, so the latency is unchanged.

| table | macro | count | organization |
|---|---|---|---|
| root | flip-flops | 16 x 29 | one root node for each policy instance, the 29 bits a node uses |
| tree levels 1 to 6 | `fakeram_256x64` | 6 | one bank for each level, 256 nodes of 64 bits |
| rules, part A | `fakeram_256x128` | 4 | `rule_a[0..3]`: source prefix of lane 0 to 3 |
| rules, part B | `fakeram_256x128` | 4 | `rule_b[0..3]`: destination prefix of lane 0 to 3 |
| rules, part C | `fakeram_256x128` | 4 | `rule_c[0..3]`: lengths, port ranges, protocol, policy index, valid (101 of 128 bits) |
| policy | `fakeram7_2048x39` | 1 | 2,048 entries, 2032 to 2047 the instance defaults |

Rule slot s is word s/4, lane s mod 4, and one word of 1,536 bits is read
from the 12 rule macros at one address. That makes 19 macros in the block,
against a limit of 24. No other shape that the release lists fits: 64x256
would need 24 rule macros at a quarter of the depth, and 256x32 would need
48. The project's own simulation model of each shape has the LEF's pins and
an overwriting write, since the kit's models OR a write into the old word.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the flow through global placement with the floorplan check, the
sign-off command's lock, design, bench, coverage and mutant checks, the
four-state simulation, the formal proof that every SRAM's write data is
steady at each edge where the macro writes (with a mutant for each holding
register that each of its five assertions must refute, `make formal`, about
6 minutes), and the sign-off command's early check on the placed database
(14 to 16 minutes on 8 threads). `make signoff` rebuilds every
result from a clean checkout to GDS and the hand-off views, then runs the
whole sign-off and the project's own checks: scan shift, four-state, the
SRAM pin markers of the DRC deck, the port timing of each Liberty view,
SLVT share, floorplan, clock taps, scan order, clock tree and the withdrawn shape. It takes about
three hours on 8 threads. `make handoff` writes the hand-off
views into `build/lairg_spd/handoff/`: GDS, LEF, Liberty and SPEF at SS,
TT and FF (the Liberty counted from the block's pins, with the input
transitions that it was written under beside it), the scan-inserted netlist
with and without supplies, the SDC of both modes and the release set-up
script (`doc/integration.rst`).

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), Yosys with read_slang,
SymbiYosys with ABC, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make, Tcl and Python 3,
and the ASAP7 platform of OpenROAD-flow-scripts. `flow/setup_release.sh`
copies the platform under `build/` without the withdrawn shape.

Every result goes under `build/`, which is never committed; make creates
it as a plain folder, or it can be made a link to a larger disk first.

## Documents

- `doc/specification.rst`: the function, formats, pipeline, resets,
  floorplan, clocking, sizes and margins
- `doc/interface.rst`: ports, ring frames and every outcome at the ports
- `doc/design_review.rst`: the review findings and the runs that cover them
- `doc/integration.rst`: outline, pins, port budgets, clocks, scan, power
  and the hand-off views, for the chip team
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every open item with its figure
